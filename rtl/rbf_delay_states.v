// Recursion states of the 64 subaperture and beam pairs, held in two rotating rings.
module rbf_delay_states (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         rotate,         // a slot is in S0
    input  wire         load_valid,
    input  wire [7:0]   load_address,   // {state, word}
    input  wire [38:0]  load_data,
    input  wire [95:0]  next_state0,    // {W, Q[12:2], G, E, K, U}
    input  wire [95:0]  next_state1,
    output wire [95:0]  state0,         // S0
    output wire [95:0]  state1          // S0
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
    // A core reset writes zeros through the load path, with every gate open, so
    // that the gated states are cleared like every other flop.
    wire [95:0] load_value = rst_n ? load_state : 96'd0;

    // ROTATING RINGS
    // Position i of unit u's ring holds the state of slot i while no frame runs.
    // Each slot in S0 moves every state one place toward the head at position 0
    // and writes the updated head into the tail at position 31. After the 32
    // slots of a frame every state is back in its own place, where a load writes it.
    wire [64*96-1:0] stored;            // position 32u + i
    genvar unit;
    genvar position;

    generate
        for (unit = 0; unit < 2; unit = unit + 1) begin : g_unit
            for (position = 0; position < 32; position = position + 1) begin : g_position
                localparam [5:0] INDEX = 16 * (position / 8) + 8 * unit + (position % 8);
                localparam integer PLACE = 32 * unit + position;

                wire        take_load = ~rst_n | (load_write & (load_address[7:2] == INDEX));
                wire        enable    = take_load | rotate;
                wire [95:0] follower;
                wire        state_clock;
                reg  [95:0] field;

                if (position == 31) begin : g_tail
                    assign follower = (unit == 0) ? next_state0 : next_state1;
                end else begin : g_shift
                    assign follower = stored[96 * (PLACE + 1) +: 96];
                end

                rbf_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (enable),
                    .test_enable (scan_en),
                    .gated_clk   (state_clock)
                );

                always @(posedge state_clock) begin
                    field <= take_load ? load_value : follower;
                end

                assign stored[96 * PLACE +: 96] = field;
            end
        end
    endgenerate

    assign state0 = stored[95:0];
    assign state1 = stored[96 * 32 +: 96];

endmodule
