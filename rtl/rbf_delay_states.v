// Recursion states of the 64 subaperture and beam pairs, each field group on its own clock gate.
module rbf_delay_states (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [31:0] select,          // one-hot slot in S0
    input  wire        load_valid,
    input  wire [7:0]  load_address,    // {state, word}
    input  wire [38:0] load_data,
    input  wire [64:0] next_state0,     // {G, E, K, U}
    input  wire [64:0] next_state1,
    output reg  [64:0] state0,
    output reg  [64:0] state1
);

    // WRITE DATA
    // Every field group sees the load word at its own position, and only the
    // addressed group's clock gate opens
    wire [64:0] load_state = {load_data[20:0], load_data[18:0], load_data[24:0]};
    wire [64:0] unit_next0 = load_valid ? load_state : next_state0;
    wire [64:0] unit_next1 = load_valid ? load_state : next_state1;
    wire [64:0] write_state0 = rst_n ? unit_next0 : 65'd0;
    wire [64:0] write_state1 = rst_n ? unit_next1 : 65'd0;

    // STATE FLOPS
    wire [64*65-1:0] stored;
    genvar q;

    generate
        for (q = 0; q < 64; q = q + 1) begin : g_state
            localparam integer UNIT = (q / 8) % 2;
            localparam integer SLOT = (q / 16) * 8 + (q % 8);
            localparam [5:0] INDEX = q;

            wire        load_here = load_valid & (load_address[7:2] == INDEX);
            wire        update    = ~rst_n | select[SLOT];
            wire        enable_uk = update | (load_here & (load_address[1:0] == 2'd0));
            wire        enable_e  = update | (load_here & (load_address[1:0] == 2'd1));
            wire        enable_g  = update | (load_here & (load_address[1:0] == 2'd2));
            wire [64:0] write_state = (UNIT == 0) ? write_state0 : write_state1;
            wire        clock_uk;
            wire        clock_e;
            wire        clock_g;
            reg  [24:0] field_uk;
            reg  [18:0] field_e;
            reg  [20:0] field_g;

            rbf_clock_gate u_gate_uk (
                .clk         (clk),
                .enable      (enable_uk),
                .test_enable (scan_en),
                .gated_clk   (clock_uk)
            );

            rbf_clock_gate u_gate_e (
                .clk         (clk),
                .enable      (enable_e),
                .test_enable (scan_en),
                .gated_clk   (clock_e)
            );

            rbf_clock_gate u_gate_g (
                .clk         (clk),
                .enable      (enable_g),
                .test_enable (scan_en),
                .gated_clk   (clock_g)
            );

            always @(posedge clock_uk) begin
                field_uk <= write_state[24:0];
            end

            always @(posedge clock_e) begin
                field_e <= write_state[43:25];
            end

            always @(posedge clock_g) begin
                field_g <= write_state[64:44];
            end

            assign stored[65 * q +: 65] = {field_g, field_e, field_uk};
        end
    endgenerate

    // STATE SELECT
    // Slot t serves state {t[4:3], unit, t[2:0]} in each unit
    integer slot;

    always @* begin
        state0 = 65'd0;
        state1 = 65'd0;
        for (slot = 0; slot < 32; slot = slot + 1) begin
            state0 = state0 | ({65{select[slot]}} & stored[65 * ((slot / 8) * 16 + (slot % 8)) +: 65]);
            state1 = state1 | ({65{select[slot]}} & stored[65 * ((slot / 8) * 16 + 8 + (slot % 8)) +: 65]);
        end
    end

endmodule
