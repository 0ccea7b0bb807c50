source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/util.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/report.tcl

set srams {fakeram_256x64 fakeram_32x46}
read_db $::env(STAGE_DIR)/2_2_scan.odb
read_kit_libs [lmap sram $srams {macro_lib $sram}] [lmap sram $srams {macro_lib $sram}]
read_sdc $::env(PART_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use $dont_use_patterns

# PORT BUFFERS
# Synthesis buffers go, so that the placer and the resizer start from the logic
remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# GLOBAL PLACEMENT
set place_density 0.62
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# SCAN CHAINS
set scan_chains {{0 clk} {1 clk} {2 clk} {3 clk}}
set sync_first_stages {}
source $::env(FLOW_DIR)/scan_stitch.tcl

check_macros
check_supplies 0

estimate_parasitics -placement
report_stage 3_1_global_place
write_db $::env(STAGE_DIR)/3_1_global_place.odb
