source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/util.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/eco_parasitics.tcl

# The ECO stage repairs slew and hold on estimates for the nets it changes,
# and after every wire has been routed again a few pins can stand just over a
# limit. This stage mends them on the extracted routes: each load pin over the
# slew limit gets a buffer of its own, setup is repaired by sizing where it
# misses at SS, hold where it misses at FF, and only the nets of new and
# resized cells are routed again.
read_db $::env(STAGE_DIR)/5_4_eco.odb
set srams {fakeram7_2048x39 fakeram_256x128}
set slow_libs [concat [lmap sram $srams {macro_lib $sram}] [list $::env(PART_DIR)/rbf_part_slow.lib]]
set fast_libs [concat [lmap sram $srams {macro_lib $sram}] [list $::env(PART_DIR)/rbf_part_fast.lib]]
read_kit_libs $slow_libs $fast_libs
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_patterns
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STAGE_DIR)/reports/5_5_patch_before.spef
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# PORT HOLD MARGINS
# The ECO's margins, and wider ones on the lanes, which flat timing on the
# top of run clean-6 still read 0.4 ps short at FF in shift, and on the
# partitions' scan inputs. On the top of run top-28 flat timing read
# scan_in[2] and scan_in[0] of u_part0 at -0.6 and -0.2 ps at FF in shift,
# where this level read +4.3 and +4.8 ps with their 6 ps margin: 10.9 and
# 11.0 ps apart. With 12 ps and the repair's 3 ps target, flat timing keeps
# about 4 ps.
source $::env(FLOW_DIR)/top_eco_margins.tcl
set_input_delay {*}$core -min -10 [get_ports {lane_valid[*] lane_data[*]}]
set_input_delay {*}$core -min -12 $partition_scan

# OUTPUT READY HOLD
# On the same top flat timing missed hold at prefetch_read[1] from out_ready
# by 2.8 ps, which the ECO had left with 3.1 ps over its 14 ps margin, so
# flat timing reads that path 19.9 ps worse than this level. With an 18 ps
# margin in the hold repair the buffers went to shared fanout points and cost
# 27.4 ps of setup (run top-26), so each short D pin with 45 ps of setup gets
# buffers of its own.
proc ready_pins_short {} {
  set short {}
  foreach endpoint [get_fanout -from [get_ports out_ready] -flat -endpoints_only] {
    if {[get_property $endpoint lib_pin_name] eq "D" && [get_property $endpoint slack_min] < 3} {
      lappend short $endpoint
    }
  }
  return $short
}
set_input_delay {*}$core -min -18 [get_ports out_ready]
set ready_short [llength [ready_pins_short]]
set_input_delay {*}$core -min 0 [get_ports out_ready]
utl::info FLW 100 "$ready_short D pins from out_ready short of the 18 ps margin"

# PINS OVER THE LIMIT
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set pins {}
foreach line [split $report "\n"] {
  if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
    dict set pins $name 1
  } elseif {[string match "*VIOLATED*" $line]} {
    utl::error FLW 90 "slew patch: unparsed line '$line'"
  }
}
set pins [dict keys $pins]
foreach name $pins {
  if {[llength [get_pins -quiet $name]] != 1} {
    utl::error FLW 93 "slew patch: pin $name not found"
  }
  if {[get_property [get_pins $name] direction] ne "input"} {
    utl::error FLW 91 "slew patch: $name is a driver, which a buffer at its load can't mend"
  }
}
utl::info FLW 92 "[llength $pins] load pins over the slew limit: [join $pins {, }]"

# CONSTANT LOADS
# Synthesis hangs every constant input of the top, the partitions' unread
# frame_samples[1:0] among them, on one tie cell, whose net runs across the
# die. Its wire alone gave 4.9 ns of slew at SS (run clean-6), which a buffer
# can't mend, so each such load gets a tie cell of its own.
set tie_pins {}
foreach name $pins {
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
  if {[llength $driver] == 1 && [string match {TIE*} [get_property [get_cells -of_objects $driver] ref_name]]} {
    dict set tie_pins $name [get_property [get_cells -of_objects $driver] ref_name]
  }
}
utl::info FLW 98 "[dict size $tie_pins] of them on a tie cell's net"

# HOLD AT FF
# The ECO times the nets that it changes on estimates, and on the rebuilt
# top their routes left hold short at FF (0.7 ps in run top-17).
# The repair runs whenever the worst hold with the port margins is below its
# own 3 ps target: on the top of run top-27 it read +0.5 ps, the repair was
# skipped, and flat timing missed hold in shift by 0.7 ps at the lanes and
# scan_in[2] of u_part0, which the lanes' 10 ps margin exists to cover.
set hold_target 3e-12
set hold [sta::worst_slack_scene [sta::find_scene fast] min]
set hold_short [expr {$hold < $hold_target}]
utl::info FLW 95 [format "hold at FF %.1f ps on the routed database" [expr {$hold * 1e12}]]

