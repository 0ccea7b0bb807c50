source $::env(FLOW_DIR)/kit.tcl

read_db $::env(STAGE_DIR)/5_2_route.odb

# FILLERS
# Plain fillers only, because decap cells added after routing can break the
# spacing to wires on M1.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect

write_db $::env(STAGE_DIR)/5_3_fill.odb
