source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/util.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/report.tcl

set srams {fakeram_256x64 fakeram_32x46}
read_db $::env(STAGE_DIR)/3_2_place.odb
read_kit_libs [lmap sram $srams {macro_lib $sram}] [lmap sram $srams {macro_lib $sram}]
read_sdc $::env(PART_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use $dont_use_patterns

set block [ord::get_db_block]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, but the tree is routed on
# M4 to M6, and M5 has 19.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the flops. Their clock pins leave the net for the build and
# join the leaf net of the nearest flop that shared it.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set flops {}
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend flops [$iterm getInst]
    }
  }
  dict set sram_clocks [$inst getName] $flops
  $clock_pin disconnect
}

# TREE
# No dummy loads, because the builder picks an SLVT inverter for them and
# then finds no master for it (CTS-0118).
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

dict for {name flops} $sram_clocks {
  set clock_pin [[$block findInst $name] findITerm clk]
  set pin_box [$clock_pin getBBox]
  set nearest ""
  set nearest_distance 0
  foreach flop $flops {
    set flop_box [$flop getBBox]
    set distance [expr {abs([$flop_box xMin] - [$pin_box xMin]) + abs([$flop_box yMin] - [$pin_box yMin])}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $flop
      set nearest_distance $distance
    }
  }
  set leaf_net [[$nearest findITerm CLK] getNet]
  $clock_pin connect $leaf_net
  utl::info FLW 60 "$name clocked from [$leaf_net getName], beside [$nearest getName]"
}

set_placement_padding -global -left 1 -right 1
detailed_placement

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival at the registers, which
# exists only now.
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency

# HOLD REPAIR
# Hold binds at the fast corner. Setup stays as the placement repair left it,
# because repair_timing -setup on the built tree had not finished a single
# pass after 37 minutes, nor after 22 with only the worst paths. Hold repair
# may cost setup, because the recursion state flops that miss hold also end
# update paths that fail setup.
repair_timing -hold -allow_setup_violations -verbose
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
write_db $::env(STAGE_DIR)/4_1_cts.odb
