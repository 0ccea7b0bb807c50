source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/util.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/kit_eco_report.tcl
source $::env(RELEASE_DIR)/release.tcl

# LEVEL
# The partition writes a SPEF for each corner of its views, named as the
# frozen final stage names them
read_db $::env(STAGE_DIR)/[expr {[info exists ::env(KIT_ROUTED)] ? $::env(KIT_ROUTED) : "5_kit_eco"}].odb
if {$::env(ECO_LEVEL) eq "kahayan_rbf"} {
  set srams {fakeram7_2048x39 fakeram_256x128}
  set slow_libs [concat [lmap sram $srams {macro_lib $sram}] [list $::env(PART_ECO_DIR)/rbf_part_slow.lib]]
  set fast_libs [concat [lmap sram $srams {macro_lib $sram}] [list $::env(PART_ECO_DIR)/rbf_part_fast.lib]]
  set sdc $::env(TOP_SDC)
  set spef_names {slow 6_final_slow fast 6_final_fast}
} else {
  set srams {fakeram_256x64 fakeram_32x46}
  set slow_libs [lmap sram $srams {macro_lib $sram}]
  set fast_libs $slow_libs
  set sdc $::env(PART_SDC)
  set spef_names {slow rbf_part_slow typical rbf_part_typical fast rbf_part_fast}
}
read_release_libs $slow_libs $fast_libs

# RESULTS
# The database and the DEF are written before extraction, which drops the
# router's patches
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
# The release has one set of extraction rules, so every corner gets the same
# SPEF, each read for its own corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RELEASE_DIR)/rcx_patterns.rules
dict for {corner name} $spef_names {
  write_spef $::env(STAGE_DIR)/$name.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STAGE_DIR)/[dict get $spef_names $corner].spef
}
set ::clock_tree_built 1
read_sdc $sdc

# AFTER
report_clock_skew
report_tns
report_wns
report_worst_slack -min
remove_fillers
report_release_figures kit_eco_after [release_withdrawn]
if {[llength [withdrawn_instances [release_withdrawn]]] > 0} {
  utl::error FLW 130 "withdrawn cells left in the final database"
}
