source $::env(FLOW_DIR)/kit.tcl

# Extraction drops the router's patches from the block, so it runs in a
# session of its own and the repair reads its SPEF
set source [expr {[info exists ::env(EXTRACT_SOURCE)] ? $::env(EXTRACT_SOURCE) : "5_3_fill"}]
set spef [expr {[info exists ::env(EXTRACT_SPEF)] ? $::env(EXTRACT_SPEF) : "5_4_eco_before"}]
read_db $::env(STAGE_DIR)/$source.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/reports/$spef.spef
