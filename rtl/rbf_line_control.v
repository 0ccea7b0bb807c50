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
    wire        all_close;
    wire        load_begin;
    wire        frame_ready;
    wire        first_wait_done;
    wire        frame_due;
    wire [11:0] next_start_depth;
    wire [11:0] next_count;
    wire [8:0]  next_lag;

    reg         queued_record;
    reg  [23:0] line_start;
    reg  [23:0] next_line_start;
    reg  [11:0] output_index;
    reg  [11:0] frames_left;
    reg  [13:0] frame_target;                 // 2m + L of the next frame
    reg  [5:0]  frame_spacing;
    reg         first_frame;                  // the next frame is the line's first
    reg  [5:0]  first_wait;
    reg  [63:0] ready_count;
    reg  [95:0] count_position;               // partition p at [24p+23:24p]
    reg  [23:0] trigger_position;             // S_k + 2m + L of the next frame
    reg  [23:0] load_position;                // next line start less 65,536
    reg  [7:0]  trigger_high;                 // high halves a cycle late, beside the borrows
    reg  [7:0]  load_high;
    reg  [3:0]  trigger_borrow;
    reg  [3:0]  load_borrow;
    reg  [3:0]  sample_written;
    reg  [3:0]  start_close;                  // next line start at most 65,536 ahead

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
    // Counts and line starts are compared as 24-bit positions. Each count is
    // extended by counting its wraps, and because a count moves by less than
    // 32,768 in a cycle, the sign of its 16-bit step tells a wrap from a step
    // back. The step is split in bytes, and each compare takes the borrow of
    // its low half a cycle ahead of its high half, to keep the carry chains
    // short.
    always @(posedge clk) begin
        if (!rst_n) begin
            trigger_position <= 24'd0;
            load_position <= 24'hFF_0000;
            trigger_high <= 8'd0;
            load_high <= 8'hFF;
        end else begin
            trigger_position <= line_start + {10'd0, frame_target};
            load_position <= {next_line_start[23:16] - 8'd1, next_line_start[15:0]};
            trigger_high <= trigger_position[23:16];
            load_high <= load_position[23:16];
        end
    end

    // The test of min(count) > S_k + 2m + L is made on each partition and the
    // results are ANDed, which is the same test without the minimum tree.
    genvar partition;
    generate
        for (partition = 0; partition < 4; partition = partition + 1) begin : g_partition
            wire [15:0] count = ready_count[16*partition +: 16];
            wire [15:0] last_count = count_position[24*partition +: 16];
            wire [7:0]  lap = count_position[24*partition + 16 +: 8];
            wire [8:0]  step_low = {1'b0, count[7:0]} - {1'b0, last_count[7:0]};
            wire [7:0]  step_high = count[15:8] - last_count[15:8];
            wire [7:0]  step_high_borrow = count[15:8] + ~last_count[15:8];
            wire        step_back = step_low[8] ? step_high_borrow[7] : step_high[7];
            wire        wrap_up = last_count[15] & ~count[15] & ~step_back;
            wire        wrap_down = ~last_count[15] & count[15] & step_back;
            wire [7:0]  trigger_ahead = trigger_high - lap - {7'd0, trigger_borrow[partition]};
            wire [7:0]  count_ahead = lap - load_high - {7'd0, load_borrow[partition]};

            always @(posedge clk) begin
                if (!rst_n) begin
                    ready_count[16*partition +: 16] <= 16'd0;
                    count_position[24*partition +: 24] <= 24'd0;
                    trigger_borrow[partition] <= 1'b0;
                    load_borrow[partition] <= 1'b0;
                    sample_written[partition] <= 1'b0;
                    start_close[partition] <= 1'b1;
                end else begin
                    ready_count[16*partition +: 16] <= stat_ready_count[16*partition +: 16];
                    count_position[24*partition +: 16] <= count;
                    count_position[24*partition + 16 +: 8] <= wrap_up ? lap + 8'd1 : (wrap_down ? lap - 8'd1 : lap);
                    trigger_borrow[partition] <= trigger_position[15:0] < count;
                    load_borrow[partition] <= count < load_position[15:0];
                    sample_written[partition] <= trigger_ahead[7];
                    start_close[partition] <= ~count_ahead[7];
                end
            end
        end
    endgenerate

    assign all_written = &sample_written;
    assign all_close = &start_close;

    // ISSUE CONDITIONS
    assign spacing_done = (frame_spacing == FRAME_SPACING);

    // A queued line's load waits while its start lies more than 65,536
    // samples ahead of any count, so that skipped lines cannot carry the line
    // starts out of the compares' range. The wait never delays a frame,
    // because that line's first trigger is still over 65,536 samples away.
    assign load_begin = line_queued & ~line_running & spacing_done & all_close;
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
            line_start <= 24'd0;
            next_line_start <= 24'd0;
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
                next_line_start <= next_line_start + {8'd0, line_samples};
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
