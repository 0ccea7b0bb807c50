source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/util.tcl

read_db $::env(STAGE_DIR)/5_1_global_route.odb

# DETAILED ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1 \
  -output_drc $::env(STAGE_DIR)/reports/5_2_route_drc.rpt -drc_report_iter_step 5

# ASAP7 has no antenna rules, so this only confirms that none are broken.
check_antennas -report_file $::env(STAGE_DIR)/reports/5_2_antennas.txt

set drc_file $::env(STAGE_DIR)/reports/5_2_route_drc.rpt
set violations [llength [regexp -all -inline -line {^violation type} [read [open $drc_file]]]]
report_figure $::env(STAGE_DIR)/reports/5_2_route.txt router_violations $violations
write_db $::env(STAGE_DIR)/5_2_route.odb
