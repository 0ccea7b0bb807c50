source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/util.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/report.tcl

set srams {fakeram7_2048x39 fakeram_256x128}
set part_dir $::env(PART_DIR)
read_db $::env(STAGE_DIR)/2_2_scan.odb
read_kit_libs [concat [lmap sram $srams {macro_lib $sram}] [list $part_dir/rbf_part_slow.lib]] \
  [concat [lmap sram $srams {macro_lib $sram}] [list $part_dir/rbf_part_fast.lib]]
read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_patterns

# PORT BUFFERS
remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# GLOBAL PLACEMENT
# The top's own cells fill the south strip, the lane strip and the east strip.
# Routability mode is left out, because the partitions block M1 to M6 and its
# congestion estimate then reads a third of the block as overflowed.
set place_density 0.62
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# SCAN CHAINS
# Chains 16 and 17 on clk and 18 on ring_clk. Chains 0 to 15 run through the
# partitions and are joined in the netlist.
set scan_chains {{16 clk} {17 clk} {18 ring_clk}}
source $::env(FLOW_DIR)/scan_stitch.tcl

check_macros
check_supplies 0
estimate_parasitics -placement
report_stage 3_1_global_place
write_db $::env(STAGE_DIR)/3_1_global_place.odb

# ELECTRICAL REPAIR
repair_design

# DETAILED PLACEMENT
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
repair_timing -setup -repair_tns 100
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
