source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/util.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/report.tcl

set srams {fakeram_256x64 fakeram_32x46}
read_db $::env(STAGE_DIR)/$::env(PART_ROUTED).odb
read_kit_libs [lmap sram $srams {macro_lib $sram}] [lmap sram $srams {macro_lib $sram}]

# RESULTS
# The database and the DEF are written before extraction, which drops the
# router's patches.
global_connect
check_macros
check_supplies
write_db $::env(STAGE_DIR)/6_final.odb
write_def $::env(STAGE_DIR)/6_final.def
set physical_only {TAPCELL_ASAP7_75t_L}
foreach vt {L R SL} {
  lappend physical_only FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells $physical_only $::env(STAGE_DIR)/6_final.v

# PARASITICS
# The kit has one set of extraction rules, so every corner gets the same
# SPEF. Each is read for its own corner, since a single read_spef leaves the
# fast corner's hold a few picoseconds off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $::env(STAGE_DIR)/rbf_part_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STAGE_DIR)/rbf_part_$corner.spef
}

# The SDC measures the mean clock arrival as it is read, so it comes after the SPEF
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)

# TIMING
report_clock_skew
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -scenes fast -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $::env(STAGE_DIR)/reports/6_final_hold_paths.txt

# FIGURES
# Fill leaves the cell count and the utilization.
remove_fillers
report_stage 6_final
set hold [sta::worst_slack_scene [sta::find_scene fast] min]
report_figure $::env(STAGE_DIR)/reports/6_final.txt hold_fast_ps [format %.1f [expr {$hold * 1e12}]]
