// One-cycle delay recursion update and read position of one update unit.
module rbf_delay_update #(
    parameter TAPS = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        valid,           // S0
    input  wire [7:0]  frame_offset,
    input  wire [64:0] state,           // {G, E, K, U}
    output wire [64:0] next_state,
    output wire [5:0]  read_word,       // history word of the first tap
    output reg  [4:0]  phase,           // S1
    output reg  [2:0]  window_select,   // S1
    output reg         range_event      // S1
);

    localparam [7:0] TAP_OFFSET = (TAPS == 5) ? 8'd254 : 8'd255;

    // STATE FIELDS
    wire [17:0] state_u = state[17:0];
    wire [6:0]  state_k = state[24:18];
    wire [18:0] state_e = state[43:25];
    wire [20:0] state_g = state[64:44];

    wire signed [6:0]  k_signed = state_k;
    wire signed [13:0] k_square = k_signed * k_signed;

    // CANDIDATE SIGNS
    // Each threshold is summed from the stored fields in parallel, so only the
    // sign bits wait for a carry chain before the choice of c
    wire [23:0] e24 = {{5{state_e[18]}}, state_e};
    wire [23:0] g24 = {{3{state_g[20]}}, state_g};
    wire [23:0] q24 = {10'd0, k_square};
    wire [23:0] u24 = {6'd0, state_u};
    wire [23:0] k24 = {{17{state_k[6]}}, state_k};

    wire [23:0] test_m2 = e24 + g24 + q24 - (u24 << 2) - u24 - (k24 << 2) - k24 + 24'd6;
    wire [23:0] test_m1 = e24 + g24 + q24 - (u24 << 1) - u24 - (k24 << 1) - k24 + 24'd2;
    wire [23:0] test_0  = e24 + g24 + q24 - u24 - k24;
    wire [23:0] test_p1 = e24 + g24 + q24 + u24 + k24;
    wire [23:0] test_p2 = e24 + g24 + q24 + (u24 << 1) + u24 + (k24 << 1) + k24 + 24'd2;
    wire [23:0] test_p3 = e24 + g24 + q24 + (u24 << 2) + u24 + (k24 << 2) + k24 + 24'd6;

    wire too_big_m2 = ~test_m2[23];
    wire too_big_m1 = ~test_m1[23];
    wire too_big_0  = ~test_0[23];
    wire too_big_p1 = ~test_p1[23];
    wire too_big_p2 = ~test_p2[23];
    wire too_big_p3 = ~test_p3[23];

    // CHOICE OF C
    // The largest c whose U' is not too big gives nearest rounding, because
    // c + 1 being too big is the same test as c being too small
    wire pick_p2 = ~too_big_p2;
    wire pick_p1 = too_big_p2 & ~too_big_p1;
    wire pick_0  = too_big_p2 & too_big_p1 & ~too_big_0;
    wire pick_m1 = too_big_p2 & too_big_p1 & too_big_0 & ~too_big_m1;
    wire pick_m2 = too_big_p2 & too_big_p1 & too_big_0 & too_big_m1;
    wire out_of_range = too_big_m2 | ~too_big_p3;

    // CANDIDATE U AND K
    wire [17:0] k18 = {{11{state_k[6]}}, state_k};

    wire [17:0] u_next_m2 = state_u + k18 - 18'd2;
    wire [17:0] u_next_m1 = state_u + k18 - 18'd1;
    wire [17:0] u_next_0  = state_u + k18;
    wire [17:0] u_next_p1 = state_u + k18 + 18'd1;
    wire [17:0] u_next_p2 = state_u + k18 + 18'd2;

    wire [6:0] k_next_m2 = state_k - 7'd2;
    wire [6:0] k_next_m1 = state_k - 7'd1;
    wire [6:0] k_next_p1 = state_k + 7'd1;
    wire [6:0] k_next_p2 = state_k + 7'd2;

    // CANDIDATE E
    // E' and G' are formed only to their stored widths, since the upper bits never reach a flop
    wire [18:0] e19 = state_e;
    wire [18:0] g19 = state_g[18:0];
    wire [18:0] q19 = {5'd0, k_square};
    wire [18:0] u19 = {1'b0, state_u};
    wire [18:0] k19 = {{12{state_k[6]}}, state_k};

    wire [18:0] e_next_m2 = e19 + g19 + q19 - (u19 << 2) - (k19 << 2) + 19'd4;
    wire [18:0] e_next_m1 = e19 + g19 + q19 - (u19 << 1) - (k19 << 1) + 19'd1;
    wire [18:0] e_next_0  = e19 + g19 + q19;
    wire [18:0] e_next_p1 = e19 + g19 + q19 + (u19 << 1) + (k19 << 1) + 19'd1;
    wire [18:0] e_next_p2 = e19 + g19 + q19 + (u19 << 2) + (k19 << 2) + 19'd4;

    // CANDIDATE G
    // 2(K + c)^2 - 2048 is expanded to 2K^2 + 4cK + 2c^2 - 2048
    wire [20:0] q21 = {7'd0, k_square};
    wire [20:0] u21 = {3'd0, state_u};
    wire [20:0] k21 = {{14{state_k[6]}}, state_k};

    wire [20:0] g_next_m2 = state_g + (q21 << 1) - (u21 << 2) - (k21 << 3) - 21'd2040;
    wire [20:0] g_next_m1 = state_g + (q21 << 1) - (u21 << 1) - (k21 << 2) - 21'd2046;
    wire [20:0] g_next_0  = state_g + (q21 << 1) - 21'd2048;
    wire [20:0] g_next_p1 = state_g + (q21 << 1) + (u21 << 1) + (k21 << 2) - 21'd2046;
    wire [20:0] g_next_p2 = state_g + (q21 << 1) + (u21 << 2) + (k21 << 3) - 21'd2040;

    // NEXT STATE
    wire [64:0] next_m2 = {g_next_m2, e_next_m2, k_next_m2, u_next_m2};
    wire [64:0] next_m1 = {g_next_m1, e_next_m1, k_next_m1, u_next_m1};
    wire [64:0] next_0  = {g_next_0, e_next_0, state_k, u_next_0};
    wire [64:0] next_p1 = {g_next_p1, e_next_p1, k_next_p1, u_next_p1};
    wire [64:0] next_p2 = {g_next_p2, e_next_p2, k_next_p2, u_next_p2};

    assign next_state = ({65{pick_m2}} & next_m2)
                      | ({65{pick_m1}} & next_m1)
                      | ({65{pick_0}} & next_0)
                      | ({65{pick_p1}} & next_p1)
                      | ({65{pick_p2}} & next_p2);

    // READ POSITION
    // The read uses U before the update
    wire [7:0] read_base = frame_offset + state_u[12:5] + TAP_OFFSET;

    assign read_word = read_base[7:2];

    always @(posedge clk) begin
        phase         <= state_u[4:0];
        window_select <= read_base[2:0];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            range_event <= 1'b0;
        end else begin
            range_event <= valid & out_of_range;
        end
    end

endmodule