# SETUP AT SS
# Every signal wire is routed again after the ECO's repair, and on clean-6
# that cost a multiplier path of the depth gain 5.9 ps
set setup [sta::worst_slack_scene [sta::find_scene slow] max]
set setup_short [expr {$setup < 0}]
utl::info FLW 97 [format "setup at SS %.1f ps on the routed database" [expr {$setup * 1e12}]]

# Nothing to mend: the database passes on as it is
if {![llength $pins] && !$hold_short && !$setup_short && !$ready_short} {
  report_figure $::env(STAGE_DIR)/reports/5_5_patch.txt router_violations 0
  report_figure $::env(STAGE_DIR)/reports/5_5_patch.txt patched_pins 0
  report_figure $::env(STAGE_DIR)/reports/5_5_patch.txt changed_cells 0
  write_db $::env(STAGE_DIR)/5_5_patch.odb
  exit
}

# BUFFERS
remove_fillers
estimate_changed_nets placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set index 0
set tie_nets {}
foreach name $pins {
  set pin [get_pins $name]
  if {[dict exists $tie_pins $name]} {
    set iterm [sta::sta_to_db_pin $pin]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $tie_pins $name]] slew_patch_tie_$index]
    set net [odb::dbNet_create $block slew_patch_net_$index]
    set outputs 0
    foreach tie_pin [$tie getITerms] {
      if {[$tie_pin isOutputSignal]} {
        $tie_pin connect $net
        incr outputs
      }
    }
    if {$outputs != 1} {
      utl::error FLW 99 "slew patch: [dict get $tie_pins $name] has $outputs outputs"
    }
    dict set tie_nets [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    set box [$iterm getBBox]
    $tie setLocation [$box xMin] [$box yMin]
    $tie setPlacementStatus PLACED
    incr index
    continue
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins $pin \
    -buffer_name slew_patch_$index -net_name slew_patch_net_$index
  incr index
}

set_input_delay {*}$core -min -18 [get_ports out_ready]
set ready_buffers 0
foreach endpoint [ready_pins_short] {
  for {set step 0} {$step < 3} {incr step} {
    if {[get_property $endpoint slack_min] >= 3 || [get_property $endpoint slack_max] < 45} {
      break
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $endpoint] -load_pins $endpoint \
      -buffer_name ready_patch_$ready_buffers -net_name ready_patch_net_$ready_buffers
    incr ready_buffers
  }
  utl::info FLW 101 [format "%s: %d buffers, hold %.1f ps with the margin, setup %.1f ps" \
    [get_full_name $endpoint] $step [get_property $endpoint slack_min] [get_property $endpoint slack_max]]
}
set_input_delay {*}$core -min 0 [get_ports out_ready]

# SETUP REPAIR
# Sizes and Vt only, so that no net changes its pins but those of the resized
# cells, which are routed again
if {$setup_short} {
  repair_timing -setup -setup_margin 3 -repair_tns 100 -skip_buffering -skip_buffer_removal \
    -skip_gate_cloning -skip_pin_swap -verbose
}

# HOLD REPAIR
# As in the ECO stage, with 10 ps of setup margin
if {$hold_short} {
  repair_timing -hold -hold_margin 3 -setup_margin 10 -verbose
}

# The nets of new and resized cells are the ones to route again
set nets {}
set slew_nets {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
      if {[string match {slew_patch_*} $name] && [$iterm isOutputSignal]} {
        dict set slew_nets [$net getName] 1
      }
    }
  }
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
# The tie cells' old net keeps wires to the loads that it lost
set nets [dict merge $nets $tie_nets]
# Loads of one net share the input net of their buffers, so only the outputs are counted
if {[dict size $slew_nets] != [llength $pins]} {
  utl::error FLW 94 "slew patch: [dict size $slew_nets] nets driven by the new buffers, expected [llength $pins]"
}
utl::info FLW 96 "[llength $changed] new or resized cells, [dict size $nets] nets to route again"
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# ROUTE
detailed_route -output_drc $::env(STAGE_DIR)/reports/5_5_patch_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]

# FILL
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect
check_macros
check_supplies

report_figure $::env(STAGE_DIR)/reports/5_5_patch.txt router_violations $violations
report_figure $::env(STAGE_DIR)/reports/5_5_patch.txt patched_pins [llength $pins]
report_figure $::env(STAGE_DIR)/reports/5_5_patch.txt changed_cells [llength $changed]
write_db $::env(STAGE_DIR)/5_5_patch.odb
