source $::env(FLOW_DIR)/kit.tcl

# Extraction drops the router's patches from the block, so the frozen
# database is extracted in a session of its own and the ECO reads the SPEF
read_db $::env(FROZEN_DIR)/6_final.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RELEASE_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/reports/kit_eco_before.spef
