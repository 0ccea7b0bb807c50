# STAGE FIGURES
proc report_stage {stage} {
  set block [ord::get_db_block]
  set file $::env(STAGE_DIR)/reports/$stage.txt
  file delete $file

  set wns [sta::worst_slack_scene [sta::find_scene slow] max]
  set tns [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]
  report_figure $file wns_slow_ps [format %.1f [expr {$wns * 1e12}]]
  report_figure $file tns_slow_ps [format %.1f [expr {$tns * 1e12}]]

  set cells 0
  set flops 0
  set clock_gates 0
  set taps 0
  set slvt 0
  set withdrawn 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [master_area $master]}]
      continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[string match TAPCELL* $name]} {
      incr taps
      continue
    }
    incr cells
    incr flops [regexp {^(DFF|SDF|ASYNC_DFF)} $name]
    incr clock_gates [string match ICG* $name]
    incr slvt [string match *_SL $name]
    incr withdrawn [is_withdrawn $name]
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  report_figure $file cells $cells
  report_figure $file flops $flops
  report_figure $file clock_gates $clock_gates
  report_figure $file taps $taps
  report_figure $file slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]
  report_figure $file withdrawn_cells $withdrawn
  report_figure $file cell_area_um2 [format %.0f $cell_area]
  report_figure $file utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]

  report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $::env(STAGE_DIR)/reports/${stage}_paths.txt
}
