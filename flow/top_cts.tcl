source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/util.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/report.tcl

set srams {fakeram7_2048x39 fakeram_256x128}
set part_dir $::env(PART_DIR)
read_db $::env(STAGE_DIR)/3_2_place.odb
read_kit_libs [concat [lmap sram $srams {macro_lib $sram}] [list $part_dir/rbf_part_slow.lib]] \
  [concat [lmap sram $srams {macro_lib $sram}] [list $part_dir/rbf_part_fast.lib]]
read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_patterns

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, but the tree routes on M4
# and above, where M5 has 19
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder puts every macro on a tree of its own and balances that
# tree against the registers as a whole, which clocks an SRAM well before its
# flops. The SRAMs leave the clock net for the build and join the register
# tree afterwards. The partitions stay on the macro tree, where their views'
# clock tree path delay sets how early their pins are clocked.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $srams} {
    set clock_pin [$inst findITerm clk]
    lappend sram_clock_pins $clock_pin
    $clock_pin disconnect
  }
}

# CLOCK TREE
# No dummy loads, because with both corners loaded the builder finds no
# master for its dummy inverter and stops (CTS-0118)
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx24_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -macro_clustering_size 1 -distance_between_buffers 50

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a leaf buffer of its own beside its clock pin. It is fed from
# the net that feeds leaf buffers of the core clock and whose driver stands
# nearest the SRAM, so the SRAM sits as many stages down the tree as the flops.
set feeds {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set leaf [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$leaf eq "NULL"} {
    continue
  }
  set feed [[[$leaf getInst] findITerm A] getNet]
  if {$feed ni $feeds && [$feed getFirstOutput] ne "NULL"} {
    lappend feeds $feed
  }
}
set index 0
foreach clock_pin $sram_clock_pins {
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 0
  foreach feed $feeds {
    lassign [[[$feed getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $feed
      set nearest_distance $distance
    }
  }
  set sram [[$clock_pin getInst] getName]
  $clock_pin connect $nearest
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $sram/clk] \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name clkbuf_sram_$index -net_name clknet_sram_$index
  incr index
  utl::info FLW 70 "$sram/clk fed from [$nearest getName], [format %.1f [ord::dbu_to_microns $nearest_distance]] um from its driver"
}

# LEGAL TREE
# The builder puts some branch buffers over the partitions, where there are
# no rows, and legalizing moved them up to 100 um to the strips. Measured
# before that, the east strip's flops came out 110 ps later than the balance
# below had left them. The tree is legalized before it is measured.
set_placement_padding -global -left 1 -right 1
detailed_placement

# LONG CLOCK WIRES
# Branches of the builder cross the partitions on long wires, whose delay
# barely changes between the corners while the buffers' delay does, so a tree
# balanced at one corner falls apart at the other. Repeaters every 40 um make
# every branch mostly buffer delay.
repair_clock_nets -max_wire_length 40
detailed_placement

# BALANCE THE REGISTER TREE
# The builder levels the register tree by stages, not by delay. The top's
# flops lie in an L of two strips with the partitions between them, and the
# branches to the east strip come out up to 250 ps later than those to the
# south strip. Every subtree whose latest flop is early gets buffers at its
# head until it reaches the latest flops of the tree.
proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}

proc subtree_latest {{corner slow}} {
  global block
  set latest {}
  set sinks {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set time [expr {1e12 * [dict get $corners $corner]}]
    lappend sinks $time
    set node [clock_driver [sta::sta_to_db_pin $pin]]
    while {$node ne ""} {
      set name [$node getName]
      if {![dict exists $latest $name] || [dict get $latest $name] < $time} {
        dict set latest $name $time
      }
      set node [clock_driver [$node findITerm A]]
    }
  }
  list $latest [lsort -real $sinks]
}

