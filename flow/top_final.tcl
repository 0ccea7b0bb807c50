source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/util.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/report.tcl

set srams {fakeram7_2048x39 fakeram_256x128}
set part_dir $::env(PART_DIR)
read_db $::env(STAGE_DIR)/$::env(TOP_ROUTED).odb
read_kit_libs [concat [lmap sram $srams {macro_lib $sram}] [list $part_dir/rbf_part_slow.lib]] \
  [concat [lmap sram $srams {macro_lib $sram}] [list $part_dir/rbf_part_fast.lib]]
source $platform_dir/setRC.tcl

# HAND-OFF
# Extraction drops the router's patches from the block, so the database and
# the DEF are written before it
write_db $::env(STAGE_DIR)/6_final.odb
write_def $::env(STAGE_DIR)/6_final.def
set physical_only {TAPCELL_ASAP7_75t_L}
foreach vt {L R SL} {
  lappend physical_only FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells $physical_only $::env(STAGE_DIR)/6_final.v

# The stage figures leave the fill out, like those of the earlier stages
remove_fillers

# EXTRACTION
# The kit has one set of extraction rules, so both corners read the same
# extraction, each from a file of its own
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $::env(STAGE_DIR)/6_final_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STAGE_DIR)/6_final_$corner.spef
}

# The SDC measures the mean clock arrival as it is read, so it comes after the SPEF
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# TIMING
report_stage 6_final
set stage_report $::env(STAGE_DIR)/reports/6_final.txt
set hold [sta::worst_slack_scene [sta::find_scene fast] min]
report_figure $stage_report hold_fast_ps [format %.1f [expr {$hold * 1e12}]]
report_checks -scenes fast -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $::env(STAGE_DIR)/reports/6_final_hold_paths.txt
report_clock_skew -include_internal_latency -digits 1 > $::env(STAGE_DIR)/reports/6_final_latency.txt
report_clock_latency -clocks {clk ring_clk} -include_internal_latency -digits 1 \
  >> $::env(STAGE_DIR)/reports/6_final_latency.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(STAGE_DIR)/reports/6_final_electrical.txt

# POWER GRID
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# These are the values of the extraction rules. The chip grid feeds the M9
# straps at about a 50 um pitch.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_pdnsim_source_settings -bump_dx 50 -bump_dy 50
foreach {net volts} {VDD 0.63 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -corner slow -source_type BUMPS \
    -error_file $::env(STAGE_DIR)/reports/6_final_ir_$net.txt
}
