// One-cycle delay recursion update and read position of one update unit.
module rbf_delay_update (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        valid,           // S0
    input  wire [7:0]  offset_even,     // first tap offset plus one word
    input  wire [7:0]  offset_odd,      // first tap offset
    input  wire [95:0] state,           // {W, Q[12:2], G, E, K, U}
    output wire [95:0] next_state,
    output wire [4:0]  read_pair_even,  // word pair of the even bank
    output wire [4:0]  read_pair_odd,   // word pair of the odd bank
    output reg  [4:0]  phase,           // S1
    output reg  [2:0]  window_select,   // S1
    output reg         range_event      // S2
);

    // STATE FIELDS
    // Q = K^2 and W = U + K are kept beside U, K, E and G so that every
    // threshold below is a short carry-save sum of stored fields
    wire [17:0] state_u = state[17:0];
    wire [6:0]  state_k = state[24:18];
    wire [18:0] state_e = state[43:25];
    wire [20:0] state_g = state[64:44];
    wire [12:0] state_q = {state[75:65], 1'b0, state[18]};
    wire [19:0] state_w = state[95:76];

    // CARRY-SAVE TERMS
    // Everything is taken modulo 2^23, which holds every threshold exactly
    wire [22:0] e23 = {{4{state_e[18]}}, state_e};
    wire [22:0] g23 = {{2{state_g[20]}}, state_g};
    wire [22:0] q23 = {10'd0, state_q};
    wire [22:0] w23 = {{3{state_w[19]}}, state_w};

    wire [22:0] t_sum   = e23 ^ g23 ^ q23;
    wire [22:0] t_major = (e23 & g23) | (e23 & q23) | (g23 & q23);
    wire [22:0] t_carry = {t_major[21:0], 1'b0};

    // TOO BIG TESTS
    // too big(c) is T - W + 2cW + c^2 - c >= 0 with T = E + G + Q. The
    // constants ride in the free low bits of the carry vectors.
    wire [22:0] plus_sum   = t_sum ^ t_carry ^ w23;
    wire [22:0] plus_major = (t_sum & t_carry) | (t_sum & w23) | (t_carry & w23);

    wire [22:0] minus_sum   = t_sum ^ t_carry ^ ~w23;
    wire [22:0] minus_major = (t_sum & t_carry) | (t_sum & ~w23) | (t_carry & ~w23);

    // c = 1 and c = 0: T + W and T - W
    wire [22:0] plus_carry  = {plus_major[21:0], 1'b0};
    wire [22:0] minus_carry = {minus_major[21:0], 1'b1};

    // c = 2: T + 3W + 2
    wire [22:0] triple_a = plus_sum;
    wire [22:0] triple_b = {plus_major[21:0], 1'b1};
    wire [22:0] triple_c = {w23[21:0], 1'b1};
    wire [22:0] triple_sum   = triple_a ^ triple_b ^ triple_c;
    wire [22:0] triple_major = (triple_a & triple_b) | (triple_a & triple_c) | (triple_b & triple_c);
    wire [22:0] triple_carry = {triple_major[21:0], 1'b0};

    // c = -1 is tested as 3W - T - 3 < 0, which needs no constant
    wire [22:0] negative_a = ~t_sum;
    wire [22:0] negative_b = {~t_major[21:0], 1'b0};
    wire [22:0] negative_sum   = negative_a ^ negative_b ^ w23;
    wire [22:0] negative_major = (negative_a & negative_b) | (negative_a & w23) | (negative_b & w23);
    wire [22:0] negative_c = {negative_major[21:0], 1'b0};
    wire [22:0] negative_d = {w23[21:0], 1'b0};
    wire [22:0] reverse_sum   = negative_sum ^ negative_c ^ negative_d;
    wire [22:0] reverse_major = (negative_sum & negative_c) | (negative_sum & negative_d) | (negative_c & negative_d);
    wire [22:0] reverse_carry = {reverse_major[21:0], 1'b0};

    // RANGE TESTS
    // The tests at c = -2 and c = 3 feed only a status pulse, so they are formed
    // a cycle later from registered T and W and stay off the update path.
    // T - 5W - 2 and T + 5W are summed first, and the constants 8 and 6 come in
    // a last level.
    reg  [22:0] range_t_sum;
    reg  [22:0] range_t_carry;
    reg  [19:0] range_w;
    reg         range_valid;

    always @(posedge clk) begin
        range_t_sum   <= t_sum;
        range_t_carry <= t_carry;
        range_w       <= state_w;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            range_valid <= 1'b0;
        end else begin
            range_valid <= valid;
        end
    end

    wire [22:0] range_w23         = {{3{range_w[19]}}, range_w};
    wire [22:0] range_minus_sum   = range_t_sum ^ range_t_carry ^ ~range_w23;
    wire [22:0] range_minus_major = (range_t_sum & range_t_carry) | (range_t_sum & ~range_w23) | (range_t_carry & ~range_w23);
    wire [22:0] range_plus_sum    = range_t_sum ^ range_t_carry ^ range_w23;
    wire [22:0] range_plus_major  = (range_t_sum & range_t_carry) | (range_t_sum & range_w23) | (range_t_carry & range_w23);
    wire [22:0] range_minus_carry = {range_minus_major[21:0], 1'b0};
    wire [22:0] range_plus_carry  = {range_plus_major[21:0], 1'b0};

    wire [22:0] four_w     = {range_w23[20:0], 2'b00};
    wire [22:0] low_sum    = range_minus_sum ^ range_minus_carry ^ ~four_w;
    wire [22:0] low_major  = (range_minus_sum & range_minus_carry) | (range_minus_sum & ~four_w) | (range_minus_carry & ~four_w);
    wire [22:0] high_sum   = range_plus_sum ^ range_plus_carry ^ four_w;
    wire [22:0] high_major = (range_plus_sum & range_plus_carry) | (range_plus_sum & four_w) | (range_plus_carry & four_w);
    wire [22:0] low_carry  = {low_major[21:0], 1'b0};
    wire [22:0] high_carry = {high_major[21:0], 1'b0};
    wire [22:0] low_last_sum    = low_sum ^ low_carry ^ 23'd8;
    wire [22:0] low_last_major  = (low_sum & low_carry) | ((low_sum | low_carry) & 23'd8);
    wire [22:0] high_last_sum   = high_sum ^ high_carry ^ 23'd6;
    wire [22:0] high_last_major = (high_sum & high_carry) | ((high_sum | high_carry) & 23'd6);

    // SIGNS
    // Each sign is a[22] ^ b[22] ^ carry into bit 22. The carry comes from a
    // binary tree of generate and propagate pairs, five AO21 levels deep, because
    // synthesis turns an adder's carry into a ripple chain here.
    wire [22:0] sign_a [0:5];
    wire [22:0] sign_b [0:5];
    wire [5:0]  sign;

    assign sign_a[0] = reverse_sum;
    assign sign_b[0] = reverse_carry;
    assign sign_a[1] = minus_sum;
    assign sign_b[1] = minus_carry;
    assign sign_a[2] = plus_sum;
    assign sign_b[2] = plus_carry;
    assign sign_a[3] = triple_sum;
    assign sign_b[3] = triple_carry;
    assign sign_a[4] = low_last_sum;
    assign sign_b[4] = {low_last_major[21:0], 1'b0};
    assign sign_a[5] = high_last_sum;
    assign sign_b[5] = {high_last_major[21:0], 1'b0};

    genvar test;
    genvar level;
    genvar bit_index;

    generate
        for (test = 0; test < 6; test = test + 1) begin : g_sign
            wire [31:0] generate_level  [0:5];
            wire [31:0] propagate_level [0:5];

            // Bits 0 to 21 sit at the top of 32 leaves, and the ten below are identities
            for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : g_leaf
                if (bit_index < 10) begin : g_identity
                    assign generate_level[0][bit_index]  = 1'b0;
                    assign propagate_level[0][bit_index] = 1'b1;
                end else begin : g_bit
                    assign generate_level[0][bit_index]  = sign_a[test][bit_index - 10] & sign_b[test][bit_index - 10];
                    assign propagate_level[0][bit_index] = sign_a[test][bit_index - 10] | sign_b[test][bit_index - 10];
                end
            end

            for (level = 1; level < 6; level = level + 1) begin : g_level
                for (bit_index = 0; bit_index < (32 >> level); bit_index = bit_index + 1) begin : g_node
                    assign generate_level[level][bit_index]  = generate_level[level - 1][2 * bit_index + 1] | (propagate_level[level - 1][2 * bit_index + 1] & generate_level[level - 1][2 * bit_index]);
                    assign propagate_level[level][bit_index] = propagate_level[level - 1][2 * bit_index + 1] & propagate_level[level - 1][2 * bit_index];
                end
                for (bit_index = (32 >> level); bit_index < 32; bit_index = bit_index + 1) begin : g_unused
                    assign generate_level[level][bit_index]  = 1'b0;
                    assign propagate_level[level][bit_index] = 1'b0;
                end
            end

            assign sign[test] = sign_a[test][22] ^ sign_b[test][22] ^ generate_level[5][0];
        end
    endgenerate

    wire too_big_m1 = sign[0];
    wire too_big_0  = ~sign[1];
    wire too_big_p1 = ~sign[2];
    wire too_big_p2 = ~sign[3];
    wire out_of_range = ~sign[4] | sign[5];

    // CHOICE OF C
    // c is one below the first c from -1 up that is too big, so c rounds to nearest
    wire pick_m2 = too_big_m1;
    wire pick_m1 = ~too_big_m1 & too_big_0;
    wire pick_0  = ~too_big_m1 & ~too_big_0 & too_big_p1;
    wire pick_p1 = ~too_big_m1 & ~too_big_0 & ~too_big_p1 & too_big_p2;
    wire pick_p2 = ~too_big_m1 & ~too_big_0 & ~too_big_p1 & ~too_big_p2;

    // CANDIDATE U, K AND W
    wire [6:0]  k_m2 = state_k - 7'd2;
    wire [6:0]  k_m1 = state_k - 7'd1;
    wire [6:0]  k_p1 = state_k + 7'd1;
    wire [6:0]  k_p2 = state_k + 7'd2;

    // W' = U' + K' is summed from W[17:0], K' and c. The top two bits of the
    // constant also take back the wrap of U' = W + c out of its 18 bits.
    wire [17:0] w18       = state_w[17:0];
    wire        u_low1    = w18 == 18'd0;
    wire        u_low2    = w18[17:1] == 17'd0;
    wire        u_high1   = &w18;
    wire        u_high2   = &w18[17:1];
    wire [19:0] w_const_m2 = {{2{~u_low2}}, 18'h3fffe};
    wire [19:0] w_const_m1 = {{2{~u_low1}}, 18'h3ffff};
    wire [19:0] w_const_p1 = {{2{u_high1}}, 18'd1};
    wire [19:0] w_const_p2 = {{2{u_high2}}, 18'd2};
    wire [19:0] w_low = {2'b00, w18};

    wire [19:0] w_m2_a = w_low ^ {{13{k_m2[6]}}, k_m2} ^ w_const_m2;
    wire [19:0] w_m2_m = (w_low & {{13{k_m2[6]}}, k_m2}) | ((w_low | {{13{k_m2[6]}}, k_m2}) & w_const_m2);
    wire [19:0] w_m1_a = w_low ^ {{13{k_m1[6]}}, k_m1} ^ w_const_m1;
    wire [19:0] w_m1_m = (w_low & {{13{k_m1[6]}}, k_m1}) | ((w_low | {{13{k_m1[6]}}, k_m1}) & w_const_m1);
    wire [19:0] w_p1_a = w_low ^ {{13{k_p1[6]}}, k_p1} ^ w_const_p1;
    wire [19:0] w_p1_m = (w_low & {{13{k_p1[6]}}, k_p1}) | ((w_low | {{13{k_p1[6]}}, k_p1}) & w_const_p1);
    wire [19:0] w_p2_a = w_low ^ {{13{k_p2[6]}}, k_p2} ^ w_const_p2;
    wire [19:0] w_p2_m = (w_low & {{13{k_p2[6]}}, k_p2}) | ((w_low | {{13{k_p2[6]}}, k_p2}) & w_const_p2);

    // CANDIDATE Q
    // (K + c)^2 = Q + 2cK + c^2, except where K + c leaves seven bits and K' wraps
    wire [12:0] k13 = {{6{state_k[6]}}, state_k};

    wire [12:0] q_m2_line = state_q - {k13[10:0], 2'b00} + 13'd4;
    wire [12:0] q_m1_line = state_q - {k13[11:0], 1'b0} + 13'd1;
    wire [12:0] q_p1_line = state_q + {k13[11:0], 1'b0} + 13'd1;
    wire [12:0] q_p2_line = state_q + {k13[10:0], 2'b00} + 13'd4;

    wire k_low1  = state_k == 7'h40;
    wire k_low2  = state_k == 7'h41;
    wire k_high1 = state_k == 7'h3f;
    wire k_high2 = state_k == 7'h3e;

    wire [12:0] q_m2 = k_low1 ? 13'd3844 : (k_low2 ? 13'd3969 : q_m2_line);
    wire [12:0] q_m1 = k_low1 ? 13'd3969 : q_m1_line;
    wire [12:0] q_p1 = k_high1 ? 13'd4096 : q_p1_line;
    wire [12:0] q_p2 = k_high1 ? 13'd3969 : (k_high2 ? 13'd4096 : q_p2_line);

    // CANDIDATE E
    // E' = T + 2cW + c^2, formed only to its stored width. The constants ride in
    // the free low bits, with -x taken as ~x + 1.
    wire [18:0] t_sum19   = t_sum[18:0];
    wire [18:0] t_major19 = t_major[18:0];
    wire [18:0] w19       = state_w[18:0];

    wire [18:0] e_p1_term = {w19[17:0], 1'b1};
    wire [18:0] e_p1_sum   = t_sum19 ^ t_carry[18:0] ^ e_p1_term;
    wire [18:0] e_p1_major = (t_sum19 & t_carry[18:0]) | (t_sum19 & e_p1_term) | (t_carry[18:0] & e_p1_term);

    wire [18:0] e_p2_term = {w19[16:0], 2'b11};
    wire [18:0] e_p2_sum   = t_sum19 ^ t_carry[18:0] ^ e_p2_term;
    wire [18:0] e_p2_major = (t_sum19 & t_carry[18:0]) | (t_sum19 & e_p2_term) | (t_carry[18:0] & e_p2_term);

    wire [18:0] e_low_carry = {t_major19[17:0], 1'b1};

    wire [18:0] e_m1_term = {~w19[17:0], 1'b1};
    wire [18:0] e_m1_sum   = t_sum19 ^ e_low_carry ^ e_m1_term;
    wire [18:0] e_m1_major = (t_sum19 & e_low_carry) | (t_sum19 & e_m1_term) | (e_low_carry & e_m1_term);

    wire [18:0] e_m2_term = {~w19[16:0], 2'b11};
    wire [18:0] e_m2_sum   = t_sum19 ^ e_low_carry ^ e_m2_term;
    wire [18:0] e_m2_major = (t_sum19 & e_low_carry) | (t_sum19 & e_m2_term) | (e_low_carry & e_m2_term);
    wire [18:0] e_m2_carry = {e_m2_major[17:0], 1'b1};
    wire [18:0] e_m2_last_sum   = e_m2_sum ^ e_m2_carry ^ 19'd3;
    wire [18:0] e_m2_last_major = (e_m2_sum & e_m2_carry) | ((e_m2_sum | e_m2_carry) & 19'd3);

    // CANDIDATE G
    // G' = G + 2Q - 2048 + 2c(U + 2K) + 2c^2. Each candidate sums G, 2Q and its
    // own constant first, then the U and K terms.
    wire [20:0] u21 = {3'd0, state_u};
    wire [20:0] k21 = {{14{state_k[6]}}, state_k};
    wire [20:0] q21 = {7'd0, state_q, 1'b0};

    wire [20:0] g_const [0:4];
    wire [20:0] g_u_term [0:4];
    wire [20:0] g_k_term [0:4];
    wire [20:0] g_pair_a [0:4];
    wire [20:0] g_pair_b [0:4];

    assign g_const[0]  = 21'h1ff80a;    // -2048 + 8 + 2
    assign g_const[1]  = 21'h1ff804;    // -2048 + 2 + 2
    assign g_const[2]  = 21'h1ff800;
    assign g_const[3]  = 21'h1ff802;
    assign g_const[4]  = 21'h1ff808;
    assign g_u_term[0] = ~{u21[18:0], 2'b00};
    assign g_u_term[1] = ~{u21[19:0], 1'b0};
    assign g_u_term[2] = 21'd0;
    assign g_u_term[3] = {u21[19:0], 1'b0};
    assign g_u_term[4] = {u21[18:0], 2'b00};
    assign g_k_term[0] = ~{k21[17:0], 3'b000};
    assign g_k_term[1] = ~{k21[18:0], 2'b00};
    assign g_k_term[2] = 21'd0;
    assign g_k_term[3] = {k21[18:0], 2'b00};
    assign g_k_term[4] = {k21[17:0], 3'b000};

    genvar candidate;

    generate
        for (candidate = 0; candidate < 5; candidate = candidate + 1) begin : g_candidate
            wire [20:0] first_sum    = state_g ^ q21 ^ g_const[candidate];
            wire [20:0] first_major  = (state_g & q21) | ((state_g | q21) & g_const[candidate]);
            wire [20:0] first_carry  = {first_major[19:0], 1'b0};

            if (candidate == 2) begin : g_direct
                assign g_pair_a[candidate] = first_sum;
                assign g_pair_b[candidate] = first_carry;
            end else begin : g_terms
                wire [20:0] second_sum   = first_sum ^ first_carry ^ g_u_term[candidate];
                wire [20:0] second_major = (first_sum & first_carry) | ((first_sum | first_carry) & g_u_term[candidate]);
                wire [20:0] second_carry = {second_major[19:0], 1'b0};
                wire [20:0] third_sum    = second_sum ^ second_carry ^ g_k_term[candidate];
                wire [20:0] third_major  = (second_sum & second_carry) | ((second_sum | second_carry) & g_k_term[candidate]);

                assign g_pair_a[candidate] = third_sum;
                assign g_pair_b[candidate] = {third_major[19:0], 1'b0};
            end
        end
    endgenerate

    // CANDIDATE ADDERS
    // Every candidate pair is added by a Sklansky carry network, because
    // synthesis maps plain adders here to ripple chains
    wire [20:0] add_a [0:18];
    wire [20:0] add_b [0:18];
    wire [20:0] add_sum [0:18];

    assign add_a[0]  = {2'b00, t_sum19};
    assign add_b[0]  = {2'b00, t_carry[18:0]};
    assign add_a[1]  = {2'b00, e_p1_sum};
    assign add_b[1]  = {2'b00, e_p1_major[17:0], 1'b0};
    assign add_a[2]  = {2'b00, e_p2_sum};
    assign add_b[2]  = {2'b00, e_p2_major[17:0], 1'b1};
    assign add_a[3]  = {2'b00, e_m1_sum};
    assign add_b[3]  = {2'b00, e_m1_major[17:0], 1'b1};
    assign add_a[4]  = {2'b00, e_m2_last_sum};
    assign add_b[4]  = {2'b00, e_m2_last_major[17:0], 1'b0};
    assign add_a[5]  = g_pair_a[0];
    assign add_b[5]  = g_pair_b[0];
    assign add_a[6]  = g_pair_a[1];
    assign add_b[6]  = g_pair_b[1];
    assign add_a[7]  = g_pair_a[2];
    assign add_b[7]  = g_pair_b[2];
    assign add_a[8]  = g_pair_a[3];
    assign add_b[8]  = g_pair_b[3];
    assign add_a[9]  = g_pair_a[4];
    assign add_b[9]  = g_pair_b[4];
    assign add_a[10] = {3'd0, w18};
    assign add_b[10] = {3'd0, 18'h3fffe};
    assign add_a[11] = {3'd0, w18};
    assign add_b[11] = {3'd0, 18'h3ffff};
    assign add_a[12] = {3'd0, w18};
    assign add_b[12] = 21'd1;
    assign add_a[13] = {3'd0, w18};
    assign add_b[13] = 21'd2;
    assign add_a[14] = {1'b0, w_m2_a};
    assign add_b[14] = {1'b0, w_m2_m[18:0], 1'b0};
    assign add_a[15] = {1'b0, w_m1_a};
    assign add_b[15] = {1'b0, w_m1_m[18:0], 1'b0};
    assign add_a[16] = {1'b0, w_low};
    assign add_b[16] = {1'b0, {13{state_k[6]}}, state_k};
    assign add_a[17] = {1'b0, w_p1_a};
    assign add_b[17] = {1'b0, w_p1_m[18:0], 1'b0};
    assign add_a[18] = {1'b0, w_p2_a};
    assign add_b[18] = {1'b0, w_p2_m[18:0], 1'b0};

    genvar adder;

    generate
        for (adder = 0; adder < 19; adder = adder + 1) begin : g_adder
            wire [20:0] carry_generate  [0:5];
            wire [20:0] carry_propagate [0:5];

            assign carry_generate[0]  = add_a[adder] & add_b[adder];
            assign carry_propagate[0] = add_a[adder] ^ add_b[adder];

            for (level = 1; level < 6; level = level + 1) begin : g_level
                localparam integer SPAN = 1 << (level - 1);

                for (bit_index = 0; bit_index < 21; bit_index = bit_index + 1) begin : g_bit
                    localparam integer FROM = ((bit_index / SPAN) * SPAN) - 1;

                    if ((bit_index / SPAN) % 2 == 1) begin : g_node
                        assign carry_generate[level][bit_index]  = carry_generate[level - 1][bit_index] | (carry_propagate[level - 1][bit_index] & carry_generate[level - 1][FROM]);
                        assign carry_propagate[level][bit_index] = carry_propagate[level - 1][bit_index] & carry_propagate[level - 1][FROM];
                    end else begin : g_pass
                        assign carry_generate[level][bit_index]  = carry_generate[level - 1][bit_index];
                        assign carry_propagate[level][bit_index] = carry_propagate[level - 1][bit_index];
                    end
                end
            end

            assign add_sum[adder] = carry_propagate[0] ^ {carry_generate[5][19:0], 1'b0};
        end
    endgenerate

    wire [18:0] e_0  = add_sum[0][18:0];
    wire [18:0] e_p1 = add_sum[1][18:0];
    wire [18:0] e_p2 = add_sum[2][18:0];
    wire [18:0] e_m1 = add_sum[3][18:0];
    wire [18:0] e_m2 = add_sum[4][18:0];
    wire [20:0] g_m2 = add_sum[5];
    wire [20:0] g_m1 = add_sum[6];
    wire [20:0] g_0  = add_sum[7];
    wire [20:0] g_p1 = add_sum[8];
    wire [20:0] g_p2 = add_sum[9];
    wire [17:0] u_m2 = add_sum[10][17:0];
    wire [17:0] u_m1 = add_sum[11][17:0];
    wire [17:0] u_0  = w18;
    wire [17:0] u_p1 = add_sum[12][17:0];
    wire [17:0] u_p2 = add_sum[13][17:0];
    wire [19:0] w_m2 = add_sum[14][19:0];
    wire [19:0] w_m1 = add_sum[15][19:0];
    wire [19:0] w_0  = add_sum[16][19:0];
    wire [19:0] w_p1 = add_sum[17][19:0];
    wire [19:0] w_p2 = add_sum[18][19:0];

    // NEXT STATE
    wire [95:0] next_m2 = {w_m2, q_m2[12:2], g_m2, e_m2, k_m2, u_m2};
    wire [95:0] next_m1 = {w_m1, q_m1[12:2], g_m1, e_m1, k_m1, u_m1};
    wire [95:0] next_0  = {w_0, state_q[12:2], g_0, e_0, state_k, u_0};
    wire [95:0] next_p1 = {w_p1, q_p1[12:2], g_p1, e_p1, k_p1, u_p1};
    wire [95:0] next_p2 = {w_p2, q_p2[12:2], g_p2, e_p2, k_p2, u_p2};

    assign next_state = ({96{pick_m2}} & next_m2)
                      | ({96{pick_m1}} & next_m1)
                      | ({96{pick_0}} & next_0)
                      | ({96{pick_p1}} & next_p1)
                      | ({96{pick_p2}} & next_p2);

    // READ POSITION
    // The read uses U before the update. The even bank reads the pair that
    // holds the first tap's word plus one.
    wire [7:0] read_base_odd  = state_u[12:5] + offset_odd;
    wire [7:0] read_base_even = state_u[12:5] + offset_even;

    assign read_pair_odd  = read_base_odd[7:3];
    assign read_pair_even = read_base_even[7:3];

    always @(posedge clk) begin
        phase         <= state_u[4:0];
        window_select <= read_base_odd[2:0];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            range_event <= 1'b0;
        end else begin
            range_event <= range_valid & out_of_range;
        end
    end

endmodule
