`timescale 1ns/1ps

module kahayan_rbf_tb;

  // SIZES AND LIMITS
  localparam int LANES = 64;
  localparam int MAX_SLOTS = 4096;
  localparam int MAX_OUTPUTS = 8192;
  localparam int MAX_PROGRAM = 16384;
  localparam int MAX_POSITIONS = 65536;
  localparam int MAX_LINES = 32;
  localparam int LATENCY_LIMIT = 192;
  localparam real INTERVAL_LIMIT = 40.0;
  localparam int FRAME_SPACING = 40;      // least distance of two frames of a line
  localparam int FIFO_WORDS = 256;
  localparam int CASE_FORMAT = 2;
  localparam int PARAM_SLOTS = 16;
  localparam int FULL_RATE_CYCLES = 20;   // one lane word per 20 cycles
  localparam int RETRY_LIMIT = 4000;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real FAST_RING_PERIOD_NS = 0.8;   // every run but ring_registers

  // REGISTER MAP
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_STATE = 8'h02;
  localparam logic [7:0] REG_LINE_COUNT = 8'h03;
  localparam logic [7:0] REG_ERR_BAD_WORD = 8'h04;
  localparam logic [7:0] REG_ERR_MARKER = 8'h05;
  localparam logic [7:0] REG_ERR_RANGE = 8'h06;
  localparam logic [7:0] REG_ERR_LINE_LATE = 8'h07;
  localparam logic [7:0] REG_ERR_OVERFLOW = 8'h08;
  localparam logic [7:0] REG_LINE_SAMPLES = 8'h10;
  localparam logic [7:0] REG_LINE_GO = 8'h12;
  localparam logic [7:0] REG_REC0 = 8'h14;
  localparam logic [7:0] REG_REC1 = 8'h1A;
  localparam logic [7:0] REG_TABLE_ADDR = 8'h20;
  localparam logic [7:0] REG_TABLE_DATA0 = 8'h22;
  localparam logic [7:0] REG_TABLE_DATA4 = 8'h26;
  localparam logic [7:0] REG_COEF_ADDR = 8'h28;
  localparam logic [7:0] REG_COEF_DATA0 = 8'h29;
  localparam logic [7:0] REG_COEF_DATA5 = 8'h2E;
  localparam logic [7:0] REG_GAIN = 8'h40;
  localparam logic [7:0] REG_GAIN_RECORD1 = 8'h70;
  localparam logic [7:0] REG_MAPPED_END = 8'hA0;   // first address above the gain blocks
  localparam logic [7:0] ID_VALUE = 8'h4B;

  // RING CODES
  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_FETCH = 2'd2;
  localparam logic [1:0] OP_NONE = 2'd3;
  localparam logic [7:0] ST_ACCEPTED = 8'h01;
  localparam logic [7:0] ST_BUSY = 8'h02;
  localparam logic [7:0] ST_NOT_READY = 8'h03;
  localparam int ROLE_IDLE = 0;
  localparam int ROLE_HEADER = 1;
  localparam int ROLE_ADDRESS = 2;
  localparam int ROLE_DATA = 3;
  localparam int ROLE_STATUS = 4;

  // DUT
  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic [63:0] lane_valid;
  logic [639:0] lane_data;
  logic [95:0] out_data;
  logic out_valid;
  logic out_ready;
  logic [7:0] ring_in;
  logic [7:0] ring_out;
  logic scan_en;
  logic scan_mode;
  logic [18:0] scan_in;
  logic [18:0] scan_out;

  kahayan_rbf dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .lane_valid(lane_valid),
    .lane_data(lane_data),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CASE FILES
  // Stimulus and expected words come from the reference model's case
  // directories; their format is described beside them.
  logic [31:0] case_params [0:PARAM_SLOTS-1];
  logic [10:0] lane_entry [0:LANES*MAX_SLOTS-1];
  logic [15:0] program_entry [0:MAX_PROGRAM-1];
  logic [15:0] line_field [0:6*MAX_LINES-1];
  logic [8:0] case_errors [0:4];
  logic [15:0] case_starts [0:LANES-1];   // slot of each lane's start marker
  int case_slots = 0;
  int lanes_end_slot = 0;            // lanes stop before this slot
  int case_slot_cycles = 20;
  int case_delay_slots = 0;
  int case_lines = 0;
  int case_line_samples = 0;
  int program_count = 0;
  string case_dir = "";
  string case_root = "tests/cases";

  function automatic logic [10:0] lane_slot(input int slot, input int lane);
    return lane_entry[lane * case_slots + slot];
  endfunction

  // Latest slot over the lanes that carries the sample at this position, at
  // the nominal timing of a case without lane faults. A lane whose start
  // marker is missing starts with the sample in its start slot.
  function automatic int lanes_slot_of(input int position);
    int latest;
    int count;
    int first;
    logic [10:0] entry;
    latest = 0;
    for (int l = 0; l < LANES; l++) begin
      count = 0;
      entry = lane_slot(int'(case_starts[l]), l);
      first = (entry[9:6] == 4'b1110) ? int'(case_starts[l]) + 1 : int'(case_starts[l]);
      for (int k = first; k < case_slots; k++) begin
        entry = lane_slot(k, l);
        if (!entry[10] || entry[9:8] == 2'b10 || entry[9:6] == 4'b1110) continue;
        if (count == position) begin
          if (k > latest) latest = k;
          break;
        end
        count = count + 1;
      end
    end
    return latest;
  endfunction

  task automatic load_case(input string name);
    case_dir = {case_root, "/", name};
    for (int i = 0; i < PARAM_SLOTS; i++) case_params[i] = 32'hFFFF_FFFF;
    $readmemh({case_dir, "/params.hex"}, case_params);
    if (case_params[0] !== 32'(CASE_FORMAT)) begin
      fail_now($sformatf("case format %0d in %s/params.hex, the bench reads format %0d", case_params[0], case_dir, CASE_FORMAT));
    end
    if (case_params[2] !== LANES) fail_now("case lane count is not 64");
    case_slots = int'(case_params[3]);
    program_count = int'(case_params[4]);
    case_lines = int'(case_params[5]);
    expect_count = int'(case_params[6]);
    case_line_samples = int'(case_params[7]);
    case_slot_cycles = int'(case_params[8]);
    case_delay_slots = int'(case_params[9]);
    if (case_slots <= 0 || case_slots > MAX_SLOTS || program_count <= 0 || program_count > MAX_PROGRAM
        || case_lines <= 0 || case_lines > MAX_LINES || expect_count > MAX_OUTPUTS) begin
      fail_now({"case sizes out of the bench's range in ", case_dir});
    end
    if (case_params[1] !== 32'd4) begin
      fail_now($sformatf("case computed for TAPS %0d; the design default is 4", case_params[1]));
    end

    lane_entry[LANES * case_slots - 1] = 11'h7FF;
    $readmemh({case_dir, "/lanes.hex"}, lane_entry, 0, LANES * case_slots - 1);
    program_entry[program_count - 1] = 16'h0000;
    $readmemh({case_dir, "/program.hex"}, program_entry, 0, program_count - 1);
    line_field[6 * case_lines - 1] = 16'hFFFF;
    $readmemh({case_dir, "/lines.hex"}, line_field, 0, 6 * case_lines - 1);
    if (expect_count > 0) begin
      expect_word[expect_count - 1] = 97'h1_5A5A5A_A5A5A5_5A5A5A_A5A5A5;
      $readmemh({case_dir, "/expected.hex"}, expect_word, 0, expect_count - 1);
    end
    case_errors[4] = 9'h1FF;
    $readmemh({case_dir, "/errors.hex"}, case_errors);
    case_starts[LANES - 1] = 16'hFFFF;
    $readmemh({case_dir, "/starts.hex"}, case_starts);

    // every file must have been read to its end
    if (lane_entry[LANES * case_slots - 1] === 11'h7FF || program_entry[program_count - 1] !== 16'hFFFF
        || line_field[6 * case_lines - 1] === 16'hFFFF || case_errors[4] === 9'h1FF
        || case_starts[LANES - 1] === 16'hFFFF
        || (expect_count > 0 && expect_word[expect_count - 1] === 97'h1_5A5A5A_A5A5A5_5A5A5A_A5A5A5)) begin
      fail_now({"incomplete case files in ", case_dir});
    end

    $display("case %s: %0d slots, %0d program entries, %0d lines, %0d outputs, N %0d",
             name, case_slots, program_count, case_lines, expect_count, case_line_samples);

    // the first lines only, with the lanes running on past the next marker
    lines_used = case_lines;
    lanes_end_slot = case_slots;
    if (line_limit > 0 && line_limit < case_lines) begin
      lines_used = line_limit;
      expect_count = int'(line_field[6 * line_limit - 1]) + int'(line_field[6 * line_limit - 4]);
      lanes_end_slot = lanes_slot_of(line_limit * case_line_samples) + case_delay_slots + 2;
      if (lanes_end_slot > case_slots) lanes_end_slot = case_slots;
      $display("running %0d lines, %0d outputs, %0d slots", lines_used, expect_count, lanes_end_slot);
    end

    // A don't-care word carries no value bits
    dont_care_marked = 0;
    for (int i = 0; i < expect_count; i++) begin
      if (^expect_word[i] === 1'bx) fail_now($sformatf("expected word %0d of %s is not hexadecimal", i, case_dir));
      if (expect_word[i][96]) begin
        dont_care_marked = dont_care_marked + 1;
        if (expect_word[i][95:0] != '0) fail_now($sformatf("don't-care word %0d of %s has value bits", i, case_dir));
      end
    end
    if (dont_care_marked > dont_care_limit) begin
      fail_now($sformatf("%0d don't-care words in %s, the run allows %0d", dont_care_marked, case_dir, dont_care_limit));
    end
  endtask

  // RUN SETTINGS
  string test_name = "";
  real period_ns = 0.909;
  real ring_period_ns = 10.0;
  int slot_cycles = 20;              // cycles between the slots of one lane
  int ready_mode = 0;                // 0 high, 1 random holds; either with one long low window
  int ready_window_start = 0;
  int ready_window_cycles = 0;
  bit latency_check = 1'b0;
  bit interval_figure = 1'b0;
  int cycle_budget = 200000;
  int seed = 1;
  int error_count = 0;

  // CLOCKS
  longint unsigned cycle = 0;        // rising clk edges so far
  longint unsigned ring_cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  task automatic clock_loop();
    real high_ns;
    real low_ns;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  endtask

  task automatic ring_clock_loop();
    forever begin
      #(ring_period_ns / 2.0) ring_clk = 1'b1;
      #(ring_period_ns / 2.0) ring_clk = 1'b0;
    end
  endtask

  task automatic fail(input string message);
    $display("BENCH FAIL %s (cycle %0d, ring cycle %0d)", message, cycle, ring_cycle);
    error_count = error_count + 1;
    if (error_count >= 8) begin
      $display("BENCH FAIL stopping after %0d errors", error_count);
      $finish;
      #1;
    end
  endtask

  task automatic fail_now(input string message);
    $display("BENCH FAIL %s (cycle %0d, ring cycle %0d)", message, cycle, ring_cycle);
    $finish;
    #1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // WATCHDOG
  always @(negedge clk) begin
    if (cycle >= longint'(cycle_budget)) begin
      fail_now($sformatf("watchdog: run exceeded %0d cycles (outputs %0d of %0d)", cycle_budget, expect_next, expect_count));
    end
  end

  // RESET STATE
  // core_reset_seen and ring_reset_seen gate every check, because the gate
  // simulations start from random state and nothing is judged before reset.
  bit core_reset_seen = 1'b0;
  bit ring_reset_seen = 1'b0;
  // Edges before the first are taken as out of reset, so no check counts them as reset edges
  logic [2:0] core_reset_history = 3'b111;   // rst_n at the last three rising edges, newest in bit 0
  logic [3:0] ring_reset_history = 4'b1111;

  always @(posedge clk) begin
    core_reset_history <= {core_reset_history[1:0], rst_n};
    if (!rst_n) core_reset_seen <= 1'b1;
  end

  always @(posedge ring_clk) begin
    ring_reset_history <= {ring_reset_history[2:0], ring_rst_n};
    if (!ring_rst_n) ring_reset_seen <= 1'b1;
  end

  // No transfer is offered after the third rising edge with rst_n low
  always @(negedge clk) begin
    if (core_reset_seen && core_reset_history == 3'b000 && out_valid) begin
      fail("out_valid high while the core is in reset");
    end
  end

  // RING HOST
  // Bytes are driven at the falling edge of ring_clk, so the byte driven at one
  // falling edge comes back on ring_out at the next falling edge.
  int ring_role = ROLE_IDLE;
  bit ring_own = 1'b0;
  logic [1:0] ring_op = 2'd0;
  realtime ring_idle_time = -1.0;    // falling edge at which the last packet ended
  int ring_gap_bytes = 0;            // idle bytes between packets
  int ring_packets = 0;
  int ring_busy_count = 0;
  int ring_not_ready_count = 0;
  int ring_foreign_every = 61;       // a packet for another block now and then
  int requests_accepted = 0;
  bit ring_check_on = 1'b0;

  // Register shadow
  logic [7:0] shadow [0:255];
  logic [7:0] shadow_mask [0:255];
  bit shadow_known [0:255];
  logic [38:0] table_shadow [0:2047];
  bit table_known [0:2047];
  logic [38:0] table_staging = '0;
  bit table_staging_known = 1'b1;

  // Sampled at the rising edge, as the DUT registers it. ring_out shows the
  // byte forwarded from it until the next rising edge.
  logic [7:0] ring_sampled_byte = 8'h00;
  int ring_sampled_role = ROLE_IDLE;
  bit ring_sampled_own = 1'b0;
  logic [1:0] ring_sampled_op = 2'd0;

  always @(posedge ring_clk) begin
    ring_sampled_byte <= ring_in;
    ring_sampled_role <= ring_role;
    ring_sampled_own <= ring_own;
    ring_sampled_op <= ring_op;
  end

  // FORWARDING CHECK
  // ring_out is idle from the second rising edge with ring_rst_n low until
  // the third with it high, because the bytes sampled at the first two such
  // edges are not handled.
  always @(negedge ring_clk) begin
    logic [7:0] expected;
    int role;
    if (ring_reset_seen && ring_reset_history[2:1] != 2'b11) begin
      if (ring_out !== 8'h00) begin
        fail($sformatf("ring_out %02h while ring_rst_n is low or just released (rst_n at the last edges %02b)",
                       ring_out, ring_reset_history[1:0]));
      end
    end
    else if (ring_check_on && ring_reset_seen) begin
      role = ring_sampled_role;
      expected = ring_sampled_byte;
      case (role)
        ROLE_HEADER: begin
          if (ring_sampled_own) begin
            expected = {1'b1, ring_sampled_op, 5'd31};
          end
          else begin
            expected = {ring_sampled_byte[7:5], ring_sampled_byte[4:0] - 5'd1};
          end
        end
        ROLE_DATA: begin
          if (ring_sampled_own && ring_sampled_op == OP_FETCH) begin
            expected = ring_out;
          end
        end
        ROLE_STATUS: begin
          if (ring_sampled_own && ring_sampled_op != OP_NONE) begin
            expected = ring_out;
          end
        end
        default: begin
        end
      endcase
      if (ring_out !== expected) begin
        fail($sformatf("ring_out %02h, expected %02h forwarded from %02h (role %0d)", ring_out, expected, ring_sampled_byte, role));
      end
    end
  end

  task automatic ring_drive(input logic [7:0] value, input int role, input bit own, input logic [1:0] op);
    ring_in = value;
    ring_role = role;
    ring_own = own;
    ring_op = op;
  endtask

  // One packet, header first. Returns the forwarded byte 2 and status.
  task automatic ring_packet(input logic [1:0] op, input logic [4:0] hop, input logic [7:0] address,
                             input logic [7:0] data, input logic [7:0] status_in,
                             output logic [7:0] byte2, output logic [7:0] status);
    bit own;
    own = (hop == 5'd0);
    if ($realtime != ring_idle_time) @(negedge ring_clk);
    for (int i = 0; i <= 4; i++) begin
      if (i > 0) @(negedge ring_clk);
      if (i == 3) byte2 = ring_out;
      if (i == 4) status = ring_out;
      case (i)
        0: ring_drive({1'b1, op, hop}, ROLE_HEADER, own, op);
        1: ring_drive(address, ROLE_ADDRESS, own, op);
        2: ring_drive(data, ROLE_DATA, own, op);
        3: ring_drive(status_in, ROLE_STATUS, own, op);
        default: ring_drive(8'h00, ROLE_IDLE, 1'b0, 2'd0);
      endcase
    end
    ring_idle_time = $realtime;
    repeat (ring_gap_bytes) begin
      @(negedge ring_clk);
      ring_idle_time = $realtime;
    end
    ring_packets = ring_packets + 1;
    if (own && (op == OP_WRITE || op == OP_READ) && status == ST_ACCEPTED) requests_accepted = requests_accepted + 1;
  endtask

  // Accepted requests since the handshake was last reset, for the toggle's parity
  always @(rst_n or ring_rst_n) begin
    if (!rst_n || !ring_rst_n) requests_accepted = 0;
  end

  // RING SERVER
  // One process sends every packet; callers post a request and wait for it.
  localparam int CALL_PACKET = 0;
  localparam int CALL_WRITE = 1;
  localparam int CALL_READ = 2;
  localparam int CALL_EXPECT = 3;
  int call_kind = CALL_PACKET;
  logic [1:0] call_op = 2'd0;
  logic [4:0] call_hop = 5'd0;
  logic [7:0] call_address = 8'h00;
  logic [7:0] call_data = 8'h00;
  logic [7:0] call_byte2 = 8'h00;
  logic [7:0] call_status = 8'h00;
  logic [7:0] call_expected = 8'h00;
  string call_what = "";
  int calls_posted = 0;
  int calls_served = 0;

  task automatic ring_call(input int kind, input logic [1:0] op, input logic [4:0] hop,
                           input logic [7:0] address, input logic [7:0] data);
    wait (calls_served == calls_posted);
    call_kind = kind;
    call_op = op;
    call_hop = hop;
    call_address = address;
    call_data = data;
    calls_posted = calls_posted + 1;
    wait (calls_served == calls_posted);
  endtask

  initial begin : ring_server
    logic [7:0] byte2;
    logic [7:0] status;
    logic [7:0] first;
    int tries;
    forever begin
      wait (calls_posted != calls_served);

      // now and then a packet for another block and a no-operation packet
      if (call_kind != CALL_PACKET && ring_foreign_every > 0 && (ring_packets % ring_foreign_every) == 0) begin
        ring_packet(2'($urandom_range(0, 3)), 5'($urandom_range(1, 31)), 8'($urandom), 8'($urandom), 8'($urandom), byte2, status);
        ring_packet(OP_NONE, 5'd0, 8'($urandom), 8'($urandom), 8'h5A, byte2, status);
        if (status != 8'h5A) fail($sformatf("no-operation packet status changed to %02h", status));
      end

      if (call_kind == CALL_PACKET) begin
        ring_packet(call_op, call_hop, call_address, call_data, 8'h00, byte2, status);
      end
      else begin
        // request, repeated while busy
        tries = 0;
        forever begin
          first = (call_kind == CALL_WRITE) ? call_data : 8'($urandom);
          ring_packet((call_kind == CALL_WRITE) ? OP_WRITE : OP_READ, 5'd0, call_address, first, 8'h00, byte2, status);
          if (byte2 !== first) fail($sformatf("request byte 2 changed from %02h to %02h", first, byte2));
          if (status == ST_ACCEPTED) break;
          if (status != ST_BUSY) fail($sformatf("request to %02h answered with status %02h", call_address, status));
          ring_busy_count = ring_busy_count + 1;
          tries = tries + 1;
          if (tries > RETRY_LIMIT) fail_now($sformatf("request to %02h busy %0d times", call_address, tries));
        end

        // fetch until ready, and now and then once more: the data stay until the next request
        if (call_kind != CALL_WRITE) begin
          tries = 0;
          forever begin
            ring_packet(OP_FETCH, 5'd0, call_address, 8'($urandom), 8'h00, byte2, status);
            if (status == ST_ACCEPTED) break;
            if (status != ST_NOT_READY) fail($sformatf("fetch of %02h answered with status %02h", call_address, status));
            if (byte2 !== 8'h00) fail($sformatf("fetch not ready with byte 2 = %02h", byte2));
            ring_not_ready_count = ring_not_ready_count + 1;
            tries = tries + 1;
            if (tries > RETRY_LIMIT) fail_now($sformatf("read of %02h not ready after %0d fetches", call_address, tries));
          end
          if ((ring_packets % 7) == 0) begin
            first = byte2;
            ring_packet(OP_FETCH, 5'd0, call_address, 8'h00, 8'h00, byte2, status);
            if (status != ST_ACCEPTED || byte2 !== first) begin
              fail($sformatf("second fetch of %02h gave %02h status %02h, first %02h", call_address, byte2, status, first));
            end
          end
        end
      end
      if (call_kind == CALL_WRITE) begin
        shadow_write(call_address, call_data);
      end
      else if (call_kind != CALL_PACKET) begin
        shadow_read(call_address);
        if (call_kind == CALL_EXPECT && byte2 !== call_expected) begin
          fail($sformatf("%s: register %02h reads %02h, expected %02h", call_what, call_address, byte2, call_expected));
        end
      end
      call_byte2 = byte2;
      call_status = status;
      calls_served = calls_served + 1;
    end
  end

  // One packet as it is, no retry
  task automatic ring_single(input logic [1:0] op, input logic [7:0] address, input logic [7:0] data,
                             output logic [7:0] byte2, output logic [7:0] status);
    ring_call(CALL_PACKET, op, 5'd0, address, data);
    byte2 = call_byte2;
    status = call_status;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [7:0] value);
    ring_call(CALL_WRITE, OP_WRITE, 5'd0, address, value);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [7:0] value);
    ring_call(CALL_READ, OP_READ, 5'd0, address, 8'h00);
    value = call_byte2;
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [7:0] expected, input string what);
    wait (calls_served == calls_posted);
    call_expected = expected;
    call_what = what;
    ring_call(CALL_EXPECT, OP_READ, 5'd0, address, 8'h00);
  endtask

  // SHADOW
  function automatic logic [7:0] gain_address(input int record, input int segment);
    return ((record == 0) ? REG_GAIN : REG_GAIN_RECORD1) + 8'(6 * segment);
  endfunction

  task automatic shadow_init();
    for (int a = 0; a < 256; a++) begin
      shadow[a] = 8'h00;
      shadow_mask[a] = 8'h00;
      shadow_known[a] = 1'b0;
    end
    shadow_mask[REG_LINE_SAMPLES] = 8'hFC;          // N is a multiple of 4
    shadow_mask[REG_LINE_SAMPLES + 1] = 8'hFF;
    for (int r = 0; r < 2; r++) begin
      shadow_mask[8'h14 + 6 * r] = 8'hFF;
      shadow_mask[8'h15 + 6 * r] = 8'h0F;
      shadow_mask[8'h16 + 6 * r] = 8'hFF;
      shadow_mask[8'h17 + 6 * r] = 8'h0F;
      shadow_mask[8'h18 + 6 * r] = 8'hFF;
      shadow_mask[8'h19 + 6 * r] = 8'h01;
    end
    shadow_mask[8'h20] = 8'hFF;
    shadow_mask[8'h21] = 8'h07;
    for (int a = 16'h22; a <= 16'h25; a++) shadow_mask[a] = 8'hFF;
    shadow_mask[8'h26] = 8'h7F;
    shadow_mask[8'h28] = 8'h1F;
    for (int a = 16'h29; a <= 16'h2D; a++) shadow_mask[a] = 8'hFF;
    shadow_mask[8'h2E] = 8'h3F;
    for (int r = 0; r < 2; r++) begin
      for (int k = 0; k < 8; k++) begin
        shadow_mask[gain_address(r, k)] = 8'hFF;
        shadow_mask[gain_address(r, k) + 1] = 8'h0F;
        for (int b = 2; b < 6; b++) shadow_mask[gain_address(r, k) + b] = 8'hFF;
      end
    end
    for (int a = 0; a < 256; a++) begin
      shadow_known[a] = (shadow_mask[a] != 8'h00);
    end
    table_staging = '0;
    table_staging_known = 1'b1;
  endtask

  task automatic shadow_table_init();
    for (int a = 0; a < 2048; a++) begin
      table_known[a] = 1'b0;
    end
  endtask

  function automatic int shadow_table_address();
    return {shadow[8'h21][2:0], shadow[8'h20]};
  endfunction

  task automatic shadow_set_table_address(input int address);
    shadow[8'h20] = 8'(address);
    shadow[8'h21] = 8'((address >> 8) & 7);
  endtask

  task automatic shadow_write(input logic [7:0] address, input logic [7:0] value);
    int table_address;
    if (address == REG_TABLE_DATA4) begin
      shadow[address] = value & shadow_mask[address];
      table_staging[38:32] = value[6:0];
      table_address = shadow_table_address();
      table_shadow[table_address] = table_staging;
      table_known[table_address] = table_staging_known;
      shadow_set_table_address((table_address + 1) % 2048);
    end
    else if (address >= REG_TABLE_DATA0 && address < REG_TABLE_DATA4) begin
      shadow[address] = value;
      table_staging[8 * (address - REG_TABLE_DATA0) +: 8] = value;
    end
    else if (address == REG_COEF_DATA5) begin
      shadow[address] = value & shadow_mask[address];
      shadow[REG_COEF_ADDR] = (shadow[REG_COEF_ADDR] + 8'd1) & 8'h1F;
    end
    else if (address == REG_LINE_GO) begin
      line_go_written(int'(value[0]));
    end
    else if (shadow_mask[address] != 8'h00) begin
      shadow[address] = value & shadow_mask[address];
    end
  endtask

  task automatic shadow_read(input logic [7:0] address);
    int table_address;
    if (address == REG_TABLE_DATA0) begin
      table_address = shadow_table_address();
      table_staging = table_shadow[table_address];
      table_staging_known = table_known[table_address];
      for (int b = 0; b < 5; b++) begin
        shadow[REG_TABLE_DATA0 + b] = 8'(table_staging >> (8 * b));
        shadow_known[REG_TABLE_DATA0 + b] = table_staging_known;
      end
    end
    else if (address == REG_TABLE_DATA4) begin
      shadow_set_table_address((shadow_table_address() + 1) % 2048);
    end
  endtask

  // Table word through the staging registers; unchanged staging bytes are skipped
  task automatic table_write_word(input int address, input logic [38:0] word);
    if (shadow_table_address() != address) begin
      reg_write(REG_TABLE_ADDR, 8'(address));
      reg_write(REG_TABLE_ADDR + 1, 8'(address >> 8));
    end
    for (int b = 0; b < 4; b++) begin
      if (!table_staging_known || table_staging[8 * b +: 8] != word[8 * b +: 8]) begin
        reg_write(REG_TABLE_DATA0 + 8'(b), word[8 * b +: 8]);
      end
    end
    table_staging_known = 1'b1;
    reg_write(REG_TABLE_DATA4, {1'b0, word[38:32]});
  endtask

  task automatic table_read_word(input int address, output logic [38:0] word);
    logic [7:0] value;
    if (shadow_table_address() != address) begin
      reg_write(REG_TABLE_ADDR, 8'(address));
      reg_write(REG_TABLE_ADDR + 1, 8'(address >> 8));
    end
    for (int b = 0; b < 5; b++) begin
      reg_read(REG_TABLE_DATA0 + 8'(b), value);
      word[8 * b +: 8] = value;
      if (b == 4) word[38:32] = value[6:0];
    end
  endtask

  task automatic table_check_word(input int address, input string what);
    logic [38:0] word;
    logic [38:0] expected;
    expected = table_shadow[address];
    table_read_word(address, word);
    if (word !== expected) begin
      fail($sformatf("%s: table word %0d reads %010h, expected %010h", what, address, word, expected));
    end
  endtask

  // Every readable register against the shadow; the table data ports are left
  // out because reading them moves the staging word or TABLE_ADDR.
  task automatic check_register_file(input string what, input int stride);
    reg_expect(REG_ID, ID_VALUE, what);
    reg_expect(REG_LINE_GO, 8'h00, what);
    for (int a = 8'h10; a < REG_MAPPED_END; a += stride) begin
      if (a == 8'h12 || a == 8'h22 || a == 8'h26) continue;
      if (shadow_mask[a] != 8'h00) begin
        if (shadow_known[a]) reg_expect(8'(a), shadow[a], what);
      end
      else if (a == 8'h13 || a == 8'h27 || a == 8'h2F || a == 8'h30 || a == 8'h3F) begin
        reg_expect(8'(a), 8'h00, $sformatf("%s (unmapped)", what));
      end
    end
    reg_expect(8'h09, 8'h00, $sformatf("%s (unmapped)", what));
    reg_expect(REG_MAPPED_END, 8'h00, $sformatf("%s (unmapped)", what));
    reg_expect(8'hFF, 8'h00, $sformatf("%s (unmapped)", what));
  endtask

  task automatic ring_power_up_checks();
    reg_expect(REG_ID, ID_VALUE, "ID after reset");
    reg_expect(REG_STATUS, 8'h00, "STATUS after reset");
    reg_expect(REG_STATE, 8'h00, "STATE after reset");
    reg_expect(REG_LINE_COUNT, 8'h00, "LINE_COUNT after reset");
    for (int a = 4; a <= 8; a++) begin
      reg_expect(8'(a), 8'h00, "error counter after reset");
    end
  endtask

  // LANE DRIVER
  // Words are driven at the falling edge; the rising edge after it is the
  // delivery edge used for latency. Lane l sends its slot k at
  // t0 + lane_offset[l] + slot_time[k]. While a lane's valid bit is low its
  // data are random, except in workload, whose activity gives the power figure.
  bit lanes_enabled = 1'b0;
  bit idle_data_on = 1'b0;
  logic [63:0] idle_state = 64'h9E37_79B9_7F4A_7C15;   // own generator, so $urandom draws stay as they were
  longint slot_time [0:MAX_SLOTS];
  int lane_slot_next [0:LANES-1];
  longint lane_due [0:LANES-1];
  int lane_offset [0:LANES-1];       // lane delay in cycles
  int lane_first_slot [0:LANES-1];
  longint lane_last_edge [0:LANES-1];
  longint lanes_next_due = 0;

  bit inject_pending = 1'b0;
  longint inject_edge = 0;
  logic [63:0] inject_valid = '0;
  logic [639:0] inject_data = '0;
  bit inject_track = 1'b0;

  // Sample positions as the specification counts them, per lane. A lane
  // watches its words from reset and follows its line starts. Once every lane
  // is settled it starts on its next marker, or at the sample N after its
  // latest line start, and every later marker realigns it.
  localparam int SETTLE_WORDS = 32;
  bit track_seen [0:LANES-1];
  int track_since [0:LANES-1];
  bit track_started [0:LANES-1];
  int track_position [0:LANES-1];         // position of the lane's next sample, before the start from its latest line start
  int track_expected [0:LANES-1];         // next expected line start
  int track_delivered [0:LANES-1];        // highest position delivered, plus one
  bit lanes_armed = 1'b0;
  int trigger_edge [0:MAX_POSITIONS-1];

  task automatic track_reset();
    for (int l = 0; l < LANES; l++) begin
      track_seen[l] = 1'b0;
      track_since[l] = 0;
      track_started[l] = 1'b0;
      track_position[l] = 0;
      track_expected[l] = 0;
      track_delivered[l] = 0;
    end
    lanes_armed = 1'b0;
    for (int p = 0; p < MAX_POSITIONS; p++) begin
      trigger_edge[p] = 0;
    end
  endtask

  function automatic int line_samples_now();
    return int'({shadow[REG_LINE_SAMPLES + 1], shadow[REG_LINE_SAMPLES]});
  endfunction

  task automatic track_word(input int lane, input logic [9:0] word, input longint at_edge);
    int position;
    int samples;
    int distance;
    bit marker;
    bit gives_sample;
    marker = (word[9:6] == 4'b1110);
    gives_sample = !word[9] || word[9:7] == 3'b110 || word[9:6] == 4'b1111;
    samples = line_samples_now();

    // before the start
    if (!track_started[lane]) begin
      if (marker) begin
        track_seen[lane] = 1'b1;
        track_since[lane] = 0;
        track_position[lane] = 0;
        track_started[lane] = lanes_armed;
        track_expected[lane] = samples;
        return;
      end
      if (!gives_sample) return;
      if (samples < 64 || track_position[lane] != samples) begin
        track_position[lane] = track_position[lane] + 1;
        if (track_since[lane] < SETTLE_WORDS) track_since[lane] = track_since[lane] + 1;
        return;
      end

      // a missing marker opens the line at this sample, which starts an armed lane
      track_since[lane] = 0;
      track_position[lane] = 0;
      track_expected[lane] = 0;
      if (!lanes_armed) begin
        track_position[lane] = 1;
        return;
      end
      track_started[lane] = 1'b1;
    end

    // realignment
    position = track_position[lane];
    if (marker) begin
      distance = (track_expected[lane] - position) & 16'hFFFF;
      if (distance == 0) begin
        track_expected[lane] = track_expected[lane] + samples;
      end
      else if (distance <= samples / 2) begin
        track_position[lane] = track_expected[lane];
        track_expected[lane] = track_expected[lane] + samples;
      end
      else begin
        track_position[lane] = track_expected[lane] - samples;
      end
      return;
    end
    if (!gives_sample) return;
    if (position == track_expected[lane]) track_expected[lane] = track_expected[lane] + samples;
    if (position < MAX_POSITIONS && int'(at_edge) > trigger_edge[position]) begin
      trigger_edge[position] = int'(at_edge);
    end
    if (position + 1 > track_delivered[lane]) track_delivered[lane] = position + 1;
    track_position[lane] = position + 1;
  endtask

  // The arm is judged after every word of an edge
  task automatic track_arm(input longint at_edge);
    if (lanes_armed || line_samples_now() == 0) return;
    for (int l = 0; l < LANES; l++) begin
      if (!track_seen[l] || track_since[l] < SETTLE_WORDS) return;
    end
    lanes_armed = 1'b1;
  endtask

  function automatic int lanes_min_position();
    int lowest;
    lowest = track_delivered[0];
    for (int l = 0; l < LANES; l++) begin
      if (!track_started[l]) return 0;
      if (track_delivered[l] < lowest) lowest = track_delivered[l];
    end
    return lowest;
  endfunction

  always @(negedge clk) begin
    logic [63:0] valid_next;
    logic [639:0] data_next;
    logic [10:0] entry;
    longint wake;
    valid_next = '0;
    data_next = lane_data;
    if (idle_data_on) begin
      for (int i = 0; i < 10; i++) begin
        idle_state = idle_state ^ (idle_state << 13);
        idle_state = idle_state ^ (idle_state >> 7);
        idle_state = idle_state ^ (idle_state << 17);
        data_next[64 * i +: 64] = idle_state;
      end
    end
    if (inject_pending && longint'(cycle) + 1 == inject_edge) begin
      valid_next = inject_valid;
      data_next = inject_data;
      inject_pending = 1'b0;
      if (inject_track) begin
        for (int l = 0; l < LANES; l++) begin
          if (inject_valid[l]) track_word(l, inject_data[10 * l +: 10], longint'(cycle) + 1);
        end
        track_arm(longint'(cycle) + 1);
      end
    end
    else if (lanes_enabled && longint'(cycle) + 1 >= lanes_next_due) begin
      // empty slots of no length pass within one cycle
      lanes_next_due = longint'(cycle) + 1000000;
      for (int l = 0; l < LANES; l++) begin
        if (lane_slot_next[l] == lane_high_slot[l] && !lane_high_sent[l] && !lanes_held
            && longint'(cycle) + 1 >= lane_due[l] - FULL_RATE_CYCLES) begin
          valid_next[l] = 1'b1;
          data_next[10 * l +: 10] = lane_high_word[l];
          track_word(l, lane_high_word[l], longint'(cycle) + 1);
          lane_high_sent[l] = 1'b1;
          lane_last_edge[l] = longint'(cycle) + 1;
        end
        while (lane_slot_next[l] < lanes_end_slot && longint'(cycle) + 1 >= lane_due[l] && !valid_next[l]
               && !(lanes_held && lane_slot_next[l] >= lanes_hold_slot)) begin
          entry = lane_slot(lane_slot_next[l], l);
          lane_slot_next[l] = lane_slot_next[l] + 1;
          lane_due[l] = lane_due[l] + slot_time[lane_slot_next[l]] - slot_time[lane_slot_next[l] - 1];
          if (entry[10]) begin
            valid_next[l] = 1'b1;
            data_next[10 * l +: 10] = entry[9:0];
            track_word(l, entry[9:0], longint'(cycle) + 1);
            if (longint'(cycle) + 1 - lane_last_edge[l] < 20) begin
              fail_now($sformatf("bench error: lane %0d driven twice within 20 cycles", l));
            end
            lane_last_edge[l] = longint'(cycle) + 1;
            break;
          end
        end
        if (lane_slot_next[l] < lanes_end_slot && !(lanes_held && lane_slot_next[l] >= lanes_hold_slot)) begin
          wake = lane_due[l];
          if (lane_slot_next[l] == lane_high_slot[l] && !lane_high_sent[l]) wake = lane_due[l] - FULL_RATE_CYCLES;
          if (wake < lanes_next_due) lanes_next_due = wake;
        end
      end
      track_arm(longint'(cycle) + 1);
    end
    lane_valid = valid_next;
    lane_data = data_next;
  end

  // Slot k lasts slot_cycles, or slow_cycles for the 100 slots before the
  // first pause (50 or more empty slots) and lead_cycles before those. Runs of
  // empty slots are cut to pause_cycles, three times the latency bound.
  task automatic lanes_set_times(input int slow_cycles, input int lead_cycles, input int pause_cycles);
    int empty_run;
    int pause_start;
    longint empty_time;
    bit empty [0:MAX_SLOTS-1];
    pause_start = -1;
    empty_run = 0;
    for (int k = 0; k < case_slots; k++) begin
      empty[k] = 1'b1;
      for (int l = 0; l < LANES && empty[k]; l++) begin
        if (lane_slot(k, l) != 11'h000) empty[k] = 1'b0;
      end
      empty_run = empty[k] ? empty_run + 1 : 0;
      if (empty_run == 50 && pause_start < 0) pause_start = k - 49;
    end
    empty_time = 0;
    slot_time[0] = 0;
    for (int k = 0; k < case_slots; k++) begin
      slot_time[k + 1] = slot_time[k] + longint'(slot_cycles);
      if (slow_cycles > 0 && k < pause_start && k >= pause_start - 100) begin
        slot_time[k + 1] = slot_time[k] + longint'(slow_cycles);
      end
      if (slow_cycles > 0 && lead_cycles > 0 && k < pause_start - 100) begin
        slot_time[k + 1] = slot_time[k] + longint'(lead_cycles);
      end
      if (empty[k]) begin
        if (empty_time >= longint'(pause_cycles)) slot_time[k + 1] = slot_time[k];
        empty_time = empty_time + slot_time[k + 1] - slot_time[k];
      end
      else begin
        empty_time = 0;
      end
    end
    if (slow_cycles > 0 && pause_start < 0) fail_now("the case has no pause for the slow lanes");
  endtask

  // Lane delays within the case's tolerance; the leading and lagging lanes take its ends
  task automatic lanes_set_offsets(input int delay_cycles, input int leading_lane, input int lagging_lane);
    for (int l = 0; l < LANES; l++) begin
      lane_offset[l] = $urandom_range(0, delay_cycles);
    end
    lane_offset[leading_lane] = 0;
    lane_offset[lagging_lane] = delay_cycles;
  endtask

  task automatic lanes_start();
    if (lanes_held) begin
      lanes_release();
      return;
    end
    for (int l = 0; l < LANES; l++) begin
      lane_last_edge[l] = -1000;
      lane_high_sent[l] = 1'b0;
      lane_slot_next[l] = lane_first_slot[l];
      lane_due[l] = longint'(cycle) + 2 + longint'(lane_offset[l]) + slot_time[lane_first_slot[l]];
    end
    lanes_next_due = 0;
    lanes_enabled = 1'b1;
    $display("lanes start at cycle %0d after %0d ring packets", cycle, ring_packets);
  endtask

  // EARLY LANES
  // Words before the start markers only let the lanes settle and arm, so they
  // are sent while the table is written, and the lanes then wait in front of
  // the earliest start marker until the program starts them. The wait is a
  // pause of every lane, which the case allows.
  bit lanes_held = 1'b0;
  int lanes_hold_slot = 0;

  task automatic lanes_start_early();
    lanes_hold_slot = int'(case_starts[0]);
    for (int l = 0; l < LANES; l++) begin
      if (int'(case_starts[l]) < lanes_hold_slot) lanes_hold_slot = int'(case_starts[l]);
    end
    lanes_start();
    lanes_held = 1'b1;
  endtask

  task automatic lanes_release();
    wait (lanes_parked());
    for (int l = 0; l < LANES; l++) begin
      lane_due[l] = longint'(cycle) + 2 + longint'(lane_offset[l]);
    end
    lanes_held = 1'b0;
    lanes_next_due = 0;
    $display("lanes leave the start markers' wait at cycle %0d after %0d ring packets", cycle, ring_packets);
    $display("FIGURE traffic_start_ns %0.1f", $realtime);
  endtask

  function automatic bit lanes_parked();
    for (int l = 0; l < LANES; l++) begin
      if (lane_slot_next[l] < lanes_hold_slot) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic lanes_stop();
    lanes_enabled = 1'b0;
  endtask

  function automatic bit lanes_done();
    if (!lanes_enabled) return 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_slot_next[l] < lanes_end_slot) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Words on chosen lanes, delivered at the given rising edge
  task automatic lanes_inject(input longint at_edge, input logic [63:0] valid, input logic [639:0] data, input bit track);
    wait (!inject_pending);
    inject_edge = at_edge;
    inject_valid = valid;
    inject_data = data;
    inject_track = track;
    inject_pending = 1'b1;
  endtask

  // LINES
  // Lines bind to LINE_GO writes in order since the last core reset.
  int line_count = 0;
  int line_record [0:MAX_LINES-1];
  int line_m0 [0:MAX_LINES-1];
  int line_outputs [0:MAX_LINES-1];
  int line_lag [0:MAX_LINES-1];
  int line_base [0:MAX_LINES-1];
  int line_start [0:MAX_LINES-1];    // S_k as a running position, without the 16-bit wrap
  bit line_timed [0:MAX_LINES-1];    // latency checked for this line
  int minimum_start_samples = 56;

  task automatic lines_reset();
    line_count = 0;
  endtask

  // The line as the bench programmed it must match the case's line list
  task automatic line_go_written(input int record);
    logic [7:0] base;
    int samples;
    int k;
    k = line_count;
    if (case_dir == "") begin
      line_count = k + 1;
      return;
    end
    if (k >= case_lines) begin
      fail_now("more LINE_GO writes than lines in the case");
    end
    base = (record == 0) ? REG_REC0 : REG_REC1;
    samples = {shadow[REG_LINE_SAMPLES + 1], shadow[REG_LINE_SAMPLES]};
    line_record[k] = record;
    line_m0[k] = {shadow[base + 1][3:0], shadow[base]};
    line_outputs[k] = {shadow[base + 3][3:0], shadow[base + 2]};
    line_lag[k] = {shadow[base + 5][0], shadow[base + 4]};
    line_start[k] = k * samples;
    line_base[k] = (k == 0) ? 0 : line_base[k - 1] + line_outputs[k - 1];
    line_timed[k] = latency_check && (2 * line_m0[k] + line_lag[k] >= minimum_start_samples);
    if (line_field[6 * k] != 16'(record) || line_field[6 * k + 1] != 16'(line_m0[k])
        || line_field[6 * k + 2] != 16'(line_outputs[k]) || line_field[6 * k + 3] != 16'(line_lag[k])
        || line_field[6 * k + 4] != 16'(line_start[k]) || line_field[6 * k + 5] != 16'(line_base[k])) begin
      fail_now($sformatf("line %0d as programmed (record %0d, m0 %0d, count %0d, lag %0d) differs from the case's line list",
                         k, record, line_m0[k], line_outputs[k], line_lag[k]));
    end
    line_count = k + 1;
  endtask

  // OUTPUT MONITOR
  logic [96:0] expect_word [0:MAX_OUTPUTS-1];   // bit 96 marks a don't-care word
  int expect_count = 0;
  int dont_care_marked = 0;
  int dont_care_skipped = 0;
  int dont_care_limit = 0;
  int expect_next = 0;
  bit monitor_on = 1'b0;
  bit hold_pending = 1'b0;
  logic [95:0] hold_data = '0;
  int monitor_line = 0;
  longint last_transfer_edge = 0;
  int last_transfer_line = -1;
  longint transfer_count = 0;
  longint interval_sum = 0;
  longint interval_pairs = 0;
  longint trigger_interval_sum = 0;
  int last_trigger_edge = 0;
  int latency_max = -1;
  int latency_checked = 0;
  int spacing_checked = 0;
  int ready_low_run = 0;

  // OUTPUT TIMING
  // A word offered while out_valid was low found the output buffer empty, so
  // its offer is timed like a transfer with out_ready high, in every run
  // (specification, Verification). The zero-word writes after an overflow can
  // empty the prefetch while the macro still holds words, so that phase is left out.
  bit valid_before = 1'b0;
  bit offer_timed = 1'b0;
  longint offer_edge = 0;
  int timed_index = -1;
  int timed_line = -1;
  longint timed_edge = 0;

  // After an overflow the 256 held words come out, then one zero word for each dropped one
  localparam int RUN_NONE = 0;
  localparam int RUN_OPEN = 1;
  localparam int RUN_CLOSED = 2;
  bit overflow_armed = 1'b0;
  int overflow_hold_end = -1;
  int zero_run_state = RUN_NONE;
  int zero_words = 0;
  int line_received [0:MAX_LINES-1];

  task automatic monitor_reset();
    for (int k = 0; k < MAX_LINES; k++) line_received[k] = 0;
    dont_care_skipped = 0;
    expect_next = 0;
    monitor_line = 0;
    last_transfer_line = -1;
    hold_pending = 1'b0;
    offer_timed = 1'b0;
    timed_index = -1;
    timed_line = -1;
  endtask

  function automatic bit ready_pattern(input longint at_edge);
    if (ready_window_cycles > 0 && at_edge >= longint'(ready_window_start)
        && at_edge < longint'(ready_window_start) + longint'(ready_window_cycles)) begin
      return 1'b0;
    end
    case (ready_mode)
      1: begin
        if (ready_low_run > 0) begin
          ready_low_run = ready_low_run - 1;
          return 1'b0;
        end
        if ($urandom_range(0, 15) == 0) begin
          ready_low_run = $urandom_range(0, 12);
          return 1'b0;
        end
        return 1'b1;
      end
      default: return 1'b1;
    endcase
  endfunction

  always @(negedge clk) begin
    bit ready;
    ready = ready_pattern(longint'(cycle) + 1);
    out_ready = ready;
    if (monitor_on) begin
      if (hold_pending && (!out_valid || out_data !== hold_data)) begin
        fail($sformatf("output changed while held: valid %0b data %024h, held %024h", out_valid, out_data, hold_data));
      end
      if (out_valid && !hold_pending) begin
        offer_edge = longint'(cycle) + 1;
        offer_timed = !valid_before && !overflow_armed && zero_run_state != RUN_OPEN;
      end
      if (out_valid && ready) begin
        output_transfer(out_data, longint'(cycle) + 1);
      end
      hold_pending = out_valid && !ready;
      hold_data = out_data;
    end
    else begin
      hold_pending = 1'b0;
    end
    valid_before = out_valid;
  end

  task automatic output_transfer(input logic [95:0] word, input longint at_edge);
    int index;
    int m;
    int position;
    int latency;
    bit zero_owed;
    string note;
    if (expect_next >= expect_count) begin
      fail($sformatf("extra output word %024h after %0d expected words", word, expect_count));
      return;
    end
    index = expect_next;

    // zero words stand where words were dropped, in one run right after the held words
    zero_owed = 1'b0;
    if (overflow_armed && index == overflow_hold_end) begin
      overflow_armed = 1'b0;
      if (word == '0 && expect_word[index] != 97'd0) zero_run_state = RUN_OPEN;
    end
    if (zero_run_state == RUN_OPEN) begin
      if (word == '0) begin
        zero_owed = 1'b1;
        zero_words = zero_words + 1;
      end
      else begin
        zero_run_state = RUN_CLOSED;
        $display("overflow: %0d held words, then %0d zero words from output %0d", FIFO_WORDS, zero_words, overflow_hold_end);
      end
    end

    if (expect_word[index][96]) begin
      dont_care_skipped = dont_care_skipped + 1;
    end
    else if (!zero_owed && word !== expect_word[index][95:0]) begin
      note = (word == '0) ? ", a zero word outside the overflow run" : "";
      fail($sformatf("output word %0d is %024h, expected %024h%s", index, word, expect_word[index][95:0], note));
    end

    // line and output index
    while (monitor_line < line_count && index >= line_base[monitor_line] + line_outputs[monitor_line]) begin
      monitor_line = monitor_line + 1;
    end
    if (monitor_line >= line_count) begin
      fail($sformatf("output word %0d belongs to no queued line", index));
    end
    else begin
      line_received[monitor_line] = line_received[monitor_line] + 1;
      m = line_m0[monitor_line] + index - line_base[monitor_line];
      position = line_start[monitor_line] + 2 * m + line_lag[monitor_line];
      if (position >= MAX_POSITIONS) begin
        fail_now("trigger position beyond the bench's table");
      end
      if (!zero_owed && lanes_min_position() <= position) begin
        fail($sformatf("output %0d (line %0d, m %0d) left before every lane delivered sample %0d", index, monitor_line, m, position));
      end
      else begin
        latency = int'(offer_edge) - trigger_edge[position];
        if (line_timed[monitor_line] && !zero_owed && offer_timed) begin
          latency_checked = latency_checked + 1;
          if (latency > latency_max) latency_max = latency;
          if (latency > LATENCY_LIMIT) begin
            fail($sformatf("output %0d (line %0d, m %0d) latency %0d cycles", index, monitor_line, m, latency));
          end
        end
      end

      if (!zero_owed && offer_timed) begin
        if (timed_index == index - 1 && timed_line == monitor_line) begin
          spacing_checked = spacing_checked + 1;
          if (offer_edge - timed_edge < FRAME_SPACING) begin
            fail($sformatf("output %0d (line %0d, m %0d) offered %0d cycles after the previous frame's word, frames of a line are at least %0d cycles apart",
                           index, monitor_line, m, offer_edge - timed_edge, FRAME_SPACING));
          end
        end
        timed_index = index;
        timed_line = monitor_line;
        timed_edge = offer_edge;
      end
      if (last_transfer_line == monitor_line) begin
        interval_sum = interval_sum + (at_edge - last_transfer_edge);
        trigger_interval_sum = trigger_interval_sum + longint'(trigger_edge[position] - last_trigger_edge);
        interval_pairs = interval_pairs + 1;
      end
      last_trigger_edge = trigger_edge[position];
      last_transfer_line = monitor_line;
    end
    last_transfer_edge = at_edge;
    transfer_count = transfer_count + 1;
    expect_next = expect_next + 1;
  endtask

  // Running position of the sample that triggers output n, or -1 before its line is queued
  function automatic int output_trigger_position(input int n);
    for (int k = 0; k < line_count; k++) begin
      if (n >= line_base[k] && n < line_base[k] + line_outputs[k]) begin
        return line_start[k] + 2 * (line_m0[k] + n - line_base[k]) + line_lag[k];
      end
    end
    return -1;
  endfunction

  // Arms the overflow check at the edge where out_ready rises again
  task automatic overflow_arm();
    overflow_hold_end = expect_next + FIFO_WORDS;
    overflow_armed = 1'b1;
  endtask

  task automatic wait_outputs(input int idle_limit);
    longint last_count;
    longint last_change;
    last_count = transfer_count;
    last_change = cycle;
    while (expect_next < expect_count) begin
      @(negedge clk);
      if (transfer_count != last_count) begin
        last_count = transfer_count;
        last_change = cycle;
      end
      else if (lanes_done() && cycle - last_change > longint'(idle_limit)) begin
        fail_now($sformatf("missing output words: %0d of %0d received", expect_next, expect_count));
      end
    end
  endtask

  task automatic report_figures();
    real interval;
    real trigger_interval;
    $display("output timing: %0d words timed for latency, %0d pairs for frame spacing", latency_checked, spacing_checked);
    if (latency_checked > 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    else if (test_name != "realign") begin
      fail("no output was timed for latency");
    end
    if (interval_figure) begin
      if (interval_pairs == 0) begin
        fail("no output interval measured");
      end
      else begin
        interval = real'(interval_sum) / real'(interval_pairs);
        trigger_interval = real'(trigger_interval_sum) / real'(interval_pairs);
        $display("trigger samples of consecutive outputs arrived %0.3f cycles apart on average", trigger_interval);
        $display("FIGURE output_interval_cycles %0.3f", interval);
        if (interval > INTERVAL_LIMIT) begin
          fail($sformatf("mean output interval %0.3f cycles%s", interval,
                         (trigger_interval > INTERVAL_LIMIT) ? ", and the lanes were slower than the full rate" : ""));
        end
      end
    end
  endtask

  // EXACT FRAME SPACING
  // Once two consecutive outputs of a line have trigger samples that arrived
  // FRAME_SPACING cycles apart, their words must also leave exactly that far
  // apart, whatever the lane skew. The block wakes after every transfer that
  // the output monitor has taken in, so it reads the monitor's own bookkeeping.
  bit spacing_exact_on = 1'b0;
  int spacing_index = -1;            // output of the previous transfer
  int spacing_line = -1;
  longint spacing_edge = 0;
  int spacing_trigger = 0;
  int spacing_pairs = 0;             // pairs checked in the current line
  longint spacing_sum = 0;
  longint spacing_largest = 0;

  always @(transfer_count) begin
    int index;
    int line;
    longint interval;
    if (spacing_exact_on) begin
      index = expect_next - 1;
      line = monitor_line;
      if (index == spacing_index + 1 && line == spacing_line && last_trigger_edge - spacing_trigger == FRAME_SPACING) begin
        interval = last_transfer_edge - spacing_edge;
        spacing_pairs = spacing_pairs + 1;
        spacing_sum = spacing_sum + interval;
        if (interval > spacing_largest) spacing_largest = interval;
        if (interval != FRAME_SPACING) begin
          fail($sformatf("output %0d (line %0d, m %0d) left %0d cycles after the previous word, with trigger samples %0d cycles apart",
                         index, line, line_m0[line] + index - line_base[line], interval, FRAME_SPACING));
        end
      end

      // line summary
      if (line < line_count && index == line_base[line] + line_outputs[line] - 1) begin
        if (spacing_pairs == 0) begin
          fail($sformatf("line %0d had no pair of outputs with trigger samples %0d cycles apart", line, FRAME_SPACING));
        end
        else begin
          $display("line %0d: %0d intervals at the full rate, largest %0d, mean %0.3f cycles",
                   line, spacing_pairs, spacing_largest, real'(spacing_sum) / real'(spacing_pairs));
        end
        spacing_pairs = 0;
        spacing_sum = 0;
        spacing_largest = 0;
      end

      spacing_index = index;
      spacing_line = line;
      spacing_edge = last_transfer_edge;
      spacing_trigger = last_trigger_edge;
    end
  end

  // RUN SETTINGS BY TEST
  // Runs that share a case share its programming: a later pass follows a core
  // reset and rewrites only the registers, since the memories keep their words.
  string case_name = "";
  int passes = 1;
  int slow_cycles = 0;               // slot length up to the first pause, 0 for none
  int delay_choice = 3;              // lane delay in slots, -1 for the case's full tolerance
  int poll_cycles = 100;
  bit marker_count_known = 1'b1;
  bit contention_on = 1'b0;
  bit ring_resets_on = 1'b0;
  bit window_on = 1'b0;
  logic [45:0] coef_shadow [0:31];
  bit coef_known [0:31];
  int lines_started = 0;
  int current_pass = 0;
  int cut_pass = -1;                 // pass cut short by core resets
  int line_limit = 0;                // lines of the case that are run, 0 for all
  int lines_used = 0;
  bit lane_faults_on = 1'b0;
  bit late_markers_on = 1'b0;
  int markers_dropped = 0;
  int words_added = 0;
  int late_word_slot = -1;
  int highs_inserted = 0;
  int lane_high_slot [0:LANES-1];         // slot whose word follows an inserted absolute high
  logic [9:0] lane_high_word [0:LANES-1];
  bit lane_high_sent [0:LANES-1];

  // Table loading takes most of a run, so the ring runs faster than clk except
  // in ring_registers. At 0.8 ns about every second packet finds the handshake free.
  task automatic configure_test();
    case_name = test_name;
    idle_data_on = (test_name != "workload");
    ring_period_ns = FAST_RING_PERIOD_NS;
    passes = 1;
    cut_pass = -1;
    line_limit = 0;
    dont_care_limit = 0;
    case (test_name)
      "wraps", "long_lines": begin
      end
      "slow_lanes": begin
        late_markers_on = 1'b1;
      end
      "full_scale": begin
        lane_faults_on = 1'b1;
      end
      "errors", "realign": begin
        // an early marker leaves positions unwritten, and outputs that read them are don't care
        dont_care_limit = MAX_OUTPUTS;
      end
      "workload", "skew": begin
        // the third line of these cases repeats what the second shows
        line_limit = 2;
      end
      "skew_interval": begin
        // the skew case's first two lines, again after a core reset with new lane offsets
        case_name = "skew";
        line_limit = 2;
        passes = 2;
      end
      "minimum_gap": begin
        passes = 2;
        cut_pass = 0;
      end
      "lane_start": begin
        passes = 2;
      end
      "ring_registers": begin
        ring_period_ns = RING_PERIOD_NS;
      end
      default: begin
        fail_now({"unknown test '", test_name, "'"});
      end
    endcase
  endtask

  // Settings of one pass
  task automatic configure_pass(input int pass);
    int delay;
    int shortest;
    slow_cycles = 0;
    delay_choice = 3;
    ready_mode = 0;
    latency_check = 1'b1;
    interval_figure = 1'b0;
    marker_count_known = 1'b1;
    contention_on = 1'b0;
    ring_resets_on = 1'b0;
    window_on = 1'b0;
    slot_cycles = case_slot_cycles;
    case (test_name)
      "workload": begin
        // lanes in step, so the output interval is measured against the full input rate
        interval_figure = 1'b1;
        delay_choice = 0;
      end
      "minimum_gap": begin
        // LINE_LATE is specified for lanes without delay. The first markers of
        // the second pass come before LINE_SAMPLES is written.
        delay_choice = 0;
        marker_count_known = (pass == 0);
      end
      "slow_lanes": begin
        // full rate up to the last 100 slots before the pause, 100 cycles a
        // word there and 40 after the pause
        slow_cycles = 100;
        slot_cycles = 40;
      end
      "skew": begin
        // ring writes that meet the loader and the frames have fixed outcomes,
        // so they run in the timed pass
        delay_choice = -1;
        contention_on = 1'b1;
      end
      "skew_interval": begin
        // Lanes within two slots of each other often need all eight writes of
        // a bank in one free window, which loads the writer more than a wide skew.
        delay_choice = (pass == 0) ? 2 : -1;
        interval_figure = 1'b1;
        spacing_exact_on = 1'b1;
      end
      "wraps": begin
        ready_mode = 1;
        window_on = 1'b1;
      end
      "errors": ring_resets_on = 1'b1;
      "realign": begin
        // A late marker moves a lane back, so the trigger of a damaged line's
        // output has no single delivery edge.
        latency_check = 1'b0;
      end
      "lane_start": begin
        // N is written as the leading lane's start marker arrives, with the
        // others up to 15 samples behind. The second pass writes N before the
        // lanes settle and loses one lane's start marker.
        delay_choice = 15;
        timed_writes_on = (pass == 0);
        if (pass == 1) drop_start_marker();
      end
      default: begin
      end
    endcase
    delay = (delay_choice < 0 || delay_choice > case_delay_slots) ? case_delay_slots : delay_choice;
    shortest = (slow_cycles > 0 && slow_cycles < slot_cycles) ? slow_cycles : slot_cycles;
    lanes_set_times(slow_cycles, (slow_cycles > 0) ? FULL_RATE_CYCLES : 0, 3 * LATENCY_LIMIT);
    lanes_set_offsets(delay * shortest, 5, 58);
    if (lane_faults_on || late_markers_on) begin
      for (int l = 0; l < LANES; l++) lane_offset[l] = 2 * (l % 16) + 40 * (l / 16);
    end
    if (late_markers_on) pair_marker_errors();
    if (lane_faults_on) stretch_high_slots();
  endtask

  // HIGHS BEFORE BAD WORDS
  // A delta word of 0 near the middle of line 0 becomes a bad word, which
  // keeps the previous sample, and an absolute high is sent 20 cycles before
  // it. That high must be dropped, so the bad word's sample stays the
  // previous one on every lane. The slot before it is stretched by 21 cycles
  // to make room, so the high also comes an odd number of cycles after the
  // word before it. No two lanes of a partition take neighbouring slots, so
  // the lane offsets keep their bad-word pulses apart.
  task automatic insert_highs();
    int target;
    int position;
    int best_slot;
    int best_distance;
    logic [9:0] last_word;
    logic [10:0] entry;
    bit clash;
    target = 2 * int'(line_field[1]) + int'(line_field[3]) + int'(line_field[2]) - 1;
    for (int l = 0; l < LANES; l++) begin
      best_slot = -1;
      best_distance = 1 << 30;
      position = 0;
      last_word = 10'h380;
      for (int k = int'(case_starts[l]) + 1; k < case_slots; k++) begin
        entry = lane_slot(k, l);
        if (!entry[10]) continue;
        if (entry[9:8] != 2'b10 && entry[9:6] != 4'b1110) begin
          if (entry[9:0] == 10'h000 && last_word[9:8] != 2'b10 && last_word[9:6] != 4'b1110) begin
            clash = 1'b0;
            for (int other = 16 * (l / 16); other < l; other++) begin
              if (lane_high_slot[other] == k - 1 || lane_high_slot[other] == k + 1) clash = 1'b1;
            end
            if (!clash && (position > target ? position - target : target - position) < best_distance) begin
              best_distance = (position > target) ? position - target : target - position;
              best_slot = k;
            end
          end
          position = position + 1;
        end
        last_word = entry[9:0];
      end
      if (best_slot < 0 || best_distance > 64) fail_now($sformatf("bench error: no delta word of 0 near sample %0d on lane %0d", target, l));
      lane_high_slot[l] = best_slot;
      lane_high_word[l] = {2'b10, 8'($urandom)};
      lane_entry[l * case_slots + best_slot] = {1'b1, 4'b1111, 6'($urandom)};
      highs_inserted = highs_inserted + 1;
    end
  endtask

  task automatic stretch_high_slots();
    bit stretched [0:MAX_SLOTS-1];
    longint shift;
    longint previous_time;
    longint original;
    for (int k = 0; k < case_slots; k++) stretched[k] = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_high_slot[l] >= 0) stretched[lane_high_slot[l]] = 1'b1;
    end
    shift = 0;
    previous_time = slot_time[0];
    for (int k = 1; k <= case_slots; k++) begin
      original = slot_time[k];
      if (k < case_slots && stretched[k] && original - previous_time < 2 * FULL_RATE_CYCLES) shift = shift + FULL_RATE_CYCLES + 1;
      previous_time = original;
      slot_time[k] = original + shift;
    end
  endtask

  // LATE MARKERS
  // Every lane gets an extra delta word of 0 in the last slot of the pause.
  // The pause follows line 0's last trigger sample, so the samples it shifts
  // are never read. The last sample of line 0 then takes line 1's start and
  // reports the marker missing, and the marker itself comes late and moves
  // the lane back, so line 1 must come out exact with two marker errors a
  // lane. Each lane's two pulses are at least one 40-cycle slot apart.
  task automatic add_late_words();
    int pause_end;
    bit empty;
    pause_end = -1;
    for (int k = 1; k < case_slots && pause_end < 0; k++) begin
      empty = 1'b1;
      for (int l = 0; l < LANES && empty; l++) begin
        if (lane_slot(k - 1, l) != 11'h000 || lane_slot(k, l) == 11'h000) empty = 1'b0;
      end
      if (empty && k > int'(case_starts[0]) + 1) pause_end = k - 1;
    end
    if (pause_end < 0) fail_now("bench error: the case has no pause for the extra words");
    for (int l = 0; l < LANES; l++) begin
      lane_entry[l * case_slots + pause_end] = 11'h400;
      words_added = words_added + 1;
    end
    late_word_slot = pause_end;
  endtask

  // MERGED MARKER ERRORS
  // The extra words give every lane a missing marker at the last sample of
  // line 0 and a late marker right after it. Lane 16p + 1 is moved ahead of
  // lane 16p by one slot, so its late marker reaches the pins in the cycle of
  // lane 16p's missing-marker sample in partitions 1 and 3, and one cycle
  // before it in partition 2. Errors whose words arrive in one cycle give one
  // pulse, so ERR_MARKER counts two fewer than the errors.
  int markers_merged = 0;

  task automatic pair_marker_errors();
    int marker_slot;
    int sample_slot;
    logic [10:0] entry;
    longint step;
    marker_slot = -1;
    sample_slot = -1;
    for (int k = int'(case_starts[16]) + 1; k < case_slots && marker_slot < 0; k++) begin
      entry = lane_slot(k, 16);
      if (!entry[10]) continue;
      if (entry[9:6] == 4'b1110) begin
        if (k > late_word_slot) marker_slot = k;
      end
      else if (entry[9:8] != 2'b10) begin
        sample_slot = k;
      end
    end
    if (marker_slot < 0 || sample_slot <= late_word_slot) fail_now("bench error: no late marker to pair");
    step = slot_time[marker_slot] - slot_time[sample_slot];
    for (int p = 1; p < 4; p++) begin
      lane_offset[16 * p + 1] = lane_offset[16 * p] - int'(step) - ((p == 2) ? 1 : 0);
    end
    markers_merged = 2;
  endtask

  // LOST START MARKER
  // Lane 37's start marker is followed by an absolute pair, so without the
  // marker the lane must start at the sample N after its first marker, with
  // the same values and one marker error.
  localparam int LOST_START_LANE = 37;

  task automatic drop_start_marker();
    int start;
    logic [10:0] marker;
    logic [10:0] entry;
    start = int'(case_starts[LOST_START_LANE]);
    marker = lane_slot(start, LOST_START_LANE);
    entry = lane_slot(start + 1, LOST_START_LANE);
    if (!marker[10] || marker[9:6] != 4'b1110) fail_now("bench error: no start marker to drop");
    if (entry[10:8] != 3'b110) fail_now("bench error: the start marker to drop is not followed by an absolute high");
    lane_entry[LOST_START_LANE * case_slots + start] = 11'h000;
    markers_dropped = 1;
  endtask

  // MARKER DROPS
  // Every marker after the start is followed by an absolute pair, so a lost
  // marker changes no sample. The first one of every lane is dropped, and the
  // lane offsets keep the 16 missing-marker pulses of a partition in
  // separate cycles.
  task automatic drop_markers();
    logic [10:0] entry;
    logic [10:0] next_entry;
    for (int l = 0; l < LANES; l++) begin
      for (int k = int'(case_starts[l]) + 1; k < case_slots; k++) begin
        entry = lane_slot(k, l);
        if (entry[10] && entry[9:6] == 4'b1110) begin
          next_entry = (k + 1 < case_slots) ? lane_slot(k + 1, l) : 11'h000;
          if (next_entry[10:8] != 3'b110) begin
            fail_now($sformatf("bench error: the marker in slot %0d of lane %0d is not followed by an absolute high", k, l));
          end
          lane_entry[l * case_slots + k] = 11'h000;
          markers_dropped = markers_dropped + 1;
          break;
        end
      end
    end
    if (markers_dropped != LANES) fail_now("the case has a lane without a marker after its start");
  endtask

  task automatic set_budget();
    cycle_budget = int'(real'(program_count) * 10.0 * ring_period_ns / period_ns)
                   + passes * (2 * int'(slot_time[case_slots]) + 40000);
  endtask

  // POWER-UP
  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    for (int l = 0; l < LANES; l++) lane_first_slot[l] = 0;
    shadow_init();
    shadow_table_init();
    track_reset();
    lines_reset();
    monitor_reset();
    for (int p = 0; p < 32; p++) coef_known[p] = 1'b0;
    wait_cycles(24);
    wait_ring_cycles(4);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    monitor_on = 1'b1;
    wait_ring_cycles(2);
    ring_check_on = 1'b1;
  endtask

  // STATE POLLING
  task automatic wait_state_clear(input logic [7:0] mask);
    logic [7:0] state;
    forever begin
      reg_read(REG_STATE, state);
      if ((state & mask) == 8'h00) break;
      wait_cycles(poll_cycles);
    end
  endtask

  // TIMED WRITE
  // The packet is sent TIMED_WRITE_LEAD cycles before the leading lane's
  // marker of the given index (0 for the first of its stream) reaches the
  // pins. With the ring at 0.8 ns the write is performed 7 or 8 cycles after
  // the call, so in the cycle before that marker or in its own, and every lane
  // must start on it, the leading one included. The packet goes out alone
  // with the handshake idle, and the bench's own lanes arm as it leaves.
  localparam int TIMED_WRITE_LEAD = 8;
  bit timed_writes_on = 1'b0;

  task automatic timed_write(input logic [7:0] address, input logic [7:0] data, input int marker);
    logic [7:0] byte2;
    logic [7:0] status;
    logic [10:0] entry;
    longint due;
    longint lane_marker_due;
    int count;
    due = -1;
    for (int l = 0; l < LANES; l++) begin
      count = 0;
      for (int k = 0; k < case_slots; k++) begin
        entry = lane_slot(k, l);
        if (!entry[10] || entry[9:6] != 4'b1110) continue;
        if (count == marker) begin
          if (k < lane_slot_next[l]) fail_now($sformatf("bench error: lane %0d has sent marker %0d before its timed write", l, marker));
          lane_marker_due = lane_due[l] + slot_time[k] - slot_time[lane_slot_next[l]];
          if (due < 0 || lane_marker_due < due) due = lane_marker_due;
          break;
        end
        count = count + 1;
      end
    end
    if (due < 0) fail_now($sformatf("bench error: no lane has a marker %0d", marker));
    wait_cycles(40);
    if (longint'(cycle) + TIMED_WRITE_LEAD > due) fail_now("bench error: the timed write comes too late");
    while (longint'(cycle) + TIMED_WRITE_LEAD < due) @(negedge clk);
    shadow_write(address, data);
    track_arm(longint'(cycle) + 1);
    ring_single(OP_WRITE, address, data, byte2, status);
    if (status != ST_ACCEPTED) fail_now($sformatf("bench error: the timed write was answered %02h", status));
    $display("timed write of %02h to register %02h, leading lane's marker %0d at edge %0d", data, address, marker, due);
  endtask

  // PROGRAM
  // Register writes, STATE waits and the lane start, in order. A replay after
  // a core reset leaves out the table and coefficient writes.
  task automatic run_program(input bit registers_only);
    logic [15:0] entry;
    int timed_marker;
    timed_marker = -1;
    for (int i = 0; i < program_count; i++) begin
      entry = program_entry[i];
      if (entry == 16'hFFFF) break;
      if (entry[15:8] < 8'hF0) begin
        if (entry[15:8] == REG_LINE_GO && lines_started == lines_used) break;
        if (registers_only && entry[15:8] >= REG_TABLE_ADDR && entry[15:8] <= REG_COEF_DATA5) continue;
        if (entry[15:8] == REG_COEF_DATA5) coef_note(entry[7:0]);
        if (timed_marker >= 0 && timed_writes_on) begin
          timed_write(entry[15:8], entry[7:0], timed_marker);
        end
        else begin
          reg_write(entry[15:8], entry[7:0]);
        end
        timed_marker = -1;
        if (entry[15:8] == REG_LINE_SAMPLES + 1 && !registers_only && !lanes_enabled) lanes_start_early();
        if (entry[15:8] == REG_LINE_GO) begin
          lines_started = lines_started + 1;
          if (contention_on) contention_hook();
          if (ring_resets_on && lines_started == 2) ring_reset_sequence();
          if (current_pass == cut_pass && lines_started == 2) begin
            core_reset_cuts();
            break;
          end
        end
      end
      else if (entry[15:8] == 8'hF0) begin
        wait_state_clear(entry[7:0]);
      end
      else if (entry == 16'hF100) begin
        lanes_start();
      end
      else if (entry[15:8] == 8'hF2) begin
        timed_marker = int'(entry[7:0]);
      end
      else begin
        fail_now($sformatf("program entry %0d is %04h", i, entry));
      end
    end
  endtask

  task automatic coef_note(input logic [7:0] data);
    int phase;
    phase = int'(shadow[REG_COEF_ADDR][4:0]);
    coef_shadow[phase] = {data[5:0], shadow[REG_COEF_DATA0 + 4], shadow[REG_COEF_DATA0 + 3],
                          shadow[REG_COEF_DATA0 + 2], shadow[REG_COEF_DATA0 + 1], shadow[REG_COEF_DATA0]};
    coef_known[phase] = 1'b1;
  endtask

  // END CHECKS
  // STATE bit 3 names the running line's record; with no line running its
  // value is not specified, so it is left out.
  task automatic end_checks();
    logic [7:0] status;
    logic [7:0] status_mask;
    logic [7:0] value;
    logic [8:0] expected;
    wait_cycles(400);
    status = 8'h00;
    status_mask = 8'h00;
    for (int i = 0; i < 5; i++) begin
      expected = case_errors[i];
      if (i == 1 && !marker_count_known) expected = 9'h000;
      if (i == 0 && expected[8]) expected[7:0] = expected[7:0] + 8'(highs_inserted);
      if (i == 1 && expected[8]) expected[7:0] = expected[7:0] + 8'(markers_dropped) + 8'(2 * words_added) - 8'(markers_merged);
      if (i == 4 && window_on) begin
        expected = {1'b1, (zero_words > 255) ? 8'd255 : 8'(zero_words)};
      end
      if (expected[8]) begin
        reg_expect(REG_ERR_BAD_WORD + 8'(i), expected[7:0], "error counter at the end");
        status[i] = (expected[7:0] != 8'h00);
        status_mask[i] = 1'b1;
      end
    end
    reg_read(REG_STATUS, value);
    if ((value & status_mask) != status || value[7:5] != 3'b000) begin
      fail($sformatf("STATUS at the end reads %02h, expected %02h under mask %02h", value, status, status_mask));
    end
    reg_expect(REG_LINE_COUNT, 8'(line_count), "LINE_COUNT at the end");
    reg_read(REG_STATE, value);
    if ((value & 8'hF7) != 8'h00) fail($sformatf("STATE at the end reads %02h", value));
    if (line_count != lines_used) fail($sformatf("%0d of %0d lines were queued", line_count, lines_used));
    for (int k = 0; k < line_count; k++) begin
      if (line_received[k] != line_outputs[k]) begin
        fail($sformatf("line %0d delivered %0d words, expected %0d", k, line_received[k], line_outputs[k]));
      end
    end
    if (dont_care_marked > 0 || dont_care_skipped > 0) begin
      $display("don't-care words: %0d skipped of %0d marked", dont_care_skipped, dont_care_marked);
    end
    if (dont_care_skipped != dont_care_marked) fail("not every don't-care word was received");
  endtask

  task automatic finish_pass();
    wait_outputs(20000);
    end_checks();
  endtask

  // CONTENTION
  // Rewrites with unchanged values meet the loader and the running frames, so
  // the outcome is fixed whichever side wins.
  task automatic contention_hook();
    logic [7:0] state;
    int record;
    int base;
    int table_address;
    logic [38:0] staging;
    logic [7:0] coef_address;
    table_address = shadow_table_address();
    staging = table_staging;
    coef_address = shadow[REG_COEF_ADDR];
    record = line_record[line_count - 1];
    base = 1024 * record;

    // during the load of this record, when it can be caught
    for (int tries = 0; tries < 200; tries++) begin
      reg_read(REG_STATE, state);
      if (state[1] && int'(state[3]) == record) break;
      if (!state[2] && !state[1] && tries > 0) break;
    end
    for (int w = 0; w < 16; w++) begin
      if (table_known[base + 4 * w]) table_write_word(base + 4 * w, table_shadow[base + 4 * w]);
    end
    table_check_word(base + 1, "table read during a load");

    // during frames: every coefficient word again, and table reads
    for (int p = 0; p < 32; p++) begin
      if (coef_known[p]) coef_write(p, coef_shadow[p]);
    end
    for (int w = 0; w < 8; w++) begin
      if (table_known[base + 129 * w]) table_check_word(base + 129 * w, "table read during frames");
    end

    // the program relies on TABLE_ADDR and the staged bytes
    for (int b = 0; b < 4; b++) begin
      if (table_staging[8 * b +: 8] != staging[8 * b +: 8]) reg_write(REG_TABLE_DATA0 + 8'(b), staging[8 * b +: 8]);
    end
    reg_write(REG_TABLE_ADDR, 8'(table_address));
    reg_write(REG_TABLE_ADDR + 1, 8'(table_address >> 8));
    reg_write(REG_COEF_ADDR, coef_address);
  endtask

  task automatic coef_write(input int phase, input logic [45:0] word);
    reg_write(REG_COEF_ADDR, 8'(phase));
    for (int b = 0; b < 6; b++) begin
      reg_write(REG_COEF_DATA0 + 8'(b), 8'(word >> (8 * b)));
    end
  endtask

  // BACKPRESSURE
  // out_ready goes low after a few words and rises again once 40 words more
  // than the buffer holds have been triggered. The 256 held words must follow,
  // then one zero word for each dropped word, then the words after the drop.
  task automatic backpressure_window();
    int triggered;
    wait (expect_next >= 8);
    ready_window_start = int'(cycle) + 4;
    ready_window_cycles = 1 << 30;
    wait_cycles(8);
    overflow_arm();
    triggered = expect_next;
    while (triggered < overflow_hold_end + 40) begin
      wait_cycles(20);
      while (triggered < expect_count && output_trigger_position(triggered) >= 0
             && output_trigger_position(triggered) < lanes_min_position()) begin
        triggered = triggered + 1;
      end
      if (triggered >= expect_count) fail_now("the case has too few outputs to overflow the buffer");
    end
    wait_cycles(2 * LATENCY_LIMIT);
    ready_window_cycles = int'(cycle) + 2 - ready_window_start;
    wait (!overflow_armed);
    if (zero_run_state == RUN_NONE) fail("no word was dropped");
  endtask

  // Sticky STATUS bits clear only where a one is written; counters clear on any write
  task automatic clear_checks();
    logic [7:0] status;
    reg_read(REG_STATUS, status);
    reg_write(REG_STATUS, 8'h00);
    reg_expect(REG_STATUS, status, "STATUS after writing zero");
    reg_write(REG_STATUS, status & 8'h05);
    reg_expect(REG_STATUS, status & ~8'h05, "STATUS after clearing bits 0 and 2");
    reg_write(REG_STATUS, 8'hFF);
    reg_expect(REG_STATUS, 8'h00, "STATUS after clearing");
    for (int a = 4; a <= 8; a++) begin
      reg_write(8'(a), 8'h5A);
      reg_expect(8'(a), 8'h00, "error counter after a write");
    end
  endtask

  // CORE RESET
  // A write is cut by rst_n at a range of points around its handshake. After
  // each reset every register must read its reset value: nothing is replayed
  // or invented.
  task automatic core_reset_trial(input real offset_ns, input logic [7:0] address, input bit last, input int probe_edge);
    logic [7:0] byte2;
    logic [7:0] status;
    if (address == REG_TABLE_DATA4) begin
      reg_write(REG_TABLE_ADDR, 8'd3);
    end
    fork
      begin
        // the data byte is registered at the third rising ring edge of the packet
        if ($realtime != ring_idle_time) @(negedge ring_clk);
        repeat (3) @(posedge ring_clk);
        #(offset_ns);
        rst_n = 1'b0;
        lanes_stop();
        monitor_on = 1'b0;
      end
      begin
        ring_single(OP_WRITE, address, 8'hA5, byte2, status);
      end
    join
    if (status != ST_ACCEPTED && status != ST_BUSY) begin
      fail($sformatf("write cut by a core reset answered %02h", status));
    end
    core_reset_recover((address == REG_TABLE_DATA4) ? REG_TABLE_ADDR : address, last, probe_edge);
  endtask

  // Checks while rst_n is low, its release, and the register that the cut write aimed at
  task automatic core_reset_recover(input logic [7:0] address, input bit last, input int probe_edge);
    logic [7:0] byte2;
    logic [7:0] status;
    longint release_edge;
    logic [639:0] first_words;

    // requests while the core is in reset are answered busy
    wait_ring_cycles(6);
    ring_single(OP_WRITE, REG_LINE_SAMPLES, 8'h33, byte2, status);
    if (status != ST_BUSY) fail($sformatf("write during a core reset answered %02h", status));
    ring_single(OP_READ, REG_ID, 8'h00, byte2, status);
    if (status != ST_BUSY) fail($sformatf("read request during a core reset answered %02h", status));
    wait_cycles(16);

    shadow_init();
    track_reset();
    lines_reset();
    monitor_reset();
    lines_started = 0;
    for (int l = 0; l < LANES; l++) begin
      first_words[10 * l +: 10] = (l >= 32) ? 10'(lane_slot(lane_first_slot[l] - 1, l)) : 10'h005;
    end
    @(negedge clk);
    rst_n = 1'b1;
    release_edge = longint'(cycle);
    monitor_on = 1'b1;

    // A marker at the third edge must be ignored. At the fourth, lanes 32..63
    // get their first marker and lanes 0..31 a delta word, which would become
    // a sample if the ignored marker had counted.
    if (last) begin
      fork
        begin
          lanes_inject(release_edge + 3, 64'hFFFFFFFF_FFFFFFFF, {64{10'h380}}, 1'b0);
          lanes_inject(release_edge + 4, 64'hFFFFFFFF_FFFFFFFF, first_words, 1'b1);
        end
      join_none
    end
    if (probe_edge > 0) ring_probe_after_reset(probe_edge);
    reg_expect(address, 8'h00, "register cut by a core reset");
  endtask

  // COEFFICIENT WRITE CUT
  // The header of a coefficient write is sent in the read slots of a frame, and
  // the core reset reaches the partitions before slot 32 of that frame. No
  // partition has had a free cycle for the write, so it is lost in every one, and
  // the second pass must come out with the old word. The frame is timed from the
  // output words: at the full lane rate frames are 40 cycles apart, and a word
  // offered into the empty buffer leaves 48 cycles after its frame_start.
  localparam logic [7:0] COEF_CUT_PHASE = 8'd1;   // read often in the case's second pass

  task automatic coef_cut_trial();
    logic [7:0] byte2;
    logic [7:0] status;
    logic [45:0] word;
    longint arrival;
    longint previous_arrival;
    bit previous_valid;
    if (!coef_known[COEF_CUT_PHASE]) fail_now("bench error: the case leaves the phase of the coefficient cut unwritten");
    word = ~coef_shadow[COEF_CUT_PHASE];
    reg_write(REG_COEF_ADDR, COEF_CUT_PHASE);
    for (int b = 0; b < 5; b++) reg_write(REG_COEF_DATA0 + 8'(b), 8'(word >> (8 * b)));

    // two words offered 40 cycles apart, each into the empty buffer
    arrival = -1;
    previous_arrival = -1000;
    previous_valid = 1'b1;
    while (arrival < 0) begin
      @(negedge clk);
      if (out_valid && !previous_valid) begin
        if (longint'(cycle) - previous_arrival == 40) arrival = longint'(cycle);
        previous_arrival = longint'(cycle);
      end
      previous_valid = out_valid;
    end

    // The frame after next starts at arrival + 32 and reads from arrival + 35 to
    // arrival + 66. The word of the frame between comes at arrival + 40 and waits.
    ready_window_start = int'(arrival) + 2;
    ready_window_cycles = 1 << 30;
    while (longint'(cycle) < arrival + 40) @(negedge clk);
    ring_single(OP_WRITE, REG_COEF_DATA5, {2'b00, word[45:40]}, byte2, status);
    if (status != ST_ACCEPTED) fail($sformatf("coefficient write before the cut answered %02h", status));
    if (longint'(cycle) >= arrival + 56) fail_now("bench error: the coefficient write ended too late for the cut");
    while (longint'(cycle) < arrival + 56) @(negedge clk);
    if (!out_valid) fail("no output word was waiting when the core reset came");
    rst_n = 1'b0;
    lanes_stop();
    monitor_on = 1'b0;
    core_reset_recover(REG_COEF_ADDR, 1'b0, 0);
  endtask

  // A read request whose header is sampled at the given rising ring_clk edge
  // after rst_n rose. From the fifth edge on it must be accepted, before that
  // it may be answered busy.
  task automatic ring_probe_after_reset(input int edge_number);
    logic [7:0] byte2;
    logic [7:0] status;
    repeat (edge_number - 1) @(posedge ring_clk);
    ring_packet(OP_READ, 5'd0, REG_ID, 8'h00, 8'h00, byte2, status);
    if (status == ST_BUSY && edge_number < 5) return;
    if (status != ST_ACCEPTED) begin
      fail($sformatf("read request sampled at ring edge %0d after a core reset answered %02h", edge_number, status));
      return;
    end
    forever begin
      ring_packet(OP_FETCH, 5'd0, REG_ID, 8'h00, 8'h00, byte2, status);
      if (status == ST_ACCEPTED) break;
      if (status != ST_NOT_READY) begin
        fail($sformatf("fetch after a core reset answered %02h", status));
        return;
      end
    end
    if (byte2 != ID_VALUE) fail($sformatf("ID read at ring edge %0d after a core reset gave %02h", edge_number, byte2));
  endtask

  task automatic core_reset_cuts();
    logic [10:0] entry;
    wait (expect_next >= line_base[1] + line_outputs[1] / 2);

    // lanes 32..63 will restart after their first marker, sent in the first accepted cycle
    for (int l = 32; l < LANES; l++) begin
      lane_first_slot[l] = -1;
      for (int k = 0; k < case_slots && lane_first_slot[l] < 0; k++) begin
        entry = lane_slot(k, l);
        if (entry[10] && entry[9:6] == 4'b1110) lane_first_slot[l] = k + 1;
      end
      if (lane_first_slot[l] < 0) fail_now("a lane of the case has no marker");
    end

    // first reset in mid-frame, with an output word waiting
    coef_cut_trial();
    ready_window_cycles = 0;

    for (int t = 0; t < 24; t++) begin
      core_reset_trial(0.25 * t, (t % 2 == 0) ? REG_GAIN + 8'd44 : REG_TABLE_DATA4, t == 23, (t >= 22) ? t - 18 : 0);
      ready_window_cycles = 0;
    end
  endtask

  // RING RESET
  // The first cut comes after the data byte of a write and before its status
  // byte, so the status byte is sampled after ring_rst_n fell, the write is
  // never performed and TABLE_ADDR keeps its value. The second comes just
  // after a write was accepted, so either value is allowed.
  task automatic ring_reset_cut(input bit after_accept);
    logic [7:0] byte2;
    logic [7:0] status;
    logic [7:0] old_value;
    logic [7:0] new_value;
    old_value = shadow[REG_TABLE_ADDR];
    new_value = old_value ^ 8'h5C;
    if ($realtime != ring_idle_time) @(negedge ring_clk);
    ring_drive({1'b1, OP_WRITE, 5'd0}, ROLE_HEADER, 1'b1, OP_WRITE);
    @(negedge ring_clk);
    ring_drive(REG_TABLE_ADDR, ROLE_ADDRESS, 1'b1, OP_WRITE);
    @(negedge ring_clk);
    ring_drive(new_value, ROLE_DATA, 1'b1, OP_WRITE);
    if (after_accept) begin
      @(negedge ring_clk);
      ring_drive(8'h00, ROLE_STATUS, 1'b1, OP_WRITE);
    end
    @(posedge ring_clk);
    #(ring_period_ns / 4.0);
    ring_rst_n = 1'b0;

    // the byte at the first edge with ring_rst_n low is handled and forwarded
    @(negedge ring_clk);
    if (after_accept) ring_drive(8'h00, ROLE_IDLE, 1'b0, 2'd0);
    else ring_drive(8'h00, ROLE_STATUS, 1'b1, OP_WRITE);
    repeat (5) begin
      @(negedge ring_clk);
      ring_drive(8'($urandom), ROLE_IDLE, 1'b0, 2'd0);
    end

    // a write header in the two ignored cycles, then a read request in the first handled one
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_drive({1'b1, OP_WRITE, 5'd0}, ROLE_IDLE, 1'b0, 2'd0);
    repeat (2) @(negedge ring_clk);
    ring_idle_time = $realtime;
    ring_single(OP_READ, REG_TABLE_ADDR, 8'h00, byte2, status);
    if (status != ST_ACCEPTED) fail($sformatf("read request in the first handled ring cycle answered %02h", status));
    forever begin
      ring_single(OP_FETCH, REG_TABLE_ADDR, 8'h00, byte2, status);
      if (status == ST_ACCEPTED) break;
      if (status != ST_NOT_READY) fail($sformatf("fetch answered %02h", status));
    end
    if (after_accept) begin
      if (byte2 != old_value && byte2 != new_value) begin
        fail($sformatf("TABLE_ADDR %02h after a ring reset, expected %02h or %02h", byte2, old_value, new_value));
      end
      shadow[REG_TABLE_ADDR] = byte2;
    end
    else if (byte2 != old_value) begin
      fail($sformatf("TABLE_ADDR %02h after a ring reset cut a write, expected %02h", byte2, old_value));
    end
    if (byte2 != old_value) reg_write(REG_TABLE_ADDR, old_value);
  endtask

  task automatic ring_reset_sequence();
    wait (expect_next >= 4);
    for (int cut = 0; cut < 2; cut++) begin
      ring_reset_cut(cut == 1);
      wait (expect_next >= 8 + 20 * cut);
    end
    if (expect_next >= expect_count) fail("outputs ended before the ring resets were done");
  endtask

  // READ BEHIND A STATE LOAD
  // A table read waits while the loader owns the table. Packets for the next
  // block pass meanwhile, and fetches answer not ready until the data come.
  task automatic ring_read_behind_load();
    logic [7:0] byte2;
    logic [7:0] status;
    logic [38:0] word;
    int not_ready;
    word = {7'h5A, 32'($urandom)};
    table_write_word(5, word);
    reg_write(REG_REC1 + 2, 8'h00);
    reg_write(REG_REC1 + 3, 8'h00);
    reg_write(REG_TABLE_ADDR, 8'd5);
    reg_write(REG_LINE_GO, 8'h01);
    reg_read(REG_STATE, status);
    if (!status[1]) fail($sformatf("STATE %02h right after LINE_GO, the load is not running", status));

    do ring_single(OP_READ, REG_TABLE_DATA0, 8'h00, byte2, status); while (status == ST_BUSY);
    if (status != ST_ACCEPTED) fail($sformatf("table read request answered %02h", status));
    ring_single(OP_READ, REG_ID, 8'h00, byte2, status);
    if (status != ST_BUSY) fail($sformatf("a read request behind a waiting one answered %02h", status));

    not_ready = 0;
    forever begin
      ring_call(CALL_PACKET, 2'($urandom_range(0, 3)), 5'd1, 8'($urandom), 8'hC3);
      if (call_byte2 != 8'hC3 || call_status != 8'h00) begin
        fail($sformatf("packet for the next block came out with byte 2 %02h and status %02h", call_byte2, call_status));
      end
      ring_single(OP_FETCH, REG_TABLE_DATA0, 8'h00, byte2, status);
      if (status == ST_ACCEPTED) break;
      if (status != ST_NOT_READY || byte2 != 8'h00) begin
        fail($sformatf("fetch behind a state load answered %02h with byte 2 %02h", status, byte2));
      end
      not_ready = not_ready + 1;
      if (not_ready > RETRY_LIMIT) fail_now("table read behind a state load never came");
    end
    shadow_read(REG_TABLE_DATA0);
    if (byte2 != word[7:0]) fail($sformatf("table read behind a state load gave %02h, expected %02h", byte2, word[7:0]));
    if (not_ready < 5) fail($sformatf("the table read did not wait for the state load (%0d fetches not ready)", not_ready));
    wait_state_clear(8'h07);
    reg_expect(REG_LINE_COUNT, 8'h01, "LINE_COUNT after a line with no frames");
  endtask

  // RING RESET BEHIND A TABLE READ
  // The core has taken a table read that waits for the loader when the ring
  // is reset. A table write accepted after the reset must wait for that read
  // to end, then write the staged word at TABLE_ADDR and step it.
  task automatic ring_reset_behind_load();
    logic [7:0] byte2;
    logic [7:0] status;
    reg_write(REG_TABLE_ADDR, 8'd5);
    reg_write(REG_LINE_GO, 8'h01);
    do ring_single(OP_READ, REG_TABLE_DATA0, 8'h00, byte2, status); while (status == ST_BUSY);
    if (status != ST_ACCEPTED) fail($sformatf("table read request answered %02h", status));
    shadow_read(REG_TABLE_DATA0);
    wait_ring_cycles(4);

    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    wait_ring_cycles(2);
    ring_rst_n = 1'b1;
    repeat (2) @(negedge ring_clk);
    ring_idle_time = $realtime;
    reg_write(REG_TABLE_DATA4, 8'($urandom) & 8'h7F);
    reg_expect(REG_TABLE_ADDR, 8'd6, "TABLE_ADDR after a table write behind a ring reset");
    table_check_word(5, "table word written behind a ring reset");
    wait_state_clear(8'h07);
  endtask

  // SHORT CORE RESET
  // rst_n is low for 5 clk cycles between two ring_clk edges after an odd
  // number of requests, so the ring side's request toggle is high. A replay
  // of the last request would write table word 0 again with the cleared
  // staging word and step TABLE_ADDR, or set a record register.
  task automatic short_core_reset();
    logic [7:0] byte2;
    logic [7:0] status;
    logic [38:0] word;
    longint ring_edges;
    int header_edge;
    word = {7'h21, 32'($urandom)};
    table_write_word(0, word);
    if (requests_accepted % 2 == 0) reg_write(REG_REC0, 8'h5A);
    wait_ring_cycles(4);

    // The pulse starts soon after a ring_clk edge, which leaves the core side
    // the longest time to act on a stale request toggle before the ring side
    // sees the reset.
    @(posedge ring_clk);
    #(0.05);
    ring_edges = ring_cycle;
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(5);
    rst_n = 1'b1;
    if (ring_cycle != ring_edges) fail_now("bench error: the short core reset spans a ring_clk edge");
    shadow_init();
    lines_reset();

    // a fetch first, then a read request that must be taken from the fifth ring edge on
    ring_single(OP_FETCH, REG_ID, 8'h00, byte2, status);
    if (status != ST_BUSY || byte2 != 8'h00) begin
      fail($sformatf("first fetch after a short core reset answered %02h with byte 2 %02h", status, byte2));
    end
    header_edge = int'(ring_cycle - ring_edges) + 1;
    ring_single(OP_READ, REG_TABLE_ADDR, 8'h00, byte2, status);
    if (status != ST_ACCEPTED && (header_edge >= 5 || status != ST_BUSY)) begin
      fail($sformatf("read request at ring edge %0d after a short core reset answered %02h", header_edge, status));
    end
    if (status == ST_ACCEPTED) begin
      do ring_single(OP_FETCH, REG_TABLE_ADDR, 8'h00, byte2, status); while (status == ST_NOT_READY);
      if (status != ST_ACCEPTED || byte2 != 8'h00) begin
        fail($sformatf("TABLE_ADDR after a short core reset reads %02h with status %02h", byte2, status));
      end
    end
    else begin
      reg_expect(REG_TABLE_ADDR, 8'h00, "TABLE_ADDR after a short core reset");
    end
    reg_expect(REG_REC0, 8'h00, "record 0 start depth after a short core reset");
    check_register_file("register file after a short core reset", 4);
    table_check_word(0, "table word 0 after a short core reset");
  endtask

  // READ LOST IN A RESET
  // A read accepted before a reset of either domain is answered busy on
  // fetch, and the host asks again.
  task automatic read_lost(input bit ring_side);
    logic [7:0] byte2;
    logic [7:0] status;
    string domain;
    domain = ring_side ? "ring" : "core";
    do ring_single(OP_READ, REG_ID, 8'h00, byte2, status); while (status == ST_BUSY);
    if (status != ST_ACCEPTED) fail($sformatf("read request answered %02h", status));
    if (ring_side) begin
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      wait_ring_cycles(2);
      ring_rst_n = 1'b1;
      repeat (2) @(negedge ring_clk);
      ring_idle_time = $realtime;
    end
    else begin
      @(negedge clk);
      rst_n = 1'b0;
      wait_cycles(20);
      rst_n = 1'b1;
      shadow_init();
      lines_reset();
    end
    ring_single(OP_FETCH, REG_ID, 8'h00, byte2, status);
    if (status != ST_BUSY || byte2 != 8'h00) begin
      fail($sformatf("fetch of a read lost in a %s reset answered %02h with byte 2 %02h", domain, status, byte2));
    end
    reg_expect(REG_ID, ID_VALUE, $sformatf("read after a %s reset lost the previous one", domain));
  endtask

  // REGISTERS AT THE RING'S OWN RATE
  // Register file, table and coefficient ports with their address increments,
  // resets of each domain alone, and packets for other blocks, all at 100 MHz.
  task automatic ring_registers_test();
    logic [7:0] byte2;
    logic [7:0] status;
    ring_power_up_checks();

    // every register with a pattern; DATA4 and DATA5 would write the memories
    for (int a = 8'h10; a < REG_MAPPED_END; a++) begin
      if (shadow_mask[a] != 8'h00 && a != REG_TABLE_DATA4 && a != REG_COEF_DATA5) begin
        reg_write(8'(a), 8'($urandom) & shadow_mask[a]);
      end
    end
    check_register_file("register file after writes", 1);
    reg_write(REG_LINE_SAMPLES, 8'hFF);
    reg_expect(REG_LINE_SAMPLES, 8'hFC, "LINE_SAMPLES bits 1:0");
    for (int k = 0; k < 8; k += 7) begin
      reg_write(gain_address(0, k) + 8'd2, 8'h3C);
      reg_write(gain_address(1, k) + 8'd2, 8'hC3);
      reg_expect(gain_address(0, k) + 8'd2, 8'h3C, "record 0 gain");
      reg_expect(gain_address(1, k) + 8'd2, 8'hC3, "record 1 gain");
    end

    // table words across the address wrap, written and read with the increments
    table_write_word(2046, 39'($urandom) << 7 ^ 39'($urandom));
    table_write_word(2047, 39'($urandom) << 7 ^ 39'($urandom));
    table_write_word(0, 39'($urandom) << 7 ^ 39'($urandom));
    reg_expect(REG_TABLE_ADDR, 8'h01, "TABLE_ADDR after wrapping");
    table_check_word(2046, "table word");
    table_check_word(2047, "table word");
    table_check_word(0, "table word");
    reg_expect(REG_TABLE_ADDR + 1, 8'h00, "TABLE_ADDR high byte after reading across the wrap");

    // coefficient address wraps at 32
    coef_write(31, {14'($urandom), 32'($urandom)});
    reg_expect(REG_COEF_ADDR, 8'h00, "COEF_ADDR after phase 31");

    // packets for other blocks
    for (int i = 0; i < 6; i++) begin
      ring_call(CALL_PACKET, 2'($urandom_range(0, 3)), 5'($urandom_range(1, 31)), 8'($urandom), 8'($urandom));
    end

    ring_read_behind_load();
    ring_reset_behind_load();
    short_core_reset();
    read_lost(1'b0);
    read_lost(1'b1);

    // ring resets alone: a cut write, then a cut handshake
    ring_reset_cut(1'b0);
    ring_reset_cut(1'b1);
    check_register_file("register file after ring resets", 5);

    // core resets alone, each cutting a write within 4 ns of its data or status byte
    for (int t = 0; t < 8; t++) begin
      core_reset_trial(real'(t % 4) + ((t >= 4) ? ring_period_ns : 0.0), (t % 2 == 0) ? REG_GAIN + 8'd44 : REG_TABLE_DATA4, 1'b0,
                       (t >= 6) ? t - 2 : 0);
    end
    ring_power_up_checks();
    for (int a = 8'h10; a < REG_MAPPED_END; a += 7) begin
      if (shadow_mask[a] != 8'h00) reg_expect(8'(a), 8'h00, "register after core resets");
    end
  endtask

  // Core reset between passes, with no request in flight
  task automatic core_reset_quiet();
    wait_cycles(200);
    @(negedge clk);
    rst_n = 1'b0;
    monitor_on = 1'b0;
    lanes_stop();
    wait_cycles(20);
    shadow_init();
    track_reset();
    lines_reset();
    monitor_reset();
    lines_started = 0;
    for (int l = 0; l < LANES; l++) lane_first_slot[l] = 0;
    @(negedge clk);
    rst_n = 1'b1;
    monitor_on = 1'b1;
  endtask

  // RUN
  task automatic run_test();
    if (test_name == "ring_registers") begin
      cycle_budget = 200000;
      power_up();
      ring_registers_test();
      return;
    end
    load_case(case_name);
    for (int l = 0; l < LANES; l++) lane_high_slot[l] = -1;
    if (lane_faults_on) begin
      drop_markers();
      insert_highs();
    end
    if (late_markers_on) add_late_words();
    if (markers_dropped + highs_inserted + words_added > 0) begin
      $display("lane faults: %0d markers dropped, %0d absolute highs before bad words, %0d extra words",
               markers_dropped, highs_inserted, words_added);
    end
    configure_pass(0);
    set_budget();
    power_up();
    for (int pass = 0; pass < passes; pass++) begin
      current_pass = pass;
      configure_pass(pass);
      ring_power_up_checks();
      if (pass > 0) check_register_file("register file after a reset", 1);
      fork
        run_program(pass > 0);
        if (window_on) backpressure_window();
      join
      if (pass != cut_pass) begin
        finish_pass();
        if (ring_resets_on) check_register_file("register file after the ring resets", 1);
        if (pass < passes - 1) core_reset_quiet();
      end
    end
    report_figures();
    if (test_name == "errors") clear_checks();
  endtask

  // MAIN
  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    lane_valid = '0;
    lane_data = '0;
    out_ready = 1'b0;
    ring_in = 8'h00;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case_root=%s", case_root));
    void'($value$plusargs("period_ns=%f", period_ns));
    configure_test();
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    void'($urandom(seed));
    fork
      clock_loop();
      ring_clock_loop();
    join_none
    run_test();
    $display("ring: %0d packets, %0d busy, %0d not ready; %0d cycles", ring_packets, ring_busy_count, ring_not_ready_count, cycle);
    if (error_count != 0) begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
