// Lane word decoder with sample position, marker realignment and history word gathering.
module rbf_lane_frontend (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        word_valid,
    input  wire [9:0]  word,
    input  wire [15:0] line_samples,
    input  wire        check_on,       // line_samples is at least 64
    input  wire        armed,
    input  wire        grant_complete,
    input  wire        grant_partial,
    output wire        settled,
    output reg         complete_valid,
    output reg  [55:0] complete_data,
    output reg  [5:0]  complete_index,
    output reg         partial_dirty,
    output wire [55:0] partial_data,
    output wire [5:0]  word_index,     // word of the next sample
    output reg  [15:0] written,        // first sample not yet written
    output reg         bad_event,
    output reg         marker_event
);

    reg        seen;
    reg [5:0]  since;
    reg        started;
    reg        high_pending;
    reg [7:0]  high_bits;
    reg [13:0] previous;
    reg [15:0] next_marker;
    reg [15:0] line_start;             // next_marker less one line
    reg [15:0] distance;               // next_marker - position
    reg        at_marker;              // position equals next_marker
    reg        late_side;              // distance above half a line
    reg        advance;
    reg        marker_wait;
    reg [15:0] position;               // position of the next sample
    reg [13:0] gather0;
    reg [13:0] gather1;
    reg [13:0] gather2;

    // WORD DECODE
    wire is_delta  = ~word[9];
    wire is_high   = word[9:8] == 2'b10;
    wire is_low    = word[9:7] == 3'b110;
    wire is_marker = word[9:6] == 4'b1110;
    wire is_bad    = word[9:6] == 4'b1111;

    wire gives_sample = is_delta | is_low | is_bad;
    wire take_marker  = word_valid & is_marker;
    wire take_sample  = word_valid & gives_sample;
    wire low_valid    = is_low & high_pending;

    // SAMPLE VALUE
    wire [13:0] delta_sample = previous + {{5{word[8]}}, word[8:0]};
    wire [13:0] absolute     = {high_bits, word[5:0]};
    wire [13:0] kept_sample  = low_valid ? absolute : previous;
    wire [13:0] sample       = is_delta ? delta_sample : kept_sample;

    // MARKER CHECK
    // The match with the expected marker, the distance to it and the distance's
    // comparison with half a line are registered. Words come at most once in
    // 20 cycles, so all are settled before the next word of the lane.
    wire line_missed  = take_sample & check_on & at_marker;
    wire marker_seen  = take_marker & started & check_on;
    wire marker_miss  = line_missed & started;

    // SETTLING
    // Words are watched from the reset on. Before the start a lane opens a
    // line at every marker, and at the sample N after its latest line start
    // when the marker is missing, so that the top can tell when every lane
    // is well inside the same line.
    always @(posedge clk) begin
        if (!rst_n) begin
            seen  <= 1'b0;
            since <= 6'd0;
        end else begin
            if (take_marker) begin
                seen <= 1'b1;
            end

            if (take_marker | (line_missed & ~started)) begin
                since <= 6'd0;
            end else if (take_sample & ~since[5]) begin
                since <= since + 6'd1;
            end
        end
    end

    assign settled = seen & since[5];

    // START
    // A waiting lane starts on its next marker, or at the sample N after its
    // latest line start, which then reports the marker missing. A lane that
    // is no longer settled when the arm arrives has opened a line since the
    // top saw every lane settled, and it starts on that line at once. The
    // arm's path is shorter than the 20 cycles between two words of a lane,
    // so the lane holds at most the sample that opened the line.
    wire waiting      = armed & ~started;
    wire start_now    = waiting & ~settled;
    wire start_missed = line_missed & waiting;
    wire take_start   = start_now | (waiting & take_marker) | start_missed;
    wire decoded      = started | start_missed;
    wire take_kept    = take_sample & decoded;
    wire word_bad     = word_valid & decoded & (is_bad | (is_low & ~high_pending) | (high_pending & ~is_low));
    wire word_done    = take_kept & (position[1:0] == 2'd3);

    // An early marker that completes the gathered word with zeros waits until
    // the lane's complete word has been taken. A complete word waits at most
    // about one frame for a free cycle, and the sample that filled it is at
    // least 40 cycles ahead of such a marker, so the wait ends well before the
    // next word of the lane.
    wire zero_needed = ~at_marker & ~late_side & (position[1:0] != 2'd0);
    wire marker_act  = marker_wait & ~(zero_needed & complete_valid);
    wire marker_move = marker_act & ~at_marker;
    wire move_early  = marker_move & ~late_side;
    wire move_late   = marker_move & late_side;
    wire zero_fill   = marker_act & zero_needed;

    // LANE STATE
    always @(posedge clk) begin
        if (!rst_n) begin
            started      <= 1'b0;
            high_pending <= 1'b0;
            previous     <= 14'd0;
            next_marker  <= 16'd0;
            line_start   <= 16'd0;
            distance     <= 16'd0;
            at_marker    <= 1'b0;
            late_side    <= 1'b0;
            advance      <= 1'b0;
            marker_wait  <= 1'b0;
            position     <= 16'd0;
        end else begin
            if (take_start) begin
                started <= 1'b1;
            end

            // Until the start the expected line start follows N, so the
            // distance of a waiting lane is ready when the arm arrives.
            if (!started) begin
                next_marker <= line_samples;
            end else if (advance | (marker_act & ~move_late)) begin
                next_marker <= next_marker + line_samples;
                line_start  <= next_marker;
            end

            advance   <= marker_miss;
            distance  <= next_marker - position;
            at_marker <= next_marker == position;
            late_side <= distance > {1'b0, line_samples[15:1]};

            if (marker_seen) begin
                marker_wait <= 1'b1;
            end else if (marker_act) begin
                marker_wait <= 1'b0;
            end

            if (word_valid) begin
                high_pending <= is_high;
            end

            if (take_marker) begin
                previous <= 14'd0;
            end else if (take_sample) begin
                previous <= sample;
            end

            if (take_marker & ~started) begin
                position <= 16'd0;
            end else if (line_missed & ~started) begin
                position <= 16'd1;             // the sample takes position 0
            end else if (move_early) begin
                position <= next_marker;
            end else if (move_late) begin
                position <= line_start;
            end else if (take_sample) begin
                position <= position + 16'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (word_valid & is_high) begin
            high_bits <= word[7:0];
        end
    end

    // WORD GATHERING
    always @(posedge clk) begin
        if (take_sample) begin
            case (position[1:0])
                2'd0: gather0 <= sample;
                2'd1: gather1 <= sample;
                2'd2: gather2 <= sample;
                default: ;
            endcase
        end
    end

    // Samples not yet gathered are written as zero
    wire [13:0] partial0 = (position[1:0] != 2'd0) ? gather0 : 14'd0;
    wire [13:0] partial1 = position[1] ? gather1 : 14'd0;
    wire [13:0] partial2 = (position[1:0] == 2'd3) ? gather2 : 14'd0;

    assign partial_data = {14'd0, partial2, partial1, partial0};
    assign word_index   = position[7:2];

    // Complete word and its index
    always @(posedge clk) begin
        if (word_done) begin
            complete_data  <= {sample, gather2, gather1, gather0};
            complete_index <= position[7:2];
        end else if (zero_fill) begin
            complete_data  <= partial_data;
            complete_index <= position[7:2];
        end
    end

    // WRITE TRACKING
    always @(posedge clk) begin
        if (!rst_n) begin
            complete_valid <= 1'b0;
            partial_dirty  <= 1'b0;
            written        <= 16'd0;
        end else begin
            if (word_done | zero_fill) begin
                complete_valid <= 1'b1;
            end else if (grant_complete) begin
                complete_valid <= 1'b0;
            end

            if (marker_move) begin
                partial_dirty <= 1'b0;
            end else if (take_kept) begin
                partial_dirty <= ~word_done;
            end else if (start_now) begin
                partial_dirty <= position[0];
            end else if (grant_partial) begin
                partial_dirty <= 1'b0;
            end

            if (grant_complete) begin
                written <= {position[15:2], 2'b00};
            end else if (grant_partial) begin
                written <= position;
            end
        end
    end

    // ERROR EVENTS
    // Every error is reported in the cycle of its word, so errors of one cycle
    // merge into one pulse whatever their kind. An early marker still moves
    // the lane later, once its zero completion has been taken.
    always @(posedge clk) begin
        if (!rst_n) begin
            bad_event    <= 1'b0;
            marker_event <= 1'b0;
        end else begin
            bad_event    <= word_bad;
            marker_event <= (marker_seen & ~at_marker) | marker_miss | start_missed;
        end
    end

endmodule
