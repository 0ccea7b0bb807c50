`timescale 1ns/1ps

module rbf_reset_phase_tb;

  localparam int CLK_HALF_PS = 455;
  localparam int CLK_PERIOD_PS = 2 * CLK_HALF_PS;
  localparam realtime RING_HALF = 5.0;
  localparam int TREE_SKEW_PS = 700;             // reset tree spread across the core at SS
  localparam int TRIALS = 24;

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_FETCH = 2'd2;
  localparam logic [7:0] STATUS_ACCEPTED = 8'h01;
  localparam logic [7:0] STATUS_BUSY = 8'h02;
  localparam logic [7:0] STATUS_NOT_READY = 8'h03;
  localparam logic [7:0] TABLE_DATA4 = 8'h26;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] ring_in = 8'h00;
  wire  [7:0] ring_out;
  int passed = 0;
  int failed = 0;

  always #(CLK_HALF_PS * 1ps) clk = ~clk;
  initial #(0.37) forever #(RING_HALF) ring_clk = ~ring_clk;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed = passed + 1;
    end
    else begin
      failed = failed + 1;
      $display("UNIT FAIL %s (time %0t)", what, $time);
    end
  endtask

  // RESET SYNCHRONIZERS AND RING CROSSING, WIRED AS IN THE TOP
  wire core_rst_n;
  wire ring_side_rst_n;
  wire ring_rst_n_core;
  wire handshake_rst_n_ring;
  wire request_toggle;
  wire request_write;
  wire [7:0] request_address;
  wire [7:0] request_data;
  wire acknowledge_toggle;
  wire [7:0] response_data;
  wire access_valid;
  wire access_write;
  wire [7:0] access_address;
  wire [7:0] access_data;
  logic access_done;
  logic [7:0] access_read_data;

  rbf_reset_sync u_core_reset_sync (
    .clk(clk), .rst_n_in(rst_n), .scan_mode(scan_mode), .rst_n_out(core_rst_n)
  );

  rbf_reset_sync u_ring_reset_sync (
    .clk(ring_clk), .rst_n_in(ring_rst_n), .scan_mode(scan_mode), .rst_n_out(ring_side_rst_n)
  );

  rbf_reset_sync u_ring_reset_core_sync (
    .clk(clk), .rst_n_in(ring_rst_n), .scan_mode(scan_mode), .rst_n_out(ring_rst_n_core)
  );

  rbf_reset_sync u_handshake_reset_sync (
    .clk(ring_clk), .rst_n_in(rst_n & ring_rst_n), .scan_mode(scan_mode), .rst_n_out(handshake_rst_n_ring)
  );

  rbf_ring_interface u_ring_interface (
    .ring_clk(ring_clk), .ring_rst_n(ring_side_rst_n), .handshake_rst_n(handshake_rst_n_ring),
    .ring_in(ring_in), .ring_out(ring_out),
    .request_toggle(request_toggle), .request_write(request_write),
    .request_address(request_address), .request_data(request_data),
    .acknowledge_toggle(acknowledge_toggle), .response_data(response_data)
  );

  rbf_ring_handshake u_ring_handshake (
    .clk(clk), .rst_n(core_rst_n), .ring_rst_n(ring_rst_n_core), .ring_side_rst_n(handshake_rst_n_ring),
    .request_toggle(request_toggle), .request_write(request_write),
    .request_address(request_address), .request_data(request_data),
    .acknowledge_toggle(acknowledge_toggle), .response_data(response_data),
    .access_valid(access_valid), .access_write(access_write),
    .access_address(access_address), .access_data(access_data),
    .access_done(access_done), .access_read_data(access_read_data)
  );

  // REGISTER FILE MODEL
  // Every access ends two cycles after it starts, and a read returns the
  // address inverted. Accesses are counted by address and never cleared.
  logic [1:0] done_pipe;
  int writes_performed [0:255];
  int accesses_performed = 0;
  logic [7:0] last_write_data;

  initial begin
    for (int a = 0; a < 256; a++) writes_performed[a] = 0;
  end

  always @(posedge clk) begin
    if (!core_rst_n) begin
      done_pipe <= 2'b00;
      access_done <= 1'b0;
      access_read_data <= 8'h00;
    end
    else begin
      done_pipe <= {done_pipe[0], access_valid};
      access_done <= done_pipe[1];
      if (access_valid) begin
        access_read_data <= access_write ? 8'h00 : ~access_address;
        accesses_performed = accesses_performed + 1;
        if (access_write) begin
          writes_performed[access_address] = writes_performed[access_address] + 1;
          last_write_data = access_data;
        end
      end
    end
  end

  // EDGE TIMES
  realtime clk_edge_time = -1.0;
  realtime ring_edge_time = -1.0;
  bit phase_checks_on = 1'b0;

  always @(posedge clk) clk_edge_time = $realtime;
  always @(posedge ring_clk) ring_edge_time = $realtime;

  // Time from now to the next rising clk edge, a whole period at an edge
  function automatic int next_clk_edge_ps();
    return int'((clk_edge_time - $realtime) * 1000.0 + 0.5) + CLK_PERIOD_PS;
  endfunction

  // SYNCHRONIZER OUTPUTS CHANGE ONLY AT THEIR OWN CLOCK EDGES
  task automatic edge_check(input realtime edge_time, input string name);
    if (phase_checks_on && !scan_mode) begin
      check($realtime == edge_time, $sformatf("%s changed %0.3f ns after its clock edge", name, $realtime - edge_time));
    end
  endtask

  always @(core_rst_n) edge_check(clk_edge_time, "core_rst_n");
  always @(ring_rst_n_core) edge_check(clk_edge_time, "ring_rst_n_core");
  always @(u_ring_handshake.handshake_rst_n) edge_check(clk_edge_time, "the core side's handshake reset");
  always @(ring_side_rst_n) edge_check(ring_edge_time, "ring_side_rst_n");
  always @(handshake_rst_n_ring) edge_check(ring_edge_time, "handshake_rst_n_ring");

  // RESET TREE SKEW
  // request_seen takes the core side's handshake reset TREE_SKEW_PS after the
  // request synchronizer does. A rising clk edge inside that window finds it
  // not yet reset, so it keeps its value across that edge.
  int skewed_edges = 0;

  always @(negedge u_ring_handshake.handshake_rst_n) begin
    logic held;
    if (phase_checks_on && next_clk_edge_ps() < TREE_SKEW_PS) begin
      held = u_ring_handshake.request_seen;
      force u_ring_handshake.request_seen = held;
      skewed_edges = skewed_edges + 1;
      @(posedge clk);
      #(0.1);
      release u_ring_handshake.request_seen;
    end
  end

  // RING HOST
  // Bytes are driven at falling ring_clk edges and read back one cycle later.
  int requests_since_reset = 0;
  int ring_side_resets = 0;

  always @(negedge handshake_rst_n_ring) begin
    requests_since_reset = 0;
    ring_side_resets = ring_side_resets + 1;
  end

  task automatic packet(input logic [1:0] op, input logic [7:0] address, input logic [7:0] data,
                        output logic [7:0] byte2, output logic [7:0] status);
    @(negedge ring_clk);
    ring_in = {1'b1, op, 5'd0};
    @(negedge ring_clk);
    ring_in = address;
    @(negedge ring_clk);
    ring_in = data;
    @(negedge ring_clk);
    byte2 = ring_out;
    ring_in = 8'h00;
    @(negedge ring_clk);
    status = ring_out;
  endtask

  task automatic ring_request(input logic [1:0] op, input logic [7:0] address, input logic [7:0] data);
    logic [7:0] byte2;
    logic [7:0] status;
    int tries;
    tries = 0;
    do begin
      packet(op, address, data, byte2, status);
      tries = tries + 1;
    end while (status == STATUS_BUSY && tries < 40);
    check(status == STATUS_ACCEPTED, $sformatf("request to %02h answered %02h", address, status));
    if (status == STATUS_ACCEPTED) requests_since_reset = requests_since_reset + 1;
  endtask

  // Waits until the core has toggled back and the ring side has seen it
  task automatic wait_acknowledge();
    int cycles;
    cycles = 0;
    while ((request_toggle !== acknowledge_toggle || u_ring_interface.acknowledge_sync !== acknowledge_toggle)
           && cycles < 100) begin
      @(negedge ring_clk);
      cycles = cycles + 1;
    end
    check(cycles < 100, "request acknowledged");
    repeat (2) @(negedge ring_clk);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [7:0] data);
    ring_request(OP_WRITE, address, data);
    wait_acknowledge();
  endtask

  task automatic ring_read(input logic [7:0] address, input string what);
    logic [7:0] byte2;
    logic [7:0] status;
    int tries;
    ring_request(OP_READ, address, 8'h00);
    tries = 0;
    do begin
      packet(OP_FETCH, address, 8'h00, byte2, status);
      tries = tries + 1;
    end while (status == STATUS_NOT_READY && tries < 40);
    check(status == STATUS_ACCEPTED && byte2 == ~address,
          $sformatf("%s: fetch of %02h answered %02h with %02h", what, address, status, byte2));
  endtask

  // An odd number of requests since the handshake reset, the last a write of
  // 0x5A to TABLE_DATA4, performed and acknowledged, with the ring idle
  task automatic toggle_high();
    if (requests_since_reset % 2 == 0) ring_write(8'h10, 8'h3C);
    ring_write(8'h11, 8'hC3);
    ring_write(TABLE_DATA4, 8'h5A);
    check(request_toggle === 1'b1 && u_ring_handshake.request_seen === 1'b1, "request toggle high before the reset");
    repeat (3) @(negedge ring_clk);
  endtask

  // After each reset the last write is not performed again, nothing else is
  // performed during the reset, and the crossing still works
  task automatic after_reset(input int table_writes, input int accesses, input string what);
    int later_writes;
    repeat (8) @(negedge ring_clk);
    check(writes_performed[TABLE_DATA4] == table_writes,
          $sformatf("%s: %0d writes of TABLE_DATA4, expected %0d", what, writes_performed[TABLE_DATA4], table_writes));
    check(accesses_performed == accesses, $sformatf("%s: %0d accesses, expected %0d", what, accesses_performed, accesses));
    later_writes = writes_performed[8'h12];
    ring_write(8'h12, 8'h96);
    check(writes_performed[8'h12] == later_writes + 1 && last_write_data == 8'h96,
          $sformatf("%s: write after the reset performed once", what));
    ring_read(8'h21, what);
  endtask

  // Waits for a rising clk edge and then the given part of a period
  task automatic clk_phase(input int offset_ps);
    @(posedge clk);
    #(offset_ps * 1ps);
  endtask

  // RING RESETS
  // ring_rst_n falls alone, swept across the clk period
  task automatic ring_reset_trials();
    int table_writes;
    int accesses;
    for (int t = 0; t < TRIALS; t++) begin
      toggle_high();
      table_writes = writes_performed[TABLE_DATA4];
      accesses = accesses_performed;
      #($urandom_range(0, 9999) * 1ps);
      clk_phase(t * CLK_PERIOD_PS / TRIALS + 7);
      ring_rst_n = 1'b0;
      #($urandom_range(15000, 60000) * 1ps);
      ring_rst_n = 1'b1;
      after_reset(table_writes, accesses, $sformatf("ring reset %0d", t));
    end
  endtask

  // CORE RESETS
  // rst_n falls alone, swept across the clk period. Every other trial is a
  // pulse of a few clk cycles that starts just after a ring_clk edge, which
  // the ring side must still see.
  task automatic core_reset_trials();
    int table_writes;
    int accesses;
    int ring_resets;
    for (int t = 0; t < TRIALS; t++) begin
      toggle_high();
      table_writes = writes_performed[TABLE_DATA4];
      accesses = accesses_performed;
      ring_resets = ring_side_resets;
      if (t % 2 == 0) begin
        @(posedge ring_clk);
        #(0.05);
      end
      else begin
        #($urandom_range(0, 9999) * 1ps);
      end
      clk_phase(t * CLK_PERIOD_PS / TRIALS + 7);
      rst_n = 1'b0;
      if (t % 2 == 0) begin
        #((t % 5 + 1) * CLK_PERIOD_PS * 1ps - 100ps);
      end
      else begin
        #($urandom_range(15000, 60000) * 1ps);
      end
      rst_n = 1'b1;
      repeat (4) @(negedge ring_clk);
      check(ring_side_resets > ring_resets, $sformatf("core reset %0d reached the ring side", t));
      after_reset(table_writes, accesses, $sformatf("core reset %0d", t));
    end
  endtask

  // SCAN BYPASS
  task automatic scan_bypass();
    scan_mode = 1'b1;
    rst_n = 1'b0;
    ring_rst_n = 1'b1;
    #1;
    check(core_rst_n === 1'b0 && handshake_rst_n_ring === 1'b0 && ring_rst_n_core === 1'b1 && ring_side_rst_n === 1'b1,
          "scan mode takes rst_n straight from the pin");
    rst_n = 1'b1;
    ring_rst_n = 1'b0;
    #1;
    check(core_rst_n === 1'b1 && handshake_rst_n_ring === 1'b0 && ring_rst_n_core === 1'b0 && ring_side_rst_n === 1'b0,
          "scan mode takes ring_rst_n straight from the pin");
    rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    scan_mode = 1'b0;
  endtask

  initial begin
    void'($urandom(11));
    scan_bypass();
    repeat (4) @(negedge ring_clk);
    phase_checks_on = 1'b1;
    #(3.3);
    ring_rst_n = 1'b1;
    #(1.1);
    rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);
    ring_reset_trials();
    core_reset_trials();
    $display("reset phase: %0d edges with request_seen reset late, %0d ring side resets", skewed_edges, ring_side_resets);
    $display("reset phase: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "reset phase failed");
    $finish;
  end

  initial begin
    #(200us);
    $display("reset phase: watchdog, %0d passed, %0d failed", passed, failed);
    $fatal(1, "reset phase watchdog");
  end

endmodule
