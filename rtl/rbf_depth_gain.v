// Depth gain curve and the gain multipliers on the beam sums.
module rbf_depth_gain (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         frame_start,
    input  wire [11:0]  frame_index,
    input  wire [95:0]  gain_start,      // segment k at [12k+11:12k]
    input  wire [127:0] gain_value,      // segment k at [16k+15:16k]
    input  wire [127:0] gain_slope,      // segment k at [16k+15:16k], signed

    input  wire         sum_valid,
    input  wire [91:0]  sum_data,        // beam b at [23b+22:23b], signed
    output reg          word_valid,
    output reg  [95:0]  word_data        // beam b at [24b+23:24b], signed
);

    localparam QUEUE_DEPTH = 4;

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
    reg  [22:0]  slope_low;
    reg  [21:0]  slope_high;
    reg  [15:0]  product_value;
    reg          product_any;
    reg  [19:0]  slope_product;      // slope * offset, 8 fraction bits dropped
    reg  [15:0]  sum_value;
    reg          sum_any;

    reg  [11:0]  select_start;
    reg  [15:0]  select_value;
    reg  [15:0]  select_slope;
    reg  [7:0]   chosen_next;
    integer      segment_index;

    // Fraction bits below the kept field are summed only for their carry
    /* verilator lint_off UNUSEDSIGNAL */
    wire        [27:0] slope_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [20:0] gain_sum;
    wire        [15:0] gain_new;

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
    reg          multiply_valid;
    reg  [127:0] multiply_low;       // beam b at [32b+31:32b]
    reg  [127:0] multiply_high;
    reg          scaled_valid;
    reg  [111:0] scaled;             // beam b at [28b+27:28b], rounded and shifted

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

        slope_low <= $signed(offset_slope) * $signed({1'b0, depth_offset[5:0]});
        slope_high <= $signed(offset_slope) * $signed({1'b0, depth_offset[11:6]});
        product_value <= offset_value;
        product_any <= offset_any;

        slope_product <= slope_sum[27:8];
        sum_value <= product_value;
        sum_any <= product_any;
    end

    // LINEAR GAIN AND CLAMP
    assign slope_sum = {{5{slope_low[22]}}, slope_low} + {slope_high, 6'd0};
    assign gain_sum = $signed({5'd0, sum_value}) + $signed(slope_product);
    assign gain_new = (!sum_any | gain_sum[20]) ? 16'd0 : ((gain_sum[19:16] != 4'd0) ? 16'hFFFF : gain_sum[15:0]);

    // GAIN QUEUE
    // The partial sums of a frame come back after the next frame may have
    // been issued, so each gain waits here for its own sums.
    assign queue_push = curve_valid[6];
    assign queue_pop = sum_valid;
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
        end else begin
            queue_gain <= queue_next;
            queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
        end
    end

    // GAIN MULTIPLIERS
    // Each 23 x 16 product is split on the gain byte, and the halves are
    // added in the second stage.
    always @(posedge clk) begin
        if (!rst_n) begin
            multiply_valid <= 1'b0;
            scaled_valid <= 1'b0;
            word_valid <= 1'b0;
        end else begin
            multiply_valid <= sum_valid;
            scaled_valid <= multiply_valid;
            word_valid <= scaled_valid;
        end
    end

    genvar beam;
    generate
        for (beam = 0; beam < 4; beam = beam + 1) begin : g_beam
            wire signed [22:0] beam_sum = sum_data[23*beam +: 23];
            wire signed [31:0] low_part = multiply_low[32*beam +: 32];
            wire signed [31:0] high_part = multiply_high[32*beam +: 32];
            wire signed [27:0] shifted = scaled[28*beam +: 28];
            /* verilator lint_off UNUSEDSIGNAL */
            wire        [39:0] rounded = {high_part, 8'd0} + {{8{low_part[31]}}, low_part} + 40'd2048;
            /* verilator lint_on UNUSEDSIGNAL */

            always @(posedge clk) begin
                multiply_low[32*beam +: 32] <= beam_sum * $signed({1'b0, gain_head[7:0]});
                multiply_high[32*beam +: 32] <= beam_sum * $signed({1'b0, gain_head[15:8]});
                scaled[28*beam +: 28] <= rounded[39:12];
                if (shifted[27:23] == {5{shifted[23]}}) begin
                    word_data[24*beam +: 24] <= shifted[23:0];
                end else if (shifted[27]) begin
                    word_data[24*beam +: 24] <= 24'h800000;
                end else begin
                    word_data[24*beam +: 24] <= 24'h7FFFFF;
                end
            end
        end
    endgenerate

endmodule
