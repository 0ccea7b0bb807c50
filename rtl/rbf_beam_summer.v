// Sum of the four partial beams from the partitions.
module rbf_beam_summer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         psum_valid,
    input  wire [335:0] psum_data,   // partition p beam b at [84p+21b+20:84p+21b]
    output wire         sum_ahead,   // sum_valid one cycle early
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

    // Each sum is split in halves, and the upper half is formed for both
    // carries and chosen by the lower half's carry. A 22-bit ripple add does
    // not fit the period at the slow corner.
    assign sum_ahead = pair_valid;

    genvar beam;
    generate
        for (beam = 0; beam < 4; beam = beam + 1) begin : g_beam
            wire [20:0] partial0 = input_data[21*beam +: 21];
            wire [20:0] partial1 = input_data[84+21*beam +: 21];
            wire [20:0] partial2 = input_data[168+21*beam +: 21];
            wire [20:0] partial3 = input_data[252+21*beam +: 21];
            wire [21:0] west = pair_west[22*beam +: 22];
            wire [21:0] east = pair_east[22*beam +: 22];

            // Pair sums
            wire [11:0] west_low = {1'b0, partial0[10:0]} + {1'b0, partial1[10:0]};
            wire [10:0] west_high = {partial0[20], partial0[20:11]} + {partial1[20], partial1[20:11]};
            wire [10:0] west_high_carry = {partial0[20], partial0[20:11]} + {partial1[20], partial1[20:11]} + 11'd1;
            wire [11:0] east_low = {1'b0, partial2[10:0]} + {1'b0, partial3[10:0]};
            wire [10:0] east_high = {partial2[20], partial2[20:11]} + {partial3[20], partial3[20:11]};
            wire [10:0] east_high_carry = {partial2[20], partial2[20:11]} + {partial3[20], partial3[20:11]} + 11'd1;

            // Beam sum
            wire [11:0] beam_low = {1'b0, west[10:0]} + {1'b0, east[10:0]};
            wire [11:0] beam_high = {west[21], west[21:11]} + {east[21], east[21:11]};
            wire [11:0] beam_high_carry = {west[21], west[21:11]} + {east[21], east[21:11]} + 12'd1;

            always @(posedge clk) begin
                pair_west[22*beam +: 22] <= {west_low[11] ? west_high_carry : west_high, west_low[10:0]};
                pair_east[22*beam +: 22] <= {east_low[11] ? east_high_carry : east_high, east_low[10:0]};
                sum_data[23*beam +: 23] <= {beam_low[11] ? beam_high_carry : beam_high, beam_low[10:0]};
            end
        end
    endgenerate

endmodule
