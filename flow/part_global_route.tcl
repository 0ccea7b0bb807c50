source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/util.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/report.tcl

set srams {fakeram_256x64 fakeram_32x46}
read_db $::env(STAGE_DIR)/4_1_cts.odb
read_kit_libs [lmap sram $srams {macro_lib $sram}] [lmap sram $srams {macro_lib $sram}]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use $dont_use_patterns

# GLOBAL ROUTE
set_global_routing_layer_adjustment M2-M6 0.25
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $::env(STAGE_DIR)/reports/5_1_congestion.rpt

read_sdc_on_tree $::env(PART_SDC) global_routing

# REPAIR ON ROUTED WIRES
set_placement_padding -global -left 1 -right 1
estimate_parasitics -global_routing
# Routed wires come out longer than the global routes, so slew keeps a
# fifth of the limit in hand: one 131-load net of the partition ended 44 ps
# over the limit after detailed routing.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Setup on the worst fifth, then hold with the margin of the tree stage
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 20 -verbose
repair_timing -hold -hold_margin 8 -allow_setup_violations -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental

# ANTENNAS
# The technology LEF has no antenna rules and the kit no diode cell, so
# there is nothing to repair. repair_antennas still ran for more than eight
# minutes on this partition without a result, and only the check is kept.
check_placement -verbose
check_antennas -report_file $::env(STAGE_DIR)/reports/5_1_antennas.txt
global_connect

check_macros
check_supplies

estimate_parasitics -global_routing
report_stage 5_1_global_route
set hold [sta::worst_slack_scene [sta::find_scene fast] min]
report_figure $::env(STAGE_DIR)/reports/5_1_global_route.txt hold_fast_ps [format %.1f [expr {$hold * 1e12}]]
write_db $::env(STAGE_DIR)/5_1_global_route.odb