proc delay_head {head count} {
  global block clock_buffer_master balance_index
  for {set index 0} {$index < $count} {incr index} {
    set input [$head findITerm A]
    set net [$input getNet]
    set name clkbuf_balance_[incr balance_index]
    set branch_net [odb::dbNet_create $block ${name}_net]
    $branch_net setSigType CLOCK
    set buffer [odb::dbInst_create $block $clock_buffer_master $name]
    $input disconnect
    $input connect $branch_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch_net
    lassign [$head getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set head $buffer
  }
}

set clock_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set balance_index 0
set_propagated_clock [all_clocks]
set buffer_delay 20.0
foreach pass {1 2 3} {
  detailed_placement
  estimate_parasitics -placement
  lassign [subtree_latest] latest sinks
  set target [lindex $sinks [expr {[llength $sinks] * 98 / 100}]]
  utl::info FLW 71 [format "register tree, pass %d: flops from %.1f to %.1f ps at the slow corner, target %.1f ps" \
    $pass [lindex $sinks 0] [lindex $sinks end] $target]

  # Top-down from the buffers on the clock port's net
  set root_net [[$block findBTerm clk] getNet]
  set queue {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $latest [[$iterm getInst] getName]]} {
      lappend queue [$iterm getInst]
    }
  }
  set heads 0
  set inserted 0
  while {[llength $queue]} {
    set node [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set short [expr {$target - [dict get $latest [$node getName]]}]
    set count [expr {int(round($short / $buffer_delay))}]
    if {$count >= 1} {
      delay_head $node $count
      incr heads
      incr inserted $count
      continue
    }
    foreach iterm [[[$node findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [dict exists $latest [[$iterm getInst] getName]]} {
        lappend queue [$iterm getInst]
      }
    }
  }
  utl::info FLW 72 "register tree, pass $pass: $inserted buffers at $heads subtree heads"
}
detailed_placement
estimate_parasitics -placement
lassign [subtree_latest fast] latest_fast sinks_fast
utl::info FLW 78 [format "register tree at the fast corner: flops from %.1f to %.1f ps, 5%% and 95%% at %.1f and %.1f ps" \
  [lindex $sinks_fast 0] [lindex $sinks_fast end] [lindex $sinks_fast [expr {[llength $sinks_fast] / 20}]] \
  [lindex $sinks_fast [expr {[llength $sinks_fast] * 19 / 20}]]]
lassign [subtree_latest] latest sinks
utl::info FLW 73 [format "register tree balanced: flops from %.1f to %.1f ps at the slow corner, 5%% and 95%% at %.1f and %.1f ps" \
  [lindex $sinks 0] [lindex $sinks end] [lindex $sinks [expr {[llength $sinks] / 20}]] \
  [lindex $sinks [expr {[llength $sinks] * 19 / 20}]]]

# PARTITION BRANCH
# The partitions' clock pins stand on the builder's macro branch, which it
# balanced against the register tree before the buffers above. Each pin must
# now lead the top's flops by the partition's own mean insertion delay, taken
# from its slow view as the middle of its shortest and longest clock paths.
set view [open $part_dir/rbf_part_slow.lib]
set insertion {}
set timing_type ""
while {[gets $view line] >= 0} {
  regexp {timing_type : (\w+_clock_tree_path)} $line -> timing_type
  if {$timing_type ne "" && [regexp {values\("([0-9.]+)"\)} $line -> value]} {
    dict set insertion $timing_type $value
    set timing_type ""
  }
}
close $view
if {![dict exists $insertion min_clock_tree_path] || ![dict exists $insertion max_clock_tree_path]} {
  utl::error FLW 74 "no clock tree path in $part_dir/rbf_part_slow.lib"
}
set part_insertion [expr {([dict get $insertion min_clock_tree_path] + [dict get $insertion max_clock_tree_path]) / 2}]

proc partition_arrival {} {
  sta::worst_slack_cmd max
  set times {}
  foreach inst {u_part0 u_part1 u_part2 u_part3} {
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins $inst/clk] vertices] 0] rise]
    lappend times [expr {1e12 * [dict get $arrival clk slow]}]
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

set registers_mean [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks]}]
set wanted [expr {$registers_mean - $part_insertion}]

# The head is the highest buffer above the partition pins that feeds no register
set part_pin [[$block findInst u_part0] findITerm clk]
set head [clock_driver $part_pin]
while {$head ne ""} {
  set above [clock_driver [$head findITerm A]]
  if {$above eq ""} {
    break
  }
  set feeds_registers 0
  foreach iterm [[[$above findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [dict exists $latest [[$iterm getInst] getName]]} {
      set feeds_registers 1
    }
  }
  if {$feeds_registers} {
    break
  }
  set head $above
}
if {$head eq ""} {
  utl::error FLW 75 "the partitions' clock pins have no buffer above them"
}
set buffer_delay 30.0
foreach pass {1 2 3} {
  set arrival [partition_arrival]
  set count [expr {int(round(($wanted - $arrival) / $buffer_delay))}]
  utl::info FLW 76 [format "partition clock pins at %.1f ps, wanted %.1f ps (flops %.1f, insertion %.1f): %d buffers at %s" \
    $arrival $wanted $registers_mean $part_insertion [expr {max($count, 0)}] [$head getName]]
  if {$count < 1} {
    break
  }
  delay_head $head $count
  detailed_placement
  estimate_parasitics -placement
}
utl::info FLW 77 [format "partition clock pins at %.1f ps" [partition_arrival]]

# PORT BUDGETS ON THE BUILT TREE
# The SDC measures the mean register arrival once the tree exists, so it is
# read again before any repair
read_sdc_on_tree $::env(TOP_SDC) placement

report_clock_latency -clocks {clk ring_clk} -include_internal_latency -digits 1 \
  > $::env(STAGE_DIR)/reports/4_1_cts_latency.txt
report_clock_skew -include_internal_latency -digits 1 >> $::env(STAGE_DIR)/reports/4_1_cts_latency.txt

# DETAILED PLACEMENT
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
# Both corners are loaded, so setup repairs at the slow one and hold at the
# fast one
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10

# No mirroring here. After the repairs in this session, optimize_mirroring
# mirrored 12,384 to 12,387 cells in four runs from one placement, at one
# thread and at eight, and every later stage then differed. Without it two
# runs wrote the same DEF.
detailed_placement
check_placement -verbose
global_connect

check_macros
check_supplies

estimate_parasitics -placement
lassign [subtree_latest] latest sinks
utl::info FLW 79 [format "register tree after repair: flops from %.1f to %.1f ps at the slow corner, 5%% and 95%% at %.1f and %.1f ps" \
  [lindex $sinks 0] [lindex $sinks end] [lindex $sinks [expr {[llength $sinks] / 20}]] \
  [lindex $sinks [expr {[llength $sinks] * 19 / 20}]]]
report_stage 4_1_cts
set hold [sta::worst_slack_scene [sta::find_scene fast] min]
report_figure $::env(STAGE_DIR)/reports/4_1_cts.txt hold_fast_ps [format %.1f [expr {$hold * 1e12}]]
write_db $::env(STAGE_DIR)/4_1_cts.odb
