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
  int loads_seen = 0;
  int late_seen = 0;
  logic [7:0] last_offset;
  logic [11:0] last_index;

  always @(posedge clk) begin
    if (rst_n && frame_start) begin
      frames_seen <= frames_seen + 1;
      last_offset <= frame_offset;
      last_index <= frame_index;
    end
    if (rst_n && load_start) loads_seen <= loads_seen + 1;
    if (rst_n && line_late) late_seen <= late_seen + 1;
  end

  // Counts are kept as running positions and driven mod 2^16. A move is
  // ramped, because a count never moves by 32,768 or more in one cycle.
  localparam int COUNT_STEP = 1024;
  int position [0:3] = '{0, 0, 0, 0};

  task automatic drive_counts();
    for (int p = 0; p < 4; p++) stat_ready_count[16 * p +: 16] = 16'(position[p]);
  endtask

  task automatic move_counts(input int target0, input int target1, input int target2, input int target3);
    int target [0:3];
    bit moving;
    target = '{target0, target1, target2, target3};
    do begin
      moving = 1'b0;
      for (int p = 0; p < 4; p++) begin
        if (target[p] > position[p] + COUNT_STEP) position[p] = position[p] + COUNT_STEP;
        else if (target[p] < position[p] - COUNT_STEP) position[p] = position[p] - COUNT_STEP;
        else position[p] = target[p];
        moving = moving | (position[p] != target[p]);
      end
      drive_counts();
      @(negedge clk);
    end while (moving);
  endtask

  task automatic set_counts(input int ahead0, input int ahead1, input int ahead2, input int ahead3, input int start);
    move_counts(start + ahead0, start + ahead1, start + ahead2, start + ahead3);
  endtask

  // LINE_GO in the current cycle
  task automatic request_line(input bit record);
    line_go = 1'b1;
    line_go_record = record;
    @(negedge clk);
    line_go = 1'b0;
  endtask

  task automatic finish_load(input bit record, input int wait_limit);
    for (int i = 0; i < wait_limit && !load_start; i++) @(negedge clk);
    check(load_start === 1'b1, $sformatf("line of record %0d starts its load within %0d cycles", record, wait_limit));
    wait_cycles(20);
    load_done = 1'b1;
    @(negedge clk);
    load_done = 1'b0;
  endtask

  task automatic queue_line(input bit record);
    @(negedge clk);
    request_line(record);
    finish_load(record, 100);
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
    int start;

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

  // The first frame follows 60 cycles after its count reaches the top's
  // input, a later one 4 cycles after
  task automatic expect_frame_in(input int cycles, input string what);
    int frames_before;
    int waited;
    frames_before = frames_seen;
    waited = 0;
    while (waited < 200 && !frame_start) begin
      @(negedge clk);
      waited = waited + 1;
    end
    @(negedge clk);
    check(frames_seen == frames_before + 1 && waited == cycles,
          $sformatf("%s: %0d frames after %0d cycles, expected 1 after %0d", what, frames_seen - frames_before, waited, cycles));
  endtask

  task automatic expect_held(input int cycles, input string what);
    int loads_before;
    loads_before = loads_seen;
    wait_cycles(cycles);
    check(loads_seen == loads_before && line_queued === 1'b1, $sformatf("%s: load not held", what));
  endtask

  task automatic set_records(input int start_depth0, input int count0, input int start_depth1, input int count1);
    record_start_depth = {12'(start_depth1), 12'(start_depth0)};
    record_count = {12'(count1), 12'(count0)};
    record_lag = {9'(LAG), 9'(LAG)};
  endtask

  // A core reset with the counts where the last case left them. The
  // partitions report 0 from the cycle after the reset reaches them.
  task automatic core_reset();
    rst_n = 1'b0;
    @(negedge clk);
    position = '{0, 0, 0, 0};
    drive_counts();
    wait_cycles(3);
    rst_n = 1'b1;
  endtask

  // FAR LINE STARTS
  // Record 0 runs frames 70 on with L = 20, so frame 70 needs the count past
  // S + 160. Record 1 has no frames unless a case gives it some.
  task automatic far_start_cases();
    int start;
    int late;

    // N = 40,000 and lines back to back: line 1 loads with the counts near
    // 200, 39,800 samples short of its start
    core_reset();
    line_samples = 16'd40000;
    set_records(70, 3, 70, 3);
    late = late_seen;
    request_line(1'b0);
    finish_load(1'b0, 100);
    request_line(1'b1);
    move_counts(200, 200, 200, 200);
    expect_frames(0, 300, 3, "line 0 of N = 40,000");
    finish_load(1'b1, 100);
    start = 40000;
    expect_frames(300, 0, 0, "line 1 of N = 40,000 with the counts at 200");
    move_counts(start + 160, start + 160, start + 160, start + 160);
    expect_frames(200, 0, 0, "line 1 of N = 40,000 at S + 160");
    move_counts(start + 161, start + 161, start + 160, start + 161);
    expect_frames(100, 0, 0, "line 1 of N = 40,000, partition 2 at S + 160");
    position[2] = start + 161;
    drive_counts();
    expect_frame_in(60, "line 1 of N = 40,000, first frame");
    check(last_index == 12'd70 && last_offset == 8'(start + 70), $sformatf("line 1 first frame index %0d offset %0d", last_index, last_offset));
    wait_cycles(60);
    position = '{start + 163, start + 163, start + 163, start + 163};
    drive_counts();
    expect_frame_in(4, "line 1 of N = 40,000, second frame");
    move_counts(start + 300, start + 300, start + 300, start + 300);
    expect_frames(0, 100, 1, "line 1 of N = 40,000, last frame");
    wait_cycles(4);
    check(line_count == 8'd2 && !line_running && late_seen == late, "N = 40,000: two lines, none late");

    // Three skipped lines, then line 3 at S = 36,000 with the counts near 200
    core_reset();
    line_samples = 16'd12000;
    set_records(70, 20, 0, 0);
    late = late_seen;
    request_line(1'b1);
    finish_load(1'b1, 100);
    move_counts(200, 200, 200, 200);
    queue_line(1'b1);
    queue_line(1'b1);
    queue_line(1'b0);
    start = 36000;
    expect_frames(300, 0, 0, "line 3 at 36,000 with the counts at 200");
    move_counts(start + 160, start + 160, start + 160, start + 160);
    expect_frames(200, 0, 0, "line 3 at 36,000, counts at S + 160");
    move_counts(start + 161, start + 161, start + 161, start + 160);
    expect_frames(100, 0, 0, "line 3 at 36,000, partition 3 at S + 160");

    // partition 0 steps back 30,000 across 32,768 as partition 3 passes
    position[0] = start + 161 - 30000;
    position[3] = start + 161;
    drive_counts();
    expect_frames(100, 0, 0, "line 3 at 36,000, partition 0 back to S - 29,839");
    position[0] = start + 161;
    drive_counts();
    expect_frame_in(60, "line 3 at 36,000, first frame");
    check(last_index == 12'd70 && last_offset == 8'(start + 70), $sformatf("line 3 first frame index %0d offset %0d", last_index, last_offset));
    move_counts(start + 300, start + 300, start + 300, start + 300);
    expect_frames(0, 1000, 19, "line 3 at 36,000, later frames");
    wait_cycles(4);
    check(line_count == 8'd4 && !line_running && late_seen == late, "line 3 at 36,000: four lines, none late");

    // N = 65,532 and four skipped lines: each load waits until its start is
    // within 65,536 samples of every count, and line 4 loads exactly that far
    // ahead. Its counts wrap four times before its first trigger.
    core_reset();
    line_samples = 16'd65532;
    set_records(70, 2, 0, 0);
    late = late_seen;
    request_line(1'b1);
    finish_load(1'b1, 100);
    for (int line = 1; line <= 4; line++) begin
      start = line * 65532;
      @(negedge clk);
      request_line(line == 4 ? 1'b0 : 1'b1);
      if (start > 65536) begin
        expect_held(200, $sformatf("line %0d at %0d with the counts at %0d", line, start, position[0]));
        move_counts(start - 65537, start - 65537, start - 65537, start - 65537);
        expect_held(100, $sformatf("line %0d, counts 65,537 short", line));
        move_counts(start - 65536, start - 65537, start - 65536, start - 65536);
        expect_held(100, $sformatf("line %0d, partition 1 65,537 short", line));
        position[1] = start - 65536;
        drive_counts();
      end
      finish_load(line == 4 ? 1'b0 : 1'b1, 8);
    end
    start = 4 * 65532;
    expect_frames(200, 0, 0, "line 4 loaded 65,536 ahead");
    move_counts(start + 160, start + 160, start + 160, start + 160);
    expect_frames(200, 0, 0, "line 4 at S + 160");

    // a count steps back 30,000 across a wrap and forward again
    position[1] = start + 160 - 30000;
    drive_counts();
    expect_frames(100, 0, 0, "line 4, partition 1 back to S - 29,840");
    position[1] = start + 161;
    drive_counts();
    expect_frames(100, 0, 0, "line 4, partition 1 forward to S + 161");
    move_counts(start + 161, start + 161, start + 161, start + 160);
    expect_frames(100, 0, 0, "line 4, partition 3 at S + 160");
    position[3] = start + 161;
    drive_counts();
    expect_frame_in(60, "line 4, first frame");
    check(last_index == 12'd70 && last_offset == 8'(start + 70), $sformatf("line 4 first frame index %0d offset %0d", last_index, last_offset));
    wait_cycles(60);
    position = '{start + 163, start + 163, start + 163, start + 163};
    drive_counts();
    expect_frame_in(4, "line 4, second frame");
    wait_cycles(4);
    check(line_count == 8'd5 && !line_running && late_seen == late, "N = 65,532: five lines, none late");

    // A line queued while the counts are 40,904 samples past its start is
    // late, and its frames run at once
    core_reset();
    line_samples = 16'd4096;
    set_records(70, 2, 0, 0);
    late = late_seen;
    request_line(1'b1);
    finish_load(1'b1, 100);
    move_counts(45000, 45000, 45000, 45000);
    queue_line(1'b0);
    expect_frames(0, 150, 2, "line 1 queued 40,904 samples late");
    check(late_seen == late + 1, "line 1 queued 40,904 samples late is marked late");
  endtask

  initial begin
    void'($urandom(7));
    wait_cycles(4);
    rst_n = 1'b1;
    ready_count_cases();
    line_control_cases();
    far_start_cases();
    $display("ready count wrap: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "ready count wrap failed");
    $finish;
  end

endmodule
