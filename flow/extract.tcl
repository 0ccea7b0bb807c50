source $::env(FLOW_DIR)/kit.tcl

# Extraction drops the router's patches from the block, so it runs in a
# session of its own and the repair reads its SPEF
set source [expr {[info exists ::env(EXTRACT_SOURCE)] ? $::env(EXTRACT_SOURCE) : "5_3_fill"}]
set spef [expr {[info exists ::env(EXTRACT_SPEF)] ? $::env(EXTRACT_SPEF) : "5_4_eco_before"}]
set rules [expr {[info exists ::env(EXTRACT_RULES)] ? $::env(EXTRACT_RULES) : "$platform_dir/rcx_patterns.rules"}]
read_db $::env(STAGE_DIR)/$source.odb

# Flat timing reads the netlist beside the SPEF
if {[info exists ::env(EXTRACT_NETLIST)]} {
  set physical_only {TAPCELL_ASAP7_75t_L}
  foreach vt {L R SL} {
    lappend physical_only FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  write_verilog -remove_cells $physical_only $::env(STAGE_DIR)/reports/$spef.v
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $::env(STAGE_DIR)/reports/$spef.spef
