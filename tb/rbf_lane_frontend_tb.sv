`timescale 1ns/1ps

module rbf_lane_frontend_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int passed = 0;
  int failed = 0;

  always #0.5 clk = ~clk;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed = passed + 1;
    end
    else begin
      failed = failed + 1;
      $display("UNIT FAIL %s (time %0t)", what, $time);
    end
  endtask

  // LANE
  logic        word_valid = 1'b0;
  logic [9:0]  word = '0;
  logic [15:0] line_samples = '0;
  logic        armed = 1'b0;
  logic        writes_on = 1'b0;
  logic        settled;
  logic        complete_valid;
  logic [55:0] complete_data;
  logic [5:0]  complete_index;
  logic        partial_dirty;
  logic [55:0] partial_data;
  logic [5:0]  word_index;
  logic [15:0] written;
  logic        bad_event;
  logic        marker_event;

  // The bank is free while writes_on is high, and the lane is then the only one asking
  wire grant_complete = writes_on & complete_valid;
  wire grant_partial  = writes_on & ~complete_valid & partial_dirty;

  rbf_lane_frontend u_lane (
    .clk(clk),
    .rst_n(rst_n),
    .word_valid(word_valid),
    .word(word),
    .line_samples(line_samples),
    .check_on(line_samples >= 16'd64),
    .armed(armed),
    .grant_complete(grant_complete),
    .grant_partial(grant_partial),
    .settled(settled),
    .complete_valid(complete_valid),
    .complete_data(complete_data),
    .complete_index(complete_index),
    .partial_dirty(partial_dirty),
    .partial_data(partial_data),
    .word_index(word_index),
    .written(written),
    .bad_event(bad_event),
    .marker_event(marker_event)
  );

  // HISTORY AND EVENTS
  logic [55:0] history [0:63];
  int bad_events = 0;
  int marker_events = 0;

  always @(posedge clk) begin
    if (grant_complete) history[complete_index] <= complete_data;
    if (grant_partial) history[word_index] <= partial_data;
    if (bad_event) bad_events <= bad_events + 1;
    if (marker_event) marker_events <= marker_events + 1;
  end

  // LANE WORDS
  // A word is valid for one cycle. The data are random in every other cycle,
  // since the lane must ignore them.
  function automatic logic [9:0] delta_word(input int change);
    return {1'b0, 9'(change)};
  endfunction

  function automatic logic [9:0] high_word(input logic [13:0] value);
    return {2'b10, value[13:6]};
  endfunction

  function automatic logic [9:0] low_word(input logic [13:0] value);
    return {4'b1100, value[5:0]};
  endfunction

  localparam logic [9:0] MARKER = 10'b1110_000000;
  localparam logic [9:0] BAD = 10'b1111_000000;

  task automatic send(input logic [9:0] value, input int spacing);
    word_valid = 1'b1;
    word = value;
    repeat (spacing) begin
      @(negedge clk);
      word_valid = 1'b0;
      word = 10'($urandom);
    end
  endtask

  // Words come 20 to 23 cycles apart, so the spacing is odd as often as even
  function automatic int spacing_of(input int index);
    return 20 + (index % 4);
  endfunction

  // EXPECTED SAMPLES
  // The bench follows the lane's position and the sample of every position it
  // has taken since the start.
  int position = 0;
  logic [13:0] previous = '0;
  logic [13:0] sample_at [0:511];
  bit known_at [0:511];
  int words_sent = 0;

  task automatic send_delta(input int change);
    previous = previous + 14'(change);
    sample_at[position] = previous;
    known_at[position] = 1'b1;
    position = position + 1;
    send(delta_word(change), spacing_of(words_sent));
    words_sent = words_sent + 1;
  endtask

  task automatic send_absolute(input logic [13:0] value);
    send(high_word(value), spacing_of(words_sent));
    words_sent = words_sent + 1;
    previous = value;
    sample_at[position] = value;
    known_at[position] = 1'b1;
    position = position + 1;
    send(low_word(value), spacing_of(words_sent));
    words_sent = words_sent + 1;
  endtask

  task automatic send_marker();
    previous = '0;
    send(MARKER, spacing_of(words_sent));
    words_sent = words_sent + 1;
  endtask

  // The partly gathered word below the given position, unfilled samples zero
  function automatic logic [55:0] gathered(input int next_position);
    logic [55:0] value;
    int base;
    value = '0;
    base = next_position & ~3;
    for (int p = base; p < next_position; p++) value[14 * (p - base) +: 14] = sample_at[p];
    return value;
  endfunction

  // Every known sample of the last 64 positions below the written count is in the history
  task automatic check_history(input string what);
    bit good;
    int first;
    good = 1'b1;
    first = (int'(written) > 64) ? int'(written) - 64 : 0;
    for (int p = first; p < int'(written); p++) begin
      if (known_at[p] && history[(p >> 2) & 63][14 * (p & 3) +: 14] !== sample_at[p]) good = 1'b0;
    end
    check(good, $sformatf("%s: history holds the samples below the written count %0d", what, written));
  endtask

  // SETTLING
  // Only a marker sets seen, and the reset clears it. The settling count takes
  // the words that give a sample (delta, absolute low, bad word) after the
  // marker, and the lane is settled at the 32nd, however long the words take.
  task automatic settling_cases();
    for (int i = 0; i < 40; i++) begin
      send(delta_word($urandom_range(0, 40) - 20), spacing_of(i));
      check(!settled, $sformatf("no marker since the reset, %0d samples: not settled", i + 1));
    end

    send(MARKER, 21);
    for (int i = 0; i < 31; i++) begin
      if (i % 6 == 2) begin
        send(high_word(14'($urandom)), 23);
        check(!settled, $sformatf("absolute high after %0d samples: not settled", i));
        send(low_word(14'($urandom)), 21);
      end
      else if (i % 10 == 5) begin
        send(BAD, 20);
      end
      else if (i == 17) begin
        send(low_word(14'($urandom)), 22);
      end
      else begin
        send(delta_word($urandom_range(0, 40) - 20), spacing_of(i));
      end
      check(!settled, $sformatf("%0d samples since the marker: not settled", i + 1));
    end
    send(delta_word(3), 21);
    check(settled, "32 samples since the marker: settled");

    send(MARKER, 20);
    check(!settled, "a new marker: not settled");
    for (int i = 0; i < 32; i++) send(delta_word($urandom_range(0, 40) - 20), spacing_of(i));
    check(settled, "32 samples since the new marker: settled");
    check(bad_events == 0 && marker_events == 0, "no event before the start");
  endtask

  // START AND PARTIAL WRITES
  // A settled lane starts on its next marker. Every free cycle writes a partly
  // gathered word that has new samples since its last write, and only such a
  // word, also in the 32 samples after a marker, while the lane is not settled.
  localparam int LINE = 128;

  task automatic start_cases();
    line_samples = 16'(LINE);
    armed = 1'b1;
    send(delta_word(1), 20);
    check(settled, "settled when armed");
    writes_on = 1'b1;
    send_marker();
    position = 0;
    check(written == 16'd0 && !partial_dirty && !complete_valid, "start marker: nothing to write");

    for (int i = 0; i < 40; i++) begin
      if (i % 9 == 4) send_absolute(14'($urandom));
      else send_delta($urandom_range(0, 200) - 100);
      check(written == 16'(position) && !partial_dirty && !complete_valid,
            $sformatf("sample %0d: written %0d, dirty %0b, complete %0b", position - 1, written, partial_dirty, complete_valid));
      check(word_index == 6'(position >> 2), $sformatf("sample %0d: word index %0d", position - 1, word_index));
      if (position % 4 != 0) begin
        check(partial_data == gathered(position), $sformatf("sample %0d: partial word %014h, expected %014h",
                                                            position - 1, partial_data, gathered(position)));
      end
      check_history($sformatf("sample %0d", position - 1));
    end
    check(settled, "40 samples after the start marker: settled");
    check(bad_events == 0 && marker_events == 0, "no event in the first 40 samples");
  endtask

  // EARLY MARKERS
  // A marker with 0 < X - P <= N/2 completes the gathered word with zeros,
  // after the lane's complete word is written, and moves the lane to X.
  task automatic early_marker_cases();
    // gathered word not yet written when the marker comes
    while (position < 69) send_delta($urandom_range(0, 60) - 30);
    writes_on = 1'b0;
    send_delta(17);
    check(partial_dirty, "sample 69 waits for its write");
    send_marker();
    check(marker_events == 1, "early marker at 70: one marker error");
    check(complete_valid && complete_index == 6'd17 && complete_data == gathered(70),
          $sformatf("early marker at 70: zero-completed word %0b, index %0d, data %014h, expected %014h",
                    complete_valid, complete_index, complete_data, gathered(70)));
    check(!partial_dirty && word_index == 6'(LINE >> 2), "early marker at 70: lane at X");
    writes_on = 1'b1;
    repeat (2) @(negedge clk);
    sample_at[70] = '0;
    sample_at[71] = '0;
    known_at[70] = 1'b1;
    known_at[71] = 1'b1;
    position = LINE;
    check(written == 16'(LINE), $sformatf("early marker at 70: written %0d after the zero-completed word", written));
    check_history("early marker at 70");

    // complete word still waiting when the marker comes
    while (position < 2 * LINE - 61) send_delta($urandom_range(0, 60) - 30);
    writes_on = 1'b0;
    send_delta(-9);
    send_delta(11);
    check(complete_valid && partial_dirty, "word 48 complete and sample 196 gathered, neither written");
    send_marker();
    check(marker_events == 2, "early marker at 197: one marker error");
    check(complete_valid && complete_index == 6'd48, "early marker at 197: waits for the complete word");
    writes_on = 1'b1;
    repeat (4) @(negedge clk);
    for (int p = 197; p < 200; p++) begin
      sample_at[p] = '0;
      known_at[p] = 1'b1;
    end
    position = 2 * LINE;
    check(written == 16'(2 * LINE) && !complete_valid && !partial_dirty,
          $sformatf("early marker at 197: written %0d after the zero-completed word", written));
    check_history("early marker at 197");

    send_delta(5);
    check(written == 16'(2 * LINE + 1), "first sample at X is written");
    check(bad_events == 0, "no bad word reported");
  endtask

  initial begin
    void'($urandom(11));
    for (int p = 0; p < 512; p++) known_at[p] = 1'b0;
    for (int w = 0; w < 64; w++) history[w] = '1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    settling_cases();
    start_cases();
    early_marker_cases();
    $display("lane front end: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "lane front end failed");
    $finish;
  end

endmodule
