// Sum of the four partial beams from the partitions.
module rbf_beam_summer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         psum_valid,
    input  wire [335:0] psum_data,   // partition p beam b at [84p+21b+20:84p+21b]
    output reg          sum_valid,
    output reg  [91:0]  sum_data     // beam b at [23b+22:23b]
);

    reg          input_valid;
    reg  [335:0] input_data;
    reg          pair_valid;
    reg  [87:0]  pair_west;          // partitions 0 and 1, beam b at [22b+21:22b]
    reg  [87:0]  pair_east;          // partitions 2 and 3

    // PARTIAL SUM REGISTER
    // This stage sits in the south strip, one wire away from the partitions.
    always @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= psum_valid;
        end
    end

    always @(posedge clk) begin
        input_data <= psum_data;
    end

    // PAIR SUMS AND BEAM SUMS
    always @(posedge clk) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
            sum_valid <= 1'b0;
        end else begin
            pair_valid <= input_valid;
            sum_valid <= pair_valid;
        end
    end

    genvar beam;
    generate
        for (beam = 0; beam < 4; beam = beam + 1) begin : g_beam
            wire signed [20:0] partial0 = input_data[21*beam +: 21];
            wire signed [20:0] partial1 = input_data[84+21*beam +: 21];
            wire signed [20:0] partial2 = input_data[168+21*beam +: 21];
            wire signed [20:0] partial3 = input_data[252+21*beam +: 21];

            always @(posedge clk) begin
                pair_west[22*beam +: 22] <= {partial0[20], partial0} + {partial1[20], partial1};
                pair_east[22*beam +: 22] <= {partial2[20], partial2} + {partial3[20], partial3};
                sum_data[23*beam +: 23] <= {pair_west[22*beam+21], pair_west[22*beam +: 22]} + {pair_east[22*beam+21], pair_east[22*beam +: 22]};
            end
        end
    endgenerate

endmodule
