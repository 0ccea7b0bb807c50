// Beam sums of both interpolators and the partial-sum port registers.
module rbf_beam_accumulator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        valid,        // S7
    input  wire [4:0]  slot,         // S7
    input  wire [16:0] sample0,
    input  wire [16:0] sample1,
    output reg         psum_valid,
    output reg  [83:0] psum_data     // beam b at [21b+20:21b]
);

    // ACCUMULATE
    reg  [20:0] total;
    reg  [62:0] finished;            // beams 0 to 2
    wire        beam_first = slot[2:0] == 3'd0;
    wire        beam_last  = slot[2:0] == 3'd7;
    wire        frame_last = slot == 5'd31;
    wire [20:0] base       = beam_first ? 21'd0 : total;
    wire [20:0] sum        = base + {{4{sample0[16]}}, sample0} + {{4{sample1[16]}}, sample1};

    always @(posedge clk) begin
        if (valid) begin
            total <= sum;
        end
    end

    always @(posedge clk) begin
        if (valid & beam_last & ~frame_last) begin
            case (slot[4:3])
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
            psum_valid <= valid & frame_last;
            if (valid & frame_last) begin
                psum_data <= {sum, finished};
            end
        end
    end

endmodule
