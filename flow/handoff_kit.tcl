# Standard cells of the kit or of the kit release, with the design's SRAMs and
# the extra views given
proc read_handoff_libs {extra corners} {
  global platform_dir
  set srams {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock] && [string match fakeram* [$master getName]]} {
        lappend srams [macro_lib [$master getName]]
      }
    }
  }
  set extra [concat $srams $extra]
  set release [expr {$::env(HANDOFF_LIBS) eq "release"}]
  # The release's script sets release_dir at global level for its procedure,
  # so it is sourced there and not inside this procedure.
  if {$release} {
    uplevel #0 [list source $::env(RELEASE_DIR)/release.tcl]
  }
  if {$corners ne "typical"} {
    if {$release} {
      read_release_libs $extra $extra $corners
    } else {
      read_kit_libs $extra $extra $corners
    }
    return
  }

  # TT, which read_kit_libs leaves out
  define_corners typical
  if {$release} {
    set files [glob $::env(RELEASE_DIR)/lib/asap7sc7p5t_*_TT_*.lib]
  } else {
    set files {}
    foreach vt {LVT RVT SLVT} {
      foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                     OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                     SIMPLE_%s_%s_nldm_211120.lib.gz} {
        lappend files $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt TT]
      }
    }
  }
  foreach file [concat [lsort $files] $extra] {
    read_liberty -corner typical $file
  }
}

# A master without timing would leave its paths out of every view unnoticed.
# With the release's Liberty this also stops on a withdrawn cell.
proc check_handoff_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [[$inst getMaster] getName] 1
  }
  set missing {}
  foreach name [dict keys $masters] {
    if {![string match TAPCELL* $name] && ![string match FILLER* $name] && [get_lib_cells -quiet */$name] eq ""} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    utl::error FLW 120 "no timing view for [llength $missing] masters: [lrange [lsort $missing] 0 9]"
  }
}
