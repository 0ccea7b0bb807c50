`timescale 1ns/1ps

module rbf_ready_wrap_tb;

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

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // PARTITION MINIMUM
  logic [255:0] written = '0;
  logic [15:0] ready_count;

  rbf_ready_count u_ready_count (
    .clk(clk),
    .rst_n(rst_n),
    .written(written),
    .ready_count(ready_count)
  );

  // Lowest count when every pair is compared by signed 16-bit difference
  function automatic logic [15:0] lowest_count(input logic [255:0] counts);
    logic [15:0] lowest;
    logic [15:0] difference;
    lowest = counts[15:0];
    for (int l = 1; l < 16; l++) begin
      difference = counts[16 * l +: 16] - lowest;
      if (difference[15]) lowest = counts[16 * l +: 16];
    end
    return lowest;
  endfunction

  function automatic logic [15:0] unsigned_lowest(input logic [255:0] counts);
    logic [15:0] lowest;
    lowest = counts[15:0];
    for (int l = 1; l < 16; l++) begin
      if (counts[16 * l +: 16] < lowest) lowest = counts[16 * l +: 16];
    end
    return lowest;
  endfunction

  // The tree and the port register take six cycles, and the check waits eight
  task automatic ready_case(input logic [255:0] counts, input logic [15:0] expected, input string what);
    written = counts;
    wait_cycles(8);
    check(ready_count == expected, $sformatf("%s: ready count %0d, expected %0d", what, ready_count, expected));
    check(lowest_count(counts) == expected, $sformatf("%s: bench minimum %0d, expected %0d", what, lowest_count(counts), expected));
  endtask

  task automatic ready_count_cases();
    logic [255:0] counts;
    logic [15:0] base;
    int order [0:15];
    int swap;
    int other;

    // lanes 65530 to 9, in lane order and shuffled
    for (int l = 0; l < 16; l++) counts[16 * l +: 16] = 16'(65530 + l);
    ready_case(counts, 16'd65530, "lanes 65530 to 9");
    check(unsigned_lowest(counts) != 16'd65530, "lanes 65530 to 9 straddle the wrap");
    for (int l = 0; l < 16; l++) order[l] = l;
    for (int l = 15; l > 0; l--) begin
      other = $urandom_range(0, l);
      swap = order[l];
      order[l] = order[other];
      order[other] = swap;
    end
    for (int l = 0; l < 16; l++) counts[16 * l +: 16] = 16'(65530 + order[l]);
    ready_case(counts, 16'd65530, "lanes 65530 to 9 shuffled");

    // one lane still at 65535, the others past the wrap
    for (int l = 0; l < 16; l++) counts[16 * l +: 16] = 16'($urandom_range(0, 30));
    counts[16 * 7 +: 16] = 16'd65535;
    ready_case(counts, 16'd65535, "lane 7 at 65535");

    // the slowest lane just past the wrap
    for (int l = 0; l < 16; l++) counts[16 * l +: 16] = 16'($urandom_range(2, 40));
    counts[16 * 12 +: 16] = 16'd1;
    ready_case(counts, 16'd1, "lane 12 at 1");
    counts[16 * 12 +: 16] = 16'd0;
    ready_case(counts, 16'd0, "lane 12 at 0");

    // random spreads of up to 300 around the wrap
    for (int trial = 0; trial < 40; trial++) begin
      base = 16'(65536 - $urandom_range(0, 300));
      for (int l = 0; l < 16; l++) counts[16 * l +: 16] = base + 16'($urandom_range(0, 300));
      counts[16 * $urandom_range(0, 15) +: 16] = base;
      ready_case(counts, base, $sformatf("random spread from %0d", base));
    end
  endtask

  // FRAME CONDITION
  // Line 1 starts at S = 65500, so its ready counts wrap while its frames are due.
  localparam logic [15:0] LINE_SAMPLES = 16'd65500;
  localparam int START_DEPTH = 10;
  localparam int LAG = 20;

  logic line_go = 1'b0;
  logic line_go_record = 1'b0;
  logic [15:0] line_samples = '0;
  logic [23:0] record_start_depth = '0;
  logic [23:0] record_count = '0;
  logic [17:0] record_lag = '0;
  logic [63:0] stat_ready_count = '0;
  logic [3:0] stat_settled = '0;
  logic load_done = 1'b0;
  logic frame_arm;
  logic load_start;
  logic load_record;
  logic gain_record;
  logic frame_start;
  logic [7:0] frame_offset;
  logic [11:0] frame_index;
  logic line_late;
  logic line_running;
  logic line_loading;
  logic line_queued;
  logic line_record;
  logic [7:0] line_count;

  rbf_line_control u_line_control (
    .clk(clk),
    .rst_n(rst_n),
    .line_go(line_go),
    .line_go_record(line_go_record),
    .line_samples(line_samples),
    .record_start_depth(record_start_depth),
    .record_count(record_count),
    .record_lag(record_lag),
    .stat_ready_count(stat_ready_count),
    .stat_settled(stat_settled),
    .frame_arm(frame_arm),
    .load_start(load_start),
    .load_record(load_record),
    .load_done(load_done),
    .gain_record(gain_record),
    .frame_start(frame_start),
    .frame_offset(frame_offset),
    .frame_index(frame_index),
    .line_late(line_late),
    .line_running(line_running),
    .line_loading(line_loading),
    .line_queued(line_queued),
    .line_record(line_record),
    .line_count(line_count)
  );

  int frames_seen = 0;
  logic [7:0] last_offset;
  logic [11:0] last_index;

  always @(posedge clk) begin
    if (rst_n && frame_start) begin
      frames_seen <= frames_seen + 1;
      last_offset <= frame_offset;
      last_index <= frame_index;
    end
  end

  task automatic set_counts(input int ahead0, input int ahead1, input int ahead2, input int ahead3, input logic [15:0] start);
    stat_ready_count = {start + 16'(ahead3), start + 16'(ahead2), start + 16'(ahead1), start + 16'(ahead0)};
  endtask

  task automatic queue_line(input bit record);
    @(negedge clk);
    line_go = 1'b1;
    line_go_record = record;
    @(negedge clk);
    line_go = 1'b0;
    for (int i = 0; i < 100 && !load_start; i++) @(negedge clk);
    check(load_start === 1'b1, $sformatf("line of record %0d starts its load", record));
    wait_cycles(20);
    load_done = 1'b1;
    @(negedge clk);
    load_done = 1'b0;
  endtask

  // Frames expected from now: the count must not move for quiet_cycles, then
  // reach frames within due_cycles
  task automatic expect_frames(input int quiet_cycles, input int due_cycles, input int frames, input string what);
    int frames_before;
    frames_before = frames_seen;
    wait_cycles(quiet_cycles);
    check(frames_seen == frames_before, $sformatf("%s: %0d frames issued early", what, frames_seen - frames_before));
    for (int i = 0; i < due_cycles && frames_seen < frames_before + frames; i++) @(negedge clk);
    check(frames_seen == frames_before + frames, $sformatf("%s: %0d frames issued, expected %0d", what, frames_seen - frames_before, frames));
  endtask

  task automatic line_control_cases();
    logic [15:0] start;

    // the arm needs every partition settled and N != 0
    stat_settled = 4'b0111;
    line_samples = LINE_SAMPLES;
    wait_cycles(10);
    check(frame_arm === 1'b0, "no arm with partition 3 unsettled");
    stat_settled = 4'b1111;
    line_samples = 16'd0;
    wait_cycles(10);
    check(frame_arm === 1'b0, "no arm while N is 0");
    line_samples = LINE_SAMPLES;
    wait_cycles(4);
    check(frame_arm === 1'b1, "arm once every partition is settled");

    // line 0 of record 0 has no frames and ends with its load
    record_start_depth = {12'(START_DEPTH), 12'd0};
    record_count = {12'd3, 12'd0};
    record_lag = {9'(LAG), 9'd0};
    queue_line(1'b0);
    wait_cycles(4);
    check(line_count == 8'd1 && !line_running && frames_seen == 0, "line 0 without frames");

    // line 1 of record 1, targets 2m + L = 40, 42, 44 from S = 65500
    start = LINE_SAMPLES;
    set_counts(30, 30, 30, 30, start);
    wait_cycles(50);
    queue_line(1'b1);
    expect_frames(200, 0, 0, "counts at S + 30");
    set_counts(60, 60, 60, 40, start);
    expect_frames(200, 0, 0, "partition 3 at S + 40 after the wrap");
    set_counts(60, 60, 60, 41, start);
    expect_frames(0, 120, 1, "partition 3 at S + 41");
    check(last_index == 12'(START_DEPTH), $sformatf("first frame index %0d", last_index));
    check(last_offset == 8'(int'(start) + START_DEPTH), $sformatf("first frame offset %0d", last_offset));

    set_counts(100, 100, 100, 41, start);
    expect_frames(150, 0, 0, "partition 3 at S + 41 for target 42");
    set_counts(100, 100, -3, 100, start);
    expect_frames(150, 0, 0, "partition 2 at S - 3");
    set_counts(43, 43, 43, 43, start);
    expect_frames(0, 60, 1, "every partition at S + 43");
    check(last_offset == 8'(int'(start) + START_DEPTH + 1), $sformatf("second frame offset %0d", last_offset));

    set_counts(200, 200, 200, 200, start);
    expect_frames(0, 60, 1, "every partition at S + 200");
    wait_cycles(4);
    check(line_count == 8'd2 && !line_running, "line 1 ends after three frames");
  endtask

  initial begin
    void'($urandom(7));
    wait_cycles(4);
    rst_n = 1'b1;
    ready_count_cases();
    line_control_cases();
    $display("ready count wrap: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "ready count wrap failed");
    $finish;
  end

endmodule
