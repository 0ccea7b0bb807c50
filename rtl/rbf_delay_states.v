// Recursion states of the 64 subaperture and beam pairs, each on its own clock gate.
module rbf_delay_states (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         frame_start,    // registered at the pin, the cycle before slot 0
    input  wire [255:0] select,         // one-hot slot in S0, copy 4u+h for unit u and field quarter h
    input  wire         load_valid,
    input  wire [7:0]   load_address,   // {state, word}
    input  wire [38:0]  load_data,
    input  wire [95:0]  next_state0,    // {W, Q[12:2], G, E, K, U}
    input  wire [95:0]  next_state1,
    output reg  [95:0]  state0,         // S0
    output reg  [95:0]  state1          // S0
);

    // LOAD ASSEMBLY
    // Words 0 to 2 of a state are gathered here and the whole state, with Q and W,
    // is written when word 3 arrives. The loader always sends the four words of a
    // state on consecutive cycles, so W and Q have a cycle to settle.
    reg  [24:0] load_uk;
    reg  [18:0] load_e;
    reg  [20:0] load_g;
    reg  [19:0] load_w;
    reg  [10:0] load_q;
    wire        load_word0 = load_valid & (load_address[1:0] == 2'd0);
    wire        load_word1 = load_valid & (load_address[1:0] == 2'd1);
    wire        load_word2 = load_valid & (load_address[1:0] == 2'd2);
    wire        load_write = load_valid & (load_address[1:0] == 2'd3);

    wire signed [6:0]  load_k        = load_uk[24:18];
    wire signed [13:0] load_k_square = load_k * load_k;

    always @(posedge clk) begin
        if (load_word0) begin
            load_uk <= load_data[24:0];
        end
        if (load_word1) begin
            load_e <= load_data[18:0];
        end
        if (load_word2) begin
            load_g <= load_data[20:0];
        end
        load_w <= {2'b00, load_uk[17:0]} + {{13{load_uk[24]}}, load_uk[24:18]};
        load_q <= load_k_square[12:2];
    end

    wire [95:0] load_state = {load_w, load_q, load_g, load_e, load_uk};

    // WRITE DATA
    wire [95:0] unit_next0   = load_write ? load_state : next_state0;
    wire [95:0] unit_next1   = load_write ? load_state : next_state1;
    wire [95:0] write_state0 = rst_n ? unit_next0 : 96'd0;
    wire [95:0] write_state1 = rst_n ? unit_next1 : 96'd0;

    // STATE FLOPS
    wire [64*96-1:0] stored;
    genvar q;

    generate
        for (q = 0; q < 64; q = q + 1) begin : g_state
            localparam integer UNIT = (q / 8) % 2;
            localparam integer SLOT = (q / 16) * 8 + (q % 8);
            localparam [5:0] INDEX = q;

            wire        load_here   = load_write & (load_address[7:2] == INDEX);
            wire        enable      = ~rst_n | select[128 * UNIT + SLOT] | load_here;
            wire [95:0] write_state = (UNIT == 0) ? write_state0 : write_state1;
            wire        state_clock;
            reg  [95:0] field;

            rbf_clock_gate u_gate (
                .clk         (clk),
                .enable      (enable),
                .test_enable (scan_en),
                .gated_clk   (state_clock)
            );

            always @(posedge state_clock) begin
                field <= write_state;
            end

            assign stored[96 * q +: 96] = field;
        end
    endgenerate

    // STATE SELECT
    // The state of the next slot is selected into a register a cycle ahead, and
    // the update runs from that register. Consecutive slots of a unit serve
    // different states and a frame updates each state once, so the select never
    // reads a state that is being written back. A state load must therefore end
    // before frame_start arrives.
    wire [255:0] next_select;
    reg  [95:0]  selected0;
    reg  [95:0]  selected1;
    genvar copy;
    integer slot;
    integer part;

    generate
        for (copy = 0; copy < 8; copy = copy + 1) begin : g_next
            assign next_select[32 * copy +: 32] = {select[32 * copy +: 31], frame_start};
        end
    endgenerate

    // Slot t serves state {t[4:3], unit, t[2:0]} in each unit. Each quarter of a
    // unit's fields has its own copy of the slot flops to keep their load down.
    always @* begin
        selected0 = 96'd0;
        selected1 = 96'd0;
        for (slot = 0; slot < 32; slot = slot + 1) begin
            for (part = 0; part < 4; part = part + 1) begin
                selected0[24 * part +: 24] = selected0[24 * part +: 24] | ({24{next_select[32 * part + slot]}} & stored[96 * ((slot / 8) * 16 + (slot % 8)) + 24 * part +: 24]);
                selected1[24 * part +: 24] = selected1[24 * part +: 24] | ({24{next_select[128 + 32 * part + slot]}} & stored[96 * ((slot / 8) * 16 + 8 + (slot % 8)) + 24 * part +: 24]);
            end
        end
    end

    always @(posedge clk) begin
        state0 <= selected0;
        state1 <= selected1;
    end

endmodule
