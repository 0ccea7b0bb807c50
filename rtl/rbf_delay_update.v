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
    output reg         range_event      // S1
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
    wire [22:0] test_p1 = plus_sum + {plus_major[21:0], 1'b0};
    wire [22:0] test_0  = minus_sum + {minus_major[21:0], 1'b1};

    // c = 2: T + 3W + 2
    wire [22:0] triple_a = plus_sum;
    wire [22:0] triple_b = {plus_major[21:0], 1'b1};
    wire [22:0] triple_c = {w23[21:0], 1'b1};
    wire [22:0] triple_sum   = triple_a ^ triple_b ^ triple_c;
    wire [22:0] triple_major = (triple_a & triple_b) | (triple_a & triple_c) | (triple_b & triple_c);
    wire [22:0] test_p2 = triple_sum + {triple_major[21:0], 1'b0};

    // c = -1 is tested as 3W - T - 3 < 0, which needs no constant
    wire [22:0] negative_a = ~t_sum;
    wire [22:0] negative_b = {~t_major[21:0], 1'b0};
    wire [22:0] negative_sum   = negative_a ^ negative_b ^ w23;
    wire [22:0] negative_major = (negative_a & negative_b) | (negative_a & w23) | (negative_b & w23);
    wire [22:0] negative_c = {negative_major[21:0], 1'b0};
    wire [22:0] negative_d = {w23[21:0], 1'b0};
    wire [22:0] reverse_sum   = negative_sum ^ negative_c ^ negative_d;
    wire [22:0] reverse_major = (negative_sum & negative_c) | (negative_sum & negative_d) | (negative_c & negative_d);
    wire [22:0] test_m1 = reverse_sum + {reverse_major[21:0], 1'b0};

    wire too_big_m1 = test_m1[22];
    wire too_big_0  = ~test_0[22];
    wire too_big_p1 = ~test_p1[22];
    wire too_big_p2 = ~test_p2[22];

    // Range tests at c = -2 and c = 3 feed only the error flag
    wire [22:0] five_w  = w23 + {w23[20:0], 2'b00};
    wire [22:0] test_m2 = t_sum + t_carry - five_w + 23'd6;
    wire [22:0] test_p3 = t_sum + t_carry + five_w + 23'd6;
    wire out_of_range = ~test_m2[22] | test_p3[22];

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

    wire [17:0] u_m2 = state_w[17:0] - 18'd2;
    wire [17:0] u_m1 = state_w[17:0] - 18'd1;
    wire [17:0] u_0  = state_w[17:0];
    wire [17:0] u_p1 = state_w[17:0] + 18'd1;
    wire [17:0] u_p2 = state_w[17:0] + 18'd2;

    wire [19:0] w_m2 = {2'b00, u_m2} + {{13{k_m2[6]}}, k_m2};
    wire [19:0] w_m1 = {2'b00, u_m1} + {{13{k_m1[6]}}, k_m1};
    wire [19:0] w_0  = {2'b00, u_0} + {{13{state_k[6]}}, state_k};
    wire [19:0] w_p1 = {2'b00, u_p1} + {{13{k_p1[6]}}, k_p1};
    wire [19:0] w_p2 = {2'b00, u_p2} + {{13{k_p2[6]}}, k_p2};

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

    wire [18:0] e_m2 = e_m2_sum + {e_m2_major[17:0], 1'b1} + 19'd3;
    wire [18:0] e_m1 = e_m1_sum + {e_m1_major[17:0], 1'b1};
    wire [18:0] e_0  = t_sum19 + t_carry[18:0];
    wire [18:0] e_p1 = e_p1_sum + {e_p1_major[17:0], 1'b0};
    wire [18:0] e_p2 = e_p2_sum + {e_p2_major[17:0], 1'b1};

    // CANDIDATE G
    // G' = G + 2cU + 2(K + c)^2 - 2048 = G + 2Q - 2048 + 2c(U + 2K) + 2c^2
    wire [20:0] u21 = {3'd0, state_u};
    wire [20:0] k21 = {{14{state_k[6]}}, state_k};
    wire [20:0] g_base_sum   = state_g ^ {7'd0, state_q, 1'b0} ^ 21'h1ff800;
    wire [20:0] g_base_major = (state_g & {7'd0, state_q, 1'b0}) | (state_g & 21'h1ff800) | ({7'd0, state_q, 1'b0} & 21'h1ff800);
    wire [20:0] g_base_carry = {g_base_major[19:0], 1'b0};

    wire [20:0] g_m2 = g_base_sum + g_base_carry - {u21[18:0], 2'b00} - {k21[17:0], 3'b000} + 21'd8;
    wire [20:0] g_m1 = g_base_sum + g_base_carry - {u21[19:0], 1'b0} - {k21[18:0], 2'b00} + 21'd2;
    wire [20:0] g_0  = g_base_sum + g_base_carry;
    wire [20:0] g_p1 = g_base_sum + g_base_carry + {u21[19:0], 1'b0} + {k21[18:0], 2'b00} + 21'd2;
    wire [20:0] g_p2 = g_base_sum + g_base_carry + {u21[18:0], 2'b00} + {k21[17:0], 3'b000} + 21'd8;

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
            range_event <= valid & out_of_range;
        end
    end

endmodule
