source [file join [file dirname [info script]] results.tcl]

# SETTINGS
set level $::env(CHECK_LEVEL)
set verdict_name SCAN
set verdict_subject $level
set netlists [list $::env(CHECK_NETLIST)]
if {[info exists ::env(CHECK_PARTITION_NETLIST)]} {
  lappend netlists $::env(CHECK_PARTITION_NETLIST)
}
set models $::env(CHECK_MODELS)
set work $::env(CHECK_WORK)
set threads [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 2}]
set build_limit 2700   ;# seconds
set run_limit 1800
set window 64          ;# pattern bits that locate a chain's output

foreach file [concat $netlists [list $models]] {
  if {![file exists $file]} {
    give_up scan/$level/inputs "no file $file"
  }
}
file mkdir $work

# NETLISTS
# Scan flops are counted in each module, and the ports of the level's own module are kept for
# the testbench.
set scan_flops {}
set instances {}
set ports {}
foreach file $netlists {
  set stream [open $file]
  set module ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^module (\w+)} $line -> module]} {
      dict set scan_flops $module 0
    } elseif {[regexp {^\s*(SDF\w+|rbf_part)\s} $line -> cell]} {
      if {$cell eq "rbf_part"} {
        dict incr instances $module
      } else {
        dict incr scan_flops $module
      }
    } elseif {$module eq $level && [regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);} $line -> direction msb lsb name]} {
      lappend ports [list $direction $name [expr {$msb eq "" ? 0 : $msb}] [expr {$lsb eq "" ? 0 : $lsb}]]
    }
  }
  close $stream
}
if {![dict exists $scan_flops $level]} {
  give_up scan/$level/inputs "no module $level in [join $netlists {, }]"
}
if {$level eq "kahayan_rbf" && (![dict exists $scan_flops rbf_part] || ![dict exists $instances kahayan_rbf] || [dict get $instances kahayan_rbf] != 4)} {
  give_up scan/$level/inputs "the top needs the partition's netlist and four partitions"
}
set chains 0
foreach port $ports {
  lassign $port direction name msb lsb
  if {$name eq "scan_in"} {
    set chains [expr {$msb + 1}]
  }
}
if {$chains == 0} {
  give_up scan/$level/inputs "$level has no scan_in port"
}

# Cycles to flush the longest chain
set longest [tcl::mathfunc::max {*}[dict values $scan_flops]]
set cycles [expr {$longest + 2 * $window + 64}]

# TESTBENCH
# Each chain gets its own 16-bit pseudo-random sequence on scan_in, and scan_in and scan_out are
# written at each falling edge. Every input that is no clock or scan control is held at its
# inactive value.
set bench "module scan_shift_bench;\n"
set connections {}
foreach port $ports {
  lassign $port direction name msb lsb
  set range [expr {$msb == $lsb && $lsb == 0 ? "" : "\[$msb:$lsb\]"}]
  if {$direction eq "output"} {
    append bench "  wire $range $name;\n"
  } else {
    set value [expr {$name in {rst_n ring_rst_n scan_en scan_mode} ? "~0" : "0"}]
    append bench "  reg $range $name = $value;\n"
  }
  lappend connections ".$name\($name\)"
}
append bench "
  $level dut ([join $connections {, }]);

  always #5 clk = ~clk;
