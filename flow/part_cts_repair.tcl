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
write_db $::env(STAGE_DIR)/4_1_cts.odb
