source $::env(FLOW_DIR)/kit.tcl

# The database may be a frozen one, so this session only reads it
read_db $::env(CAPS_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(CAPS_RULES)
write_spef $::env(CAPS_SPEF)
