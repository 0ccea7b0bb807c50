source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/util.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/report.tcl

set srams {fakeram7_2048x39 fakeram_256x128}
set part_dir $::env(PART_DIR)
read_db $::env(STAGE_DIR)/4_1_cts.odb
read_kit_libs [concat [lmap sram $srams {macro_lib $sram}] [list $part_dir/rbf_part_slow.lib]] \
  [concat [lmap sram $srams {macro_lib $sram}] [list $part_dir/rbf_part_fast.lib]]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_patterns

# LAYERS
# The partitions' abstracts block M1 to M6 over their whole area, so over a
# partition the top routes on M7 alone. M8 and M9 carry only the grid.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
set congestion_file $::env(STAGE_DIR)/reports/5_1_congestion.rpt
global_route -congestion_iterations 50 -congestion_report_file $congestion_file -verbose
read_sdc_on_tree $::env(TOP_SDC) global_routing
report_stage 5_1_global_route_before_repair

# REPAIR
# Each repair moves cells, so the moved nets are routed again at once
set_placement_padding -global -left 1 -right 1
# Routed wires come out longer than the global routes, so slew keeps a
# fifth of the limit in hand: one 131-load net of the partition ended 44 ps
# over the limit after detailed routing.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_file

# The hold buffers gather at the scan links and the partitions' inputs, where
# an incremental route ended in congestion (GRT-0116), so the block is routed
# again as a whole after this repair.
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
global_route -congestion_iterations 50 -congestion_report_file $congestion_file -verbose

check_placement -verbose
global_connect
check_macros
check_supplies

estimate_parasitics -global_routing
report_stage 5_1_global_route
set hold [sta::worst_slack_scene [sta::find_scene fast] min]
report_figure $::env(STAGE_DIR)/reports/5_1_global_route.txt hold_fast_ps [format %.1f [expr {$hold * 1e12}]]
write_db $::env(STAGE_DIR)/5_1_global_route.odb
