source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/util.tcl

read_db $::env(STAGE_DIR)/5_1_global_route.odb

# DETAILED ROUTE
set_routing_layers -signal M2-M6 -clock M4-M6
set drc_file $::env(STAGE_DIR)/reports/5_2_route_drc.rpt
detailed_route -output_drc $drc_file -drc_report_iter_step 5 -verbose 1
set violations [drt::detailed_route_num_drvs]

# ASAP7 has no antenna rules, so this only confirms that none are broken.
check_antennas -report_file $::env(STAGE_DIR)/reports/5_2_antennas.txt

set stage_report $::env(STAGE_DIR)/reports/5_2_route.txt
file delete $stage_report
report_figure $stage_report router_violations $violations
write_db $::env(STAGE_DIR)/5_2_route.odb