"
if {[lsearch -index 1 $ports ring_clk] >= 0} {
  append bench "  always @(clk) ring_clk = clk;\n"
}
append bench "
  reg \[15:0\] pattern \[0:[expr {$chains - 1}]\];
  integer trace;
  integer cycle;
  integer chain;
  initial begin
    trace = \$fopen(\"$work/trace.txt\", \"w\");
    for (chain = 0; chain < $chains; chain = chain + 1)
      pattern\[chain\] = 16'hace1 ^ (chain * 16'h0f3b);
    for (cycle = 0; cycle < $cycles; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < $chains; chain = chain + 1) begin
        scan_in\[chain\] = pattern\[chain\]\[0\];
        pattern\[chain\] = {pattern\[chain\]\[0\] ^ pattern\[chain\]\[2\] ^ pattern\[chain\]\[3\] ^ pattern\[chain\]\[5\], pattern\[chain\]\[15:1\]};
      end
      \$fwrite(trace, \"%b %b\\n\", scan_in, scan_out);
    end
    \$fclose(trace);
    \$finish;
  end
endmodule
"
set stream [open $work/scan_shift_bench.v w]
puts -nonewline $stream $bench
close $stream

# The partition is compiled once and instantiated four times.
set stream [open $work/scan_shift.vlt w]
puts $stream "`verilator_config\nno_inline -module \"rbf_part\""
close $stream

# BUILD AND RUN
set memories [glob rtl/models/*.v]
set start [clock seconds]
if {[catch {exec timeout $build_limit verilator --binary -j $threads --top-module scan_shift_bench -Wno-fatal \
      -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN --Mdir $work/obj_dir -o scan_shift_bench \
      $work/scan_shift.vlt $work/scan_shift_bench.v $models {*}$memories {*}$netlists \
      > $work/build.log 2>@1} message]} {
  give_up scan/$level/build "Verilator failed or took over $build_limit s, see $work/build.log"
}
set built [clock seconds]
file delete $work/trace.txt
if {[catch {exec timeout $run_limit $work/obj_dir/scan_shift_bench > $work/run.log 2>@1} message] ||
    ![file exists $work/trace.txt]} {
  give_up scan/$level/run "the simulation failed or took over $run_limit s, see $work/run.log"
}
puts [format "NOTE scan/%s: %d cycles, build %d s, run %d s" $level $cycles \
  [expr {$built - $start}] [expr {[clock seconds] - $built}]]

# CHAINS
set stream [open $work/trace.txt]
set lines [split [string trim [read $stream]] "\n"]
close $stream
if {[llength $lines] != $cycles} {
  give_up scan/$level/run "the trace has [llength $lines] of $cycles cycles"
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set into($chain) ""
  set out($chain) ""
}
foreach line $lines {
  if {![regexp {^([01]+) ([01xz]+)$} $line -> inputs outputs] ||
      [string length $inputs] != $chains || [string length $outputs] != $chains} {
    give_up scan/$level/run "unreadable trace line '$line'"
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    append into($chain) [string index $inputs end-$chain]
    append out($chain) [string index $outputs end-$chain]
  }
}

# A chain of N scan flops gives back its input N cycles later, inverted when N is odd,
# because every flop passes SI to QN.
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set key scan/$level/chain_$chain
  set pattern [string range $into($chain) 0 [expr {$window - 1}]]
  set inverse [string map {0 1 1 0} $pattern]
  set straight [string first $pattern $out($chain) 1]
  set inverted [string first $inverse $out($chain) 1]
  if {$straight < 0 && $inverted < 0} {
    result $key 0 "the pattern never reaches scan_out\[$chain\] in $cycles cycles"
    continue
  }
  if {$inverted < 0 || ($straight >= 0 && $straight < $inverted)} {
    set length $straight
    set expected $into($chain)
    set inverts 0
  } else {
    set length $inverted
    set expected [string map {0 1 1 0} $into($chain)]
    set inverts 1
  }
  set seen [string range $out($chain) $length end]
  set expected [string range $expected 0 [expr {[string length $seen] - 1}]]
  set differ 0
  foreach a [split $seen ""] b [split $expected ""] {
    incr differ [expr {$a ne $b}]
  }
  if {$differ} {
    result $key 0 "output follows the input after $length cycles but $differ of [string length $seen] bits differ"
  } elseif {$inverts != $length % 2} {
    result $key 0 "$length flops, and the output is [expr {$inverts ? "inverted" : "not inverted"}]"
  } else {
    result $key 1 "$length flops, [string length $seen] bits shifted out[expr {$inverts ? " inverted" : ""}]"
  }
  dict set lengths $chain $length
}

# FLOP COUNT
# Every scan flop of the level lies on one of its chains, and a partition's chains run through
# each placement at the top.
proc chain_sum {first last} {
  global lengths
  set sum 0
  for {set chain $first} {$chain <= $last} {incr chain} {
    set sum [expr {$sum + ([dict exists $lengths $chain] ? [dict get $lengths $chain] : 0)}]
  }
  return $sum
}
if {$level eq "rbf_part"} {
  set flops [dict get $scan_flops rbf_part]
  set sum [chain_sum 0 [expr {$chains - 1}]]
  result scan/$level/flops [expr {$sum == $flops}] "chains hold $sum flops, the netlist has $flops scan flops"
} else {
  set flops [expr {4 * [dict get $scan_flops rbf_part]}]
  set sum [chain_sum 0 15]
  result scan/$level/partition_flops [expr {$sum == $flops}] "chains 0 to 15 hold $sum flops, four partitions have $flops"
  set flops [dict get $scan_flops kahayan_rbf]
  set sum [chain_sum 16 [expr {$chains - 1}]]
  result scan/$level/flops [expr {$sum == $flops}] "chains 16 to [expr {$chains - 1}] hold $sum flops, the top has $flops"
}

verdict
