source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/util.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/report.tcl

set srams {fakeram_256x64 fakeram_32x46}
read_db $::env(STAGE_DIR)/4_1_tree.odb
read_kit_libs [lmap sram $srams {macro_lib $sram}] [lmap sram $srams {macro_lib $sram}]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use $dont_use_patterns

# CONSTRAINTS AFTER THE TREE
read_sdc_on_tree $::env(PART_SDC) placement
report_clock_skew
report_clock_latency -include_internal_latency
report_stage 4_1_tree

# RECURSION TAIL CLOCK
# Each unit's recursion update runs from the head of its state ring
# (position 0) through about 25 logic levels into the tail (position 31).
# It was the partition's worst path at every stage of run impl-1: -7.0 ps
# after the tree, -12.9 ps extracted after detailed routing, -22.9 ps after
# the ECO's new routes, with every cell already SLVT. The tail's registers
# feed only position 30, through the ring's one-place shift, which has most
# of the period to spare. The clock gate of each tail therefore gets buffers
# ahead of its clock pin, one at a time, until the gate's clock comes at
# least 35 ps later at SS than before, at most three. Hold from the load
# registers and the scan links into the tail is repaired below like any other.
proc gate_clock_arrival {pin} {
  worst_slack -max
  return [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk slow]
}
set tail_buffers 0
foreach unit {0 1} {
  set gate_pin [get_pins "u_states.g_unit\\\[$unit\\\].g_position\\\[31\\\].u_gate.u_gate/CLK"]
  if {[llength $gate_pin] != 1} {
    utl::error FLW 120 "recursion tail clock: unit $unit has [llength $gate_pin] gate clock pins, expected 1"
  }
  set start [gate_clock_arrival $gate_pin]
  set location [[sta::sta_to_db_inst [get_cells -of_objects $gate_pin]] getLocation]
  for {set step 1} {$step <= 3} {incr step} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $gate_pin] -load_pins $gate_pin \
      -location [lmap value $location {ord::dbu_to_microns $value}] \
      -buffer_name tail_clock_${unit}_$step -net_name tail_clock_net_${unit}_$step
    incr tail_buffers
    estimate_parasitics -placement
    set delay [expr {([gate_clock_arrival $gate_pin] - $start) * 1e12}]
    if {$delay >= 35} {
      break
    }
  }
  utl::info FLW 121 [format "recursion tail clock: unit %d, %d buffers, %.1f ps later at SS" \
    $unit [expr {min($step, 3)}] $delay]
}

# SETUP REPAIR
# The worst fifth of the failing endpoints only. A repair of the whole TNS on
# the built tree did not finish a pass on an earlier netlist.
set_placement_padding -global -left 1 -right 1
repair_timing -setup -setup_margin 10 -repair_tns 20 -verbose
detailed_placement

# HOLD REPAIR
# Flat timing across the hierarchy reads hold a few picoseconds worse than the
# partition alone, and the routed partition lost another 3 ps on scan links,
# so hold is repaired with a 10 ps margin.
estimate_parasitics -placement
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

check_macros
check_supplies

estimate_parasitics -placement
report_stage 4_1_cts
set hold [sta::worst_slack_scene [sta::find_scene fast] min]
report_figure $::env(STAGE_DIR)/reports/4_1_cts.txt hold_fast_ps [format %.1f [expr {$hold * 1e12}]]
report_figure $::env(STAGE_DIR)/reports/4_1_cts.txt tail_clock_buffers $tail_buffers
write_db $::env(STAGE_DIR)/4_1_cts.odb
