// Line queue, line sequencing and frame issue.
module rbf_line_control (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        line_go,
    input  wire        line_go_record,
    input  wire [15:0] line_samples,
    input  wire [23:0] record_start_depth,    // record r at [12r+11:12r]
    input  wire [23:0] record_count,          // record r at [12r+11:12r]
    input  wire [17:0] record_lag,            // record r at [9r+8:9r]
    input  wire [63:0] stat_ready_count,      // partition p at [16p+15:16p]
    input  wire [3:0]  stat_settled,

    output reg         frame_arm,

    output reg         load_start,
    output reg         load_record,
    input  wire        load_done,
    output reg         gain_record,

    output reg         frame_start,
    output reg  [7:0]  frame_offset,
    output reg  [11:0] frame_index,

    output reg         line_late,
    output reg         line_running,
    output reg         line_loading,
    output reg         line_queued,
    output reg         line_record,
    output reg  [7:0]  line_count
);

    localparam [5:0] FRAME_SPACING = 6'd40;
    localparam [5:0] FIRST_FRAME_DELAY = 6'd56;

    wire        spacing_done;
    wire        all_written;
    wire        load_begin;
    wire        frame_ready;
    wire        first_wait_done;
    wire        frame_due;
    wire [11:0] next_start_depth;
    wire [11:0] next_count;
    wire [8:0]  next_lag;

    reg         queued_record;
    reg  [15:0] line_start;
    reg  [15:0] next_line_start;
    reg  [11:0] output_index;
    reg  [11:0] frames_left;
    reg  [13:0] frame_target;                 // 2m + L of the next frame
    reg  [5:0]  frame_spacing;
    reg         first_frame;                  // the next frame is the line's first
    reg  [5:0]  first_wait;
    reg  [63:0] ready_count;
    reg  [63:0] ready_ahead;
    reg  [3:0]  sample_written;

    // LANE ARM
    reg [3:0] settled;

    always @(posedge clk) begin
        if (!rst_n) begin
            settled <= 4'd0;
            frame_arm <= 1'b0;
        end else begin
            settled <= stat_settled;
            if ((&settled) & (line_samples != 16'd0)) begin
                frame_arm <= 1'b1;
            end
        end
    end

    // READY COUNTS
    // The test of min(count - S) > 2m + L is made on each partition and the
    // results are ANDed, which is the same test without the minimum tree. The
    // subtraction is split in bytes, with the upper byte formed for both
    // borrows, to keep the carry chains short.
    genvar partition;
    generate
        for (partition = 0; partition < 4; partition = partition + 1) begin : g_partition
            wire [15:0] count = ready_count[16*partition +: 16];
            wire [8:0]  ahead_low = {1'b0, count[7:0]} - {1'b0, line_start[7:0]};
            wire [7:0]  ahead_high = count[15:8] - line_start[15:8];
            wire [7:0]  ahead_high_borrow = count[15:8] + ~line_start[15:8];

            always @(posedge clk) begin
                if (!rst_n) begin
                    ready_count[16*partition +: 16] <= 16'd0;
                    ready_ahead[16*partition +: 16] <= 16'd0;
                    sample_written[partition] <= 1'b0;
                end else begin
                    ready_count[16*partition +: 16] <= stat_ready_count[16*partition +: 16];
                    ready_ahead[16*partition +: 16] <= {ahead_low[8] ? ahead_high_borrow : ahead_high, ahead_low[7:0]};
                    sample_written[partition] <= $signed(ready_ahead[16*partition +: 16]) > $signed({2'b00, frame_target});
                end
            end
        end
    endgenerate

    assign all_written = &sample_written;

    // ISSUE CONDITIONS
    assign spacing_done = (frame_spacing == FRAME_SPACING);
    assign load_begin = line_queued & ~line_running & spacing_done;
    assign frame_ready = line_running & ~line_loading & all_written;
    assign first_wait_done = (first_wait == FIRST_FRAME_DELAY);
    assign frame_due = frame_ready & (first_frame ? first_wait_done : spacing_done);

    assign next_start_depth = queued_record ? record_start_depth[23:12] : record_start_depth[11:0];
    assign next_count = queued_record ? record_count[23:12] : record_count[11:0];
    assign next_lag = queued_record ? record_lag[17:9] : record_lag[8:0];

    // LINE QUEUE
    always @(posedge clk) begin
        if (!rst_n) begin
            line_queued <= 1'b0;
            queued_record <= 1'b0;
        end else begin
            if (load_begin) begin
                line_queued <= line_go;
            end else if (line_go) begin
                line_queued <= 1'b1;
            end
            if (line_go & (load_begin | ~line_queued)) begin
                queued_record <= line_go_record;
            end
        end
    end

    // LINE SEQUENCE AND FRAME ISSUE
    always @(posedge clk) begin
        if (!rst_n) begin
            load_start <= 1'b0;
            load_record <= 1'b0;
            gain_record <= 1'b0;
            frame_start <= 1'b0;
            frame_offset <= 8'd0;
            frame_index <= 12'd0;
            line_late <= 1'b0;
            line_running <= 1'b0;
            line_loading <= 1'b0;
            line_record <= 1'b0;
            line_count <= 8'd0;
            line_start <= 16'd0;
            next_line_start <= 16'd0;
            output_index <= 12'd0;
            frames_left <= 12'd0;
            frame_target <= 14'd0;
            frame_spacing <= FRAME_SPACING;
            first_frame <= 1'b0;
            first_wait <= 6'd0;
        end else begin
            load_start <= load_begin;
            frame_start <= frame_due;
            line_late <= 1'b0;

            if (load_begin) begin
                load_record <= queued_record;
                line_running <= 1'b1;
                line_loading <= 1'b1;
                line_record <= queued_record;
                line_start <= next_line_start;
                next_line_start <= next_line_start + line_samples;
                output_index <= next_start_depth;
                frames_left <= next_count;
                frame_target <= {1'b0, next_start_depth, 1'b0} + {5'd0, next_lag};
            end

            // Line late when the first frame is due as soon as the load ends
            if (load_done) begin
                line_loading <= 1'b0;
                gain_record <= load_record;
                if (frames_left == 12'd0) begin
                    line_running <= 1'b0;
                    line_count <= line_count + 8'd1;
                end else begin
                    line_late <= all_written;
                end
            end

            if (frame_due) begin
                frame_offset <= line_start[7:0] + output_index[7:0];
                frame_index <= output_index;
                output_index <= output_index + 12'd1;
                frames_left <= frames_left - 12'd1;
                frame_target <= frame_target + 14'd2;
                if (frames_left == 12'd1) begin
                    line_running <= 1'b0;
                    line_count <= line_count + 8'd1;
                end
            end

            if (frame_due) begin
                frame_spacing <= 6'd1;
            end else if (!spacing_done) begin
                frame_spacing <= frame_spacing + 6'd1;
            end

            // A line's first frame waits 56 cycles after it could first be
            // issued. Before frames run every cycle is free for history
            // writes, so without the wait the later frames would find their
            // samples written up to 48 cycles later and fall behind.
            if (load_begin) begin
                first_frame <= 1'b1;
                first_wait <= 6'd0;
            end else if (frame_due) begin
                first_frame <= 1'b0;
            end else if (first_frame & frame_ready & ~first_wait_done) begin
                first_wait <= first_wait + 6'd1;
            end
        end
    end

endmodule
