source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/util.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/report.tcl

set srams {fakeram_256x64 fakeram_32x46}
read_db $::env(STAGE_DIR)/3_1_global_place.odb
read_kit_libs [lmap sram $srams {macro_lib $sram}] [lmap sram $srams {macro_lib $sram}]
read_sdc $::env(PART_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use $dont_use_patterns

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
# Repair aims 30 ps past zero, which the clock tree, routing and the kit
# update's higher wire capacitance will take back in part
repair_timing -setup -setup_margin 30 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

check_macros
check_supplies

estimate_parasitics -placement
report_stage 3_2_place
write_db $::env(STAGE_DIR)/3_2_place.odb
write_verilog $::env(STAGE_DIR)/3_2_place.v
