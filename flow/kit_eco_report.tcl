# WITHDRAWN CELLS
# The release lists every cell that it withdraws, one a line with its group
proc release_withdrawn {} {
  set stream [open $::env(RELEASE_DIR)/withdrawn.txt]
  set withdrawn {}
  foreach line [split [read $stream] "\n"] {
    if {[llength $line] == 2} {
      dict set withdrawn [lindex $line 0] [lindex $line 1]
    }
  }
  close $stream
  if {[dict size $withdrawn] == 0} {
    utl::error FLW 120 "no withdrawn cell listed in $::env(RELEASE_DIR)/withdrawn.txt"
  }
  return $withdrawn
}

proc withdrawn_instances {withdrawn} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $withdrawn [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# FIGURES
# The stage figures, hold at both corners, the pins over their slew and
# capacitance limits, and the cells that the release withdraws
proc report_release_figures {stage withdrawn} {
  report_stage $stage
  set file $::env(STAGE_DIR)/reports/$stage.txt
  foreach corner {slow fast} {
    set hold [sta::worst_slack_scene [sta::find_scene $corner] min]
    report_figure $file hold_${corner}_ps [format %.1f [expr {$hold * 1e12}]]
  }
  set setup [sta::worst_slack_scene [sta::find_scene fast] max]
  report_figure $file wns_fast_ps [format %.1f [expr {$setup * 1e12}]]
  report_figure $file slew_misses [sta::max_slew_violation_count]
  report_figure $file capacitance_misses [sta::max_capacitance_violation_count]
  set found [withdrawn_instances $withdrawn]
  report_figure $file withdrawn_release [llength $found]
  foreach inst [lrange $found 0 9] {
    puts "withdrawn: [$inst getName] [[$inst getMaster] getName]"
  }
  report_check_types -max_slew -max_capacitance -violators \
    > $::env(STAGE_DIR)/reports/${stage}_electrical.txt
  report_checks -scenes fast -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $::env(STAGE_DIR)/reports/${stage}_hold_paths.txt
}
