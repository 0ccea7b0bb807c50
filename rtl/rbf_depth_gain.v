// Depth gain curve and the gain multipliers on the beam sums.
module rbf_depth_gain (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         frame_start,
    input  wire [11:0]  frame_index,
    input  wire [95:0]  gain_start,      // segment k at [12k+11:12k]
    input  wire [127:0] gain_value,      // segment k at [16k+15:16k]
    input  wire [127:0] gain_slope,      // segment k at [16k+15:16k], signed

    input  wire         sum_ahead,       // sum_valid one cycle early
    input  wire         sum_valid,
    input  wire [91:0]  sum_data,        // beam b at [23b+22:23b], signed
    output reg          word_valid,
    output reg  [95:0]  word_data        // beam b at [24b+23:24b], signed
);

    localparam QUEUE_DEPTH = 4;

    // Carry vector of a 3:2 compressor row
    function [28:0] curve_carry;
        input [28:0] a;
        input [28:0] b;
        input [28:0] c;
        begin
            curve_carry = ((a & b) | (a & c) | (b & c)) << 1;
        end
    endfunction

    function [38:0] product_carry;
        input [38:0] a;
        input [38:0] b;
        input [38:0] c;
        begin
            product_carry = ((a & b) | (a & c) | (b & c)) << 1;
        end
    endfunction

    // Gain curve pipeline
    reg  [6:0]   curve_valid;
    reg  [11:0]  reached_index;
    reg  [7:0]   segment_reached;
    reg  [11:0]  chosen_index;
    reg  [7:0]   segment_chosen;
    reg          chosen_any;
    reg  [11:0]  selected_index;
    reg  [11:0]  selected_start;
    reg  [15:0]  selected_value;
    reg  [15:0]  selected_slope;
    reg          selected_any;
    reg  [11:0]  depth_offset;
    reg  [15:0]  offset_value;
    reg  [15:0]  offset_slope;
    reg          offset_any;
    reg  [28:0]  curve_sum_row;      // value * 256 + slope * offset, carry-save
    reg  [28:0]  curve_carry_row;
    reg          curve_any;
    reg  [20:0]  gain_sum;
    reg          sum_any;

    reg  [11:0]  select_start;
    reg  [15:0]  select_value;
    reg  [15:0]  select_slope;
    reg  [7:0]   chosen_next;
    integer      segment_index;

    wire [15:0]  gain_new;

    // Gain queue, head at entry 0
    reg  [16*QUEUE_DEPTH-1:0] queue_gain;
    reg  [2:0]   queue_count;
    reg  [16*QUEUE_DEPTH-1:0] queue_next;
    wire         queue_push;
    wire         queue_pop;
    wire [2:0]   queue_write_position;
    wire [15:0]  gain_head;
    integer      entry;

    // Multiplier pipeline
    reg  [63:0]  gain_operand;       // one copy per beam at [16b+15:16b]
    reg          product_valid;
    reg  [155:0] product_sum_row;    // beam b at [39b+38:39b], carry-save
    reg  [155:0] product_carry_row;
    reg          scaled_valid;
    reg  [107:0] scaled;             // beam b at [27b+26:27b], rounded and shifted

    // SEGMENT CHOICE
    // Highest segment whose start is not above the output index
    always @(*) begin
        chosen_next = 8'd0;
        for (segment_index = 7; segment_index >= 0; segment_index = segment_index - 1) begin
            if (segment_reached[segment_index] && (chosen_next == 8'd0)) begin
                chosen_next[segment_index] = 1'b1;
            end
        end
    end

    always @(*) begin
        select_start = 12'd0;
        select_value = 16'd0;
        select_slope = 16'd0;
        for (segment_index = 0; segment_index < 8; segment_index = segment_index + 1) begin
            select_start = select_start | (gain_start[12*segment_index +: 12] & {12{segment_chosen[segment_index]}});
            select_value = select_value | (gain_value[16*segment_index +: 16] & {16{segment_chosen[segment_index]}});
            select_slope = select_slope | (gain_slope[16*segment_index +: 16] & {16{segment_chosen[segment_index]}});
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            curve_valid <= 7'd0;
        end else begin
            curve_valid <= {curve_valid[5:0], frame_start};
        end
    end

    genvar segment;
    generate
        for (segment = 0; segment < 8; segment = segment + 1) begin : g_segment
            always @(posedge clk) begin
                segment_reached[segment] <= gain_start[12*segment +: 12] <= frame_index;
            end
        end
    endgenerate

    always @(posedge clk) begin
        reached_index <= frame_index;

        chosen_index <= reached_index;
        segment_chosen <= chosen_next;
        chosen_any <= |segment_reached;

        selected_index <= chosen_index;
        selected_start <= select_start;
        selected_value <= select_value;
        selected_slope <= select_slope;
        selected_any <= chosen_any;

        depth_offset <= selected_index - selected_start;
        offset_value <= selected_value;
        offset_slope <= selected_slope;
        offset_any <= selected_any;
    end

    // LINEAR GAIN
    // The value, shifted up by the slope's 8 fraction bits, and the twelve
    // rows of slope * offset are compressed to two rows in one stage and
    // added in the next, where the fraction bits are dropped.
    wire [376:0] curve_level0;       // 13 rows of 29 bits
    wire [260:0] curve_level1;       // 9 rows
    wire [173:0] curve_level2;       // 6 rows
    wire [115:0] curve_level3;       // 4 rows
    wire [86:0]  curve_level4;       // 3 rows

    genvar row;
    generate
        for (row = 0; row < 12; row = row + 1) begin : g_curve_row
            assign curve_level0[29*row +: 29] = depth_offset[row] ? ({{13{offset_slope[15]}}, offset_slope} << row) : 29'd0;
        end
        assign curve_level0[29*12 +: 29] = {5'd0, offset_value, 8'd0};

        for (row = 0; row < 4; row = row + 1) begin : g_curve_level1
            assign curve_level1[58*row +: 29] = curve_level0[87*row +: 29] ^ curve_level0[87*row+29 +: 29] ^ curve_level0[87*row+58 +: 29];
            assign curve_level1[58*row+29 +: 29] = curve_carry(curve_level0[87*row +: 29], curve_level0[87*row+29 +: 29], curve_level0[87*row+58 +: 29]);
        end
        assign curve_level1[29*8 +: 29] = curve_level0[29*12 +: 29];

        for (row = 0; row < 3; row = row + 1) begin : g_curve_level2
            assign curve_level2[58*row +: 29] = curve_level1[87*row +: 29] ^ curve_level1[87*row+29 +: 29] ^ curve_level1[87*row+58 +: 29];
            assign curve_level2[58*row+29 +: 29] = curve_carry(curve_level1[87*row +: 29], curve_level1[87*row+29 +: 29], curve_level1[87*row+58 +: 29]);
        end

        for (row = 0; row < 2; row = row + 1) begin : g_curve_level3
            assign curve_level3[58*row +: 29] = curve_level2[87*row +: 29] ^ curve_level2[87*row+29 +: 29] ^ curve_level2[87*row+58 +: 29];
            assign curve_level3[58*row+29 +: 29] = curve_carry(curve_level2[87*row +: 29], curve_level2[87*row+29 +: 29], curve_level2[87*row+58 +: 29]);
        end
    endgenerate

    assign curve_level4[0 +: 29] = curve_level3[0 +: 29] ^ curve_level3[29 +: 29] ^ curve_level3[58 +: 29];
    assign curve_level4[29 +: 29] = curve_carry(curve_level3[0 +: 29], curve_level3[29 +: 29], curve_level3[58 +: 29]);
    assign curve_level4[58 +: 29] = curve_level3[87 +: 29];

    // Final add in three parts, the upper two formed for both carries
    /* verilator lint_off UNUSEDSIGNAL */
    wire [10:0] curve_low = {1'b0, curve_sum_row[9:0]} + {1'b0, curve_carry_row[9:0]};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [10:0] curve_middle = {1'b0, curve_sum_row[19:10]} + {1'b0, curve_carry_row[19:10]};
    wire [10:0] curve_middle_carry = {1'b0, curve_sum_row[19:10]} + {1'b0, curve_carry_row[19:10]} + 11'd1;
    wire [8:0]  curve_high = curve_sum_row[28:20] + curve_carry_row[28:20];
    wire [8:0]  curve_high_carry = curve_sum_row[28:20] + curve_carry_row[28:20] + 9'd1;
    wire [10:0] curve_middle_chosen = curve_low[10] ? curve_middle_carry : curve_middle;

    always @(posedge clk) begin
        curve_sum_row <= curve_level4[0 +: 29] ^ curve_level4[29 +: 29] ^ curve_level4[58 +: 29];
        curve_carry_row <= curve_carry(curve_level4[0 +: 29], curve_level4[29 +: 29], curve_level4[58 +: 29]);
        curve_any <= offset_any;

        gain_sum <= {curve_middle_chosen[10] ? curve_high_carry : curve_high, curve_middle_chosen[9:0], curve_low[9:8]};
        sum_any <= curve_any;
    end

    // CLAMP
    assign gain_new = (!sum_any | gain_sum[20]) ? 16'd0 : ((gain_sum[19:16] != 4'd0) ? 16'hFFFF : gain_sum[15:0]);

    // GAIN QUEUE
    // The partial sums of a frame come back after the next frame may have
    // been issued, so each gain waits here for its own sums. It leaves the
    // queue one cycle ahead of the sums, into one register per beam.
    assign queue_push = curve_valid[6];
    assign queue_pop = sum_ahead;
    assign queue_write_position = queue_pop ? queue_count - 3'd1 : queue_count;
    assign gain_head = queue_gain[15:0];

    always @(*) begin
        queue_next = queue_gain;
        if (queue_pop) begin
            queue_next = {16'd0, queue_gain[16*QUEUE_DEPTH-1:16]};
        end
        for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin
            if (queue_push && (queue_write_position == entry[2:0])) begin
                queue_next[16*entry +: 16] = gain_new;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_gain <= {16*QUEUE_DEPTH{1'b0}};
            queue_count <= 3'd0;
            gain_operand <= 64'd0;
        end else begin
            queue_gain <= queue_next;
            queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
            if (queue_pop) begin
                gain_operand <= {4{gain_head}};
            end
        end
    end

    // GAIN MULTIPLIERS
    // Each 23 x 16 product and its rounding constant are compressed to two
    // rows in one stage, added in the next and saturated in the third.
    always @(posedge clk) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            scaled_valid <= 1'b0;
            word_valid <= 1'b0;
        end else begin
            product_valid <= sum_valid;
            scaled_valid <= product_valid;
            word_valid <= scaled_valid;
        end
    end

    genvar beam;
    generate
        for (beam = 0; beam < 4; beam = beam + 1) begin : g_beam
            wire [22:0]  beam_sum = sum_data[23*beam +: 23];
            wire [15:0]  gain = gain_operand[16*beam +: 16];
            wire [662:0] level0;     // 17 rows of 39 bits
            wire [467:0] level1;     // 12 rows
            wire [311:0] level2;     // 8 rows
            wire [233:0] level3;     // 6 rows
            wire [155:0] level4;     // 4 rows
            wire [116:0] level5;     // 3 rows
            wire [38:0]  sum_row = product_sum_row[39*beam +: 39];
            wire [38:0]  carry_row = product_carry_row[39*beam +: 39];
            wire [26:0]  shifted = scaled[27*beam +: 27];

            for (row = 0; row < 16; row = row + 1) begin : g_level0
                assign level0[39*row +: 39] = gain[row] ? ({{16{beam_sum[22]}}, beam_sum} << row) : 39'd0;
            end
            assign level0[39*16 +: 39] = 39'd2048;

            for (row = 0; row < 5; row = row + 1) begin : g_level1
                assign level1[78*row +: 39] = level0[117*row +: 39] ^ level0[117*row+39 +: 39] ^ level0[117*row+78 +: 39];
                assign level1[78*row+39 +: 39] = product_carry(level0[117*row +: 39], level0[117*row+39 +: 39], level0[117*row+78 +: 39]);
            end
            assign level1[39*10 +: 78] = level0[39*15 +: 78];

            for (row = 0; row < 4; row = row + 1) begin : g_level2
                assign level2[78*row +: 39] = level1[117*row +: 39] ^ level1[117*row+39 +: 39] ^ level1[117*row+78 +: 39];
                assign level2[78*row+39 +: 39] = product_carry(level1[117*row +: 39], level1[117*row+39 +: 39], level1[117*row+78 +: 39]);
            end

            for (row = 0; row < 2; row = row + 1) begin : g_level3
                assign level3[78*row +: 39] = level2[117*row +: 39] ^ level2[117*row+39 +: 39] ^ level2[117*row+78 +: 39];
                assign level3[78*row+39 +: 39] = product_carry(level2[117*row +: 39], level2[117*row+39 +: 39], level2[117*row+78 +: 39]);
            end
            assign level3[39*4 +: 78] = level2[39*6 +: 78];

            for (row = 0; row < 2; row = row + 1) begin : g_level4
                assign level4[78*row +: 39] = level3[117*row +: 39] ^ level3[117*row+39 +: 39] ^ level3[117*row+78 +: 39];
                assign level4[78*row+39 +: 39] = product_carry(level3[117*row +: 39], level3[117*row+39 +: 39], level3[117*row+78 +: 39]);
            end

            assign level5[0 +: 39] = level4[0 +: 39] ^ level4[39 +: 39] ^ level4[78 +: 39];
            assign level5[39 +: 39] = product_carry(level4[0 +: 39], level4[39 +: 39], level4[78 +: 39]);
            assign level5[78 +: 39] = level4[117 +: 39];

            // Final add in three parts, the upper two formed for both carries
            /* verilator lint_off UNUSEDSIGNAL */
            wire [13:0] low = {1'b0, sum_row[12:0]} + {1'b0, carry_row[12:0]};
            /* verilator lint_on UNUSEDSIGNAL */
            wire [13:0] middle = {1'b0, sum_row[25:13]} + {1'b0, carry_row[25:13]};
            wire [13:0] middle_carry = {1'b0, sum_row[25:13]} + {1'b0, carry_row[25:13]} + 14'd1;
            wire [12:0] high = sum_row[38:26] + carry_row[38:26];
            wire [12:0] high_carry = sum_row[38:26] + carry_row[38:26] + 13'd1;
            wire [13:0] middle_chosen = low[13] ? middle_carry : middle;

            always @(posedge clk) begin
                product_sum_row[39*beam +: 39] <= level5[0 +: 39] ^ level5[39 +: 39] ^ level5[78 +: 39];
                product_carry_row[39*beam +: 39] <= product_carry(level5[0 +: 39], level5[39 +: 39], level5[78 +: 39]);
                scaled[27*beam +: 27] <= {middle_chosen[13] ? high_carry : high, middle_chosen[12:0], low[12]};
                if (shifted[26:23] == {4{shifted[23]}}) begin
                    word_data[24*beam +: 24] <= shifted[23:0];
                end else if (shifted[26]) begin
                    word_data[24*beam +: 24] <= 24'h800000;
                end else begin
                    word_data[24*beam +: 24] <= 24'h7FFFFF;
                end
            end
        end
    endgenerate

endmodule
