source $::env(FLOW_DIR)/kit.tcl

# One corner a session, or the fast view takes the slow clock-to-output
set corner $::env(ABSTRACT_CORNER)
set srams {fakeram_256x64 fakeram_32x46}
read_db $::env(STAGE_DIR)/3_2_place.odb
read_kit_libs [lmap sram $srams {macro_lib $sram}] [lmap sram $srams {macro_lib $sram}] $corner
read_sdc $::env(PART_SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name rbf_part_$corner -cell_name rbf_part \
  $::env(STAGE_DIR)/rbf_part_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/rbf_part.lef
}
