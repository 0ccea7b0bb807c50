source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/util.tcl

# One corner a session, or the fast view takes the slow clock-to-output
set corner $::env(ABSTRACT_CORNER)
set srams {fakeram_256x64 fakeram_32x46}
# Early views for the top come from the tree stage with estimated wires
set source [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "6_final"}]
read_db $::env(STAGE_DIR)/$source.odb
if {$corner eq "typical"} {
  define_corners typical
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                   SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty -corner typical $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt TT]
    }
  }
  foreach sram $srams {
    read_liberty -corner typical [macro_lib $sram]
  }
} else {
  read_kit_libs [lmap sram $srams {macro_lib $sram}] [lmap sram $srams {macro_lib $sram}] $corner
}
if {$source eq "6_final"} {
  read_spef $::env(STAGE_DIR)/rbf_part_$corner.spef
  set ::clock_tree_built 1
  read_sdc $::env(PART_SDC)
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  read_sdc_on_tree $::env(PART_SDC) placement
}

write_timing_model -library_name rbf_part_$corner -cell_name rbf_part \
  $::env(STAGE_DIR)/rbf_part_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/rbf_part.lef
}
