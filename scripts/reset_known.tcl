source [file join [file dirname [info script]] results.tcl]

# SETTINGS
set verdict_name RESET_KNOWN
set verdict_subject kahayan_rbf
set work $::env(CHECK_WORK)
set models $::env(CHECK_MODELS)
set rtl [expr {[info exists ::env(CHECK_RTL)] ? $::env(CHECK_RTL) : "rtl"}]
set settle_cycles 4    ;# ring_clk cycles with both resets low before the first look
set reset_cycles 20    ;# ring_clk cycles with both resets low and looked at
set check_cycles 4000  ;# clk cycles after the resets rise
set run_limit 900       ;# seconds
file mkdir $work

# CONTROL OUTPUTS
# The block's control ports, each partition's control outputs and the top's strobes to the
# partitions. None may be unknown from a few cycles into the resets, through the resets and
# after them.
set signals {
  out_valid                   out_valid
  ring_out                    ring_out
  scan_out                    scan_out
  frame_start                 dut.frame_start
  prm_valid                   dut.prm_valid
  coef_we                     dut.coef_we
}
foreach partition {0 1 2 3} {
  foreach port {psum_valid stat_error stat_ready_count stat_settled} {
    lappend signals u_part$partition/$port dut.u_part$partition.$port
  }
}

# Ports that the RTL does not declare yet fail here, and the rest are still simulated.
set stream [open $rtl/rbf_part.v]
set partition_source [read $stream]
close $stream
set monitored {}
foreach {name path} $signals {
  set port [lindex [split $name /] end]
  if {[string match u_part* $name] && ![regexp "output\\s+(wire|reg)\\s+(\\\[\[^\\\]\]*\\\]\\s+)?$port\\M" $partition_source]} {
    result reset_known/$name 0 "rbf_part has no output $port"
    continue
  }
  lappend monitored $name $path
}

# TESTBENCH
# Inputs stay at their idle values except the lanes, which each send a marker and then a delta
# word every 20 cycles once the resets have risen, so that the lane front ends and history
# writes run. Both resets are low for the first cycles and rise together.
set bench "`timescale 1ns/1ps
module reset_known_bench;
  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg \[63:0\] lane_valid = 64'd0;
  reg \[639:0\] lane_data = 640'd0;
  reg out_ready = 1'b1;
  reg \[7:0\] ring_in = 8'd0;
  reg scan_en = 1'b0;
  reg scan_mode = 1'b0;
  reg \[18:0\] scan_in = 19'd0;
  wire \[95:0\] out_data;
  wire out_valid;
  wire \[7:0\] ring_out;
  wire \[18:0\] scan_out;

  kahayan_rbf dut (.clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .lane_valid(lane_valid), .lane_data(lane_data), .out_data(out_data), .out_valid(out_valid),
    .out_ready(out_ready), .ring_in(ring_in), .ring_out(ring_out), .scan_en(scan_en),
    .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out));

  always #0.5 clk = ~clk;
  initial #0.3 forever #5 ring_clk = ~ring_clk;

  integer cycle;
  integer lane;
"
set index 0
foreach {name path} $monitored {
  append bench "  integer unknown_$index = 0;\n"
  incr index
}

# Each look counts the cycles in which a signal holds an unknown or floating bit.
append bench "
  task look;
    begin
"
set index 0
foreach {name path} $monitored {
  append bench "      if ((^$path) === 1'bx) begin
        if (unknown_$index == 0) \$display(\"UNKNOWN $name %b at cycle %0d\", $path, cycle);
        unknown_$index = unknown_$index + 1;
      end
"
  incr index
}
set total [expr {$reset_cycles * 10 + $check_cycles}]
append bench "    end
  endtask

  initial begin
    repeat ($settle_cycles) @(posedge ring_clk);
    for (cycle = 0; cycle < $reset_cycles * 10; cycle = cycle + 1) begin
      @(negedge clk);
      look;
    end
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    for (cycle = $reset_cycles * 10; cycle < $total; cycle = cycle + 1) begin
      @(negedge clk);
      for (lane = 0; lane < 64; lane = lane + 1) begin
        lane_valid\[lane\] = (cycle % 20 == lane % 20);
        lane_data\[lane * 10 +: 10\] = (cycle < $reset_cycles * 10 + 40) ? 10'b1110000000 : 10'd3;
      end
      look;
    end
"
set index 0
foreach {name path} $monitored {
  append bench "    \$display(\"CHECKED $name %0d %0d\", $total, unknown_$index);\n"
  incr index
}
append bench "    \$finish;
  end
endmodule
"
set stream [open $work/reset_known_bench.v w]
puts -nonewline $stream $bench
close $stream

# COMPILE AND RUN
set sources [concat [lsort [glob $rtl/*.v]] [lsort [glob $rtl/models/*.v]]]
if {[catch {exec iverilog -g2005 -o $work/reset_known -s reset_known_bench $work/reset_known_bench.v \
      $models {*}$sources > $work/compile.log 2>@1}]} {
  give_up reset_known/compile "Icarus failed, see $work/compile.log"
}
if {[catch {exec timeout $run_limit vvp -n $work/reset_known > $work/run.log 2>@1}]} {
  give_up reset_known/run "the simulation failed or took over $run_limit s, see $work/run.log"
}

# RESULTS
set stream [open $work/run.log]
set log [read $stream]
close $stream
foreach {name path} $monitored {
  if {![regexp "CHECKED $name (\\d+) (\\d+)" $log -> cycles unknown]} {
    result reset_known/$name 0 "no result in $work/run.log"
  } elseif {$unknown} {
    regexp "UNKNOWN $name (\\S+) at cycle (\\d+)" $log -> value first
    result reset_known/$name 0 "unknown in $unknown of $cycles cycles, first $value at cycle $first"
  } else {
    result reset_known/$name 1 "known in all $cycles cycles"
  }
}

verdict
