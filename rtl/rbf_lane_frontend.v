// Lane word decoder with sample position, marker check and history word gathering.
module rbf_lane_frontend (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        word_valid,
    input  wire [9:0]  word,
    input  wire [15:0] line_samples,
    input  wire        check_on,       // line_samples is not zero
    input  wire        grant_complete,
    input  wire        grant_partial,
    output reg         complete_valid,
    output reg  [55:0] complete_data,
    output reg         partial_dirty,
    output wire [55:0] partial_data,
    output wire [5:0]  word_index,     // word of the next sample
    output reg  [15:0] written,        // first sample not yet written
    output reg         bad_event,
    output reg         marker_event
);

    reg        started;
    reg        high_pending;
    reg [7:0]  high_bits;
    reg [13:0] previous;
    reg [15:0] next_marker;
    reg        at_marker;
    reg        advance;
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

    wire accept      = word_valid & started;
    wire take_marker = word_valid & is_marker;
    wire take_sample = accept & (is_delta | is_low | is_bad);
    wire low_valid   = is_low & high_pending;
    wire word_bad    = accept & (is_bad | (is_low & ~high_pending) | (high_pending & ~is_low));
    wire word_done   = take_sample & (position[1:0] == 2'd3);

    // SAMPLE VALUE
    wire [13:0] delta_sample = previous + {{5{word[8]}}, word[8:0]};
    wire [13:0] absolute     = {high_bits, word[5:0]};
    wire [13:0] kept_sample  = low_valid ? absolute : previous;
    wire [13:0] sample       = is_delta ? delta_sample : kept_sample;

    // MARKER CHECK
    // The position comparison and the step to the next expected marker each take a
    // cycle of their own. Words come at most once in 20 cycles, so both are settled
    // before the next word of the lane.
    wire marker_right = accept & is_marker & check_on & at_marker;
    wire marker_early = accept & is_marker & check_on & ~at_marker;
    wire marker_miss  = take_sample & check_on & at_marker;

    // LANE STATE
    always @(posedge clk) begin
        if (!rst_n) begin
            started      <= 1'b0;
            high_pending <= 1'b0;
            previous     <= 14'd0;
            next_marker  <= 16'd0;
            at_marker    <= 1'b0;
            advance      <= 1'b0;
            position     <= 16'd0;
        end else begin
            if (take_marker & ~started) begin
                started     <= 1'b1;
                next_marker <= line_samples;
            end else if (advance) begin
                next_marker <= next_marker + line_samples;
            end

            advance   <= marker_right | marker_miss;
            at_marker <= position == next_marker;

            if (accept) begin
                high_pending <= is_high;
            end

            if (take_marker) begin
                previous <= 14'd0;
            end else if (take_sample) begin
                previous <= sample;
            end

            if (take_sample) begin
                position <= position + 16'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (accept & is_high) begin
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
                default: complete_data <= {sample, gather2, gather1, gather0};
            endcase
        end
    end

    // Samples not yet gathered are written as zero
    wire [13:0] partial0 = (position[1:0] != 2'd0) ? gather0 : 14'd0;
    wire [13:0] partial1 = position[1] ? gather1 : 14'd0;
    wire [13:0] partial2 = (position[1:0] == 2'd3) ? gather2 : 14'd0;

    assign partial_data = {14'd0, partial2, partial1, partial0};
    assign word_index   = position[7:2];

    // WRITE TRACKING
    always @(posedge clk) begin
        if (!rst_n) begin
            complete_valid <= 1'b0;
            partial_dirty  <= 1'b0;
            written        <= 16'd0;
        end else begin
            if (word_done) begin
                complete_valid <= 1'b1;
            end else if (grant_complete) begin
                complete_valid <= 1'b0;
            end

            if (take_sample) begin
                partial_dirty <= ~word_done;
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
    always @(posedge clk) begin
        if (!rst_n) begin
            bad_event    <= 1'b0;
            marker_event <= 1'b0;
        end else begin
            bad_event    <= word_bad;
            marker_event <= marker_early | marker_miss;
        end
    end

endmodule
