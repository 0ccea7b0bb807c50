// Beam sums of both interpolators and the partial-sum port registers.
module rbf_beam_accumulator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        valid,        // S6
    input  wire [4:0]  slot,         // S6
    input  wire [16:0] sample0,      // S7
    input  wire [16:0] sample1,      // S7
    output reg         psum_valid,
    output reg  [83:0] psum_data     // beam b at [21b+20:21b]
);

    // SLOT DECODE
    // The slot is decoded a stage early, so only flops drive the sum and its enables
    reg       sum_valid;
    reg       beam_first;
    reg       beam_store;
    reg       frame_end;
    reg [1:0] beam;

    always @(posedge clk) begin
        if (!rst_n) begin
            sum_valid  <= 1'b0;
            beam_store <= 1'b0;
            frame_end  <= 1'b0;
        end else begin
            sum_valid  <= valid;
            beam_store <= valid & (slot[2:0] == 3'd7) & (slot[4:3] != 2'd3);
            frame_end  <= valid & (slot == 5'd31);
        end
    end

    always @(posedge clk) begin
        beam_first <= slot[2:0] == 3'd0;
        beam       <= slot[4:3];
    end

    // ACCUMULATE
    // The three terms are reduced to two and added by a Kogge-Stone carry network
    reg  [20:0] total;
    reg  [62:0] finished;            // beams 0 to 2
    wire [20:0] base  = beam_first ? 21'd0 : total;
    wire [20:0] term0 = {{4{sample0[16]}}, sample0};
    wire [20:0] term1 = {{4{sample1[16]}}, sample1};
    wire [20:0] half  = base ^ term0 ^ term1;
    wire [20:0] major = (base & term0) | (base & term1) | (term0 & term1);
    wire [20:0] carry = {major[19:0], 1'b0};

    wire [20:0] carry_generate  [0:5];
    wire [20:0] carry_propagate [0:5];
    genvar level;
    genvar bit_index;

    assign carry_generate[0]  = half & carry;
    assign carry_propagate[0] = half ^ carry;

    generate
        for (level = 1; level < 6; level = level + 1) begin : g_level
            localparam integer SPAN = 1 << (level - 1);

            for (bit_index = 0; bit_index < 21; bit_index = bit_index + 1) begin : g_bit
                if (bit_index >= SPAN) begin : g_node
                    assign carry_generate[level][bit_index]  = carry_generate[level - 1][bit_index] | (carry_propagate[level - 1][bit_index] & carry_generate[level - 1][bit_index - SPAN]);
                    assign carry_propagate[level][bit_index] = carry_propagate[level - 1][bit_index] & carry_propagate[level - 1][bit_index - SPAN];
                end else begin : g_pass
                    assign carry_generate[level][bit_index]  = carry_generate[level - 1][bit_index];
                    assign carry_propagate[level][bit_index] = carry_propagate[level - 1][bit_index];
                end
            end
        end
    endgenerate

    wire [20:0] sum = carry_propagate[0] ^ {carry_generate[5][19:0], 1'b0};

    always @(posedge clk) begin
        if (sum_valid) begin
            total <= sum;
        end
    end

    always @(posedge clk) begin
        if (beam_store) begin
            case (beam)
                2'd0: finished[20:0] <= sum;
                2'd1: finished[41:21] <= sum;
                default: finished[62:42] <= sum;
            endcase
        end
    end

    // PORT REGISTERS
    always @(posedge clk) begin
        if (!rst_n) begin
            psum_valid <= 1'b0;
            psum_data  <= 84'd0;
        end else begin
            psum_valid <= frame_end;
            if (frame_end) begin
                psum_data <= {sum, finished};
            end
        end
    end

endmodule
