source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/util.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/eco_parasitics.tcl
source $::env(FLOW_DIR)/kit_eco_report.tcl
source $::env(RELEASE_DIR)/release.tcl

# LEVEL
# The top reads the partition's views from its own ECO beside its SRAMs, and
# routes one layer higher
read_db $::env(FROZEN_DIR)/6_final.odb
if {$::env(ECO_LEVEL) eq "kahayan_rbf"} {
  set srams {fakeram7_2048x39 fakeram_256x128}
  set slow_libs [concat [lmap sram $srams {macro_lib $sram}] [list $::env(PART_ECO_DIR)/rbf_part_slow.lib]]
  set fast_libs [concat [lmap sram $srams {macro_lib $sram}] [list $::env(PART_ECO_DIR)/rbf_part_fast.lib]]
  set sdc $::env(TOP_SDC)
  set top_layer M7
} else {
  set srams {fakeram_256x64 fakeram_32x46}
  set slow_libs [lmap sram $srams {macro_lib $sram}]
  set fast_libs $slow_libs
  set sdc $::env(PART_SDC)
  set top_layer M6
}
read_release_libs $slow_libs $fast_libs
source $::env(RELEASE_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_dont_use $dont_use_patterns
set db [ord::get_db]
set block [ord::get_db_block]
set setup_margin 5
set hold_margin 3

# ROUTED PARASITICS
# The SPEF comes from the release's rules. The SDC measures the mean clock
# arrival as it is read, so it comes after the SPEF.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STAGE_DIR)/reports/kit_eco_before.spef
}
set ::clock_tree_built 1
read_sdc $sdc

# BEFORE
# Fill goes first, as in the frozen final stage's figures, and comes back at
# the end
remove_fillers
set withdrawn [release_withdrawn]
report_release_figures kit_eco_before $withdrawn

# FROZEN STATE
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set physical [concat TAPCELL_ASAP7_75t_L $fillers]

proc cell_states {} {
  global block physical
  set states {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $physical} {
      dict set states [$inst getName] [list $master [$inst getLocation] [$inst getOrient]]
    }
  }
  return $states
}

proc net_pins {} {
  global block
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    dict set pins [$net getName] [lsort [concat $names [lmap bterm [$net getBTerms] {$bterm getName}]]]
  }
  return $pins
}

# Signal nets with two pins or more and no wire
proc unwired_nets {} {
  set names {}
  dict for {name pins} [net_pins] {
    if {[llength $pins] >= 2 && [[$::block findNet $name] getWire] eq "NULL"} {
      lappend names $name
    }
  }
  return $names
}

proc pin_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

set frozen_cells [cell_states]
set frozen_unwired [unwired_nets]
utl::info FLW 121 "[dict size $frozen_cells] cells in the frozen database, [llength $frozen_unwired] nets of two pins or more without a wire"

# WITHDRAWN CELLS
# Each is replaced by the permitted cell of the same function, footprint
# family and pins that is nearest to it in Vt, then in drive. A cell of another
# Vt has the same pin shapes and keeps its wires, and any other replacement
# waits for the incremental route below.
set cell_name {^(.+?)x(\d*)(p\d+)?([A-Za-z]*)_ASAP7_75t_(SL|L|R)$}
proc drive_strength {whole fraction} {
  expr {($whole eq "" ? 0 : $whole) + ($fraction eq "" ? 0 : "0.[string range $fraction 1 end]")}
}
proc signal_pins {master} {
  lsort [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}}]
}
set vt_rank {SL 0 L 1 R 2}

# swapMaster stops the session on a cell that has no Liberty view, so a
# withdrawn cell is destroyed and made again under its name
proc replace_instance {inst master} {
  global block
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
}

set permitted {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![dict exists $withdrawn $name] && [regexp $cell_name $name -> root whole fraction tail vt]
        && [llength [get_lib_cells -quiet */$name]] > 0} {
      dict lappend permitted $root$tail $master
    }
  }
}

set found [withdrawn_instances $withdrawn]
set deferred {}
set replaced_in_place 0
foreach inst $found {
  set master [$inst getMaster]
  if {![regexp $cell_name [$master getName] -> root whole fraction tail vt]} {
    utl::error FLW 122 "withdrawn cell [$master getName] of [$inst getName] has no drive in its name"
  }
  set drive [drive_strength $whole $fraction]
  set choices {}
  foreach candidate [expr {[dict exists $permitted $root$tail] ? [dict get $permitted $root$tail] : {}}] {
    if {[signal_pins $candidate] ne [signal_pins $master]} {
      continue
    }
    regexp $cell_name [$candidate getName] -> - candidate_whole candidate_fraction - candidate_vt
    set candidate_drive [drive_strength $candidate_whole $candidate_fraction]
    lappend choices [list [expr {abs([dict get $vt_rank $candidate_vt] - [dict get $vt_rank $vt])}] \
      [expr {abs($candidate_drive - $drive)}] [expr {-$candidate_drive}] $candidate]
  }
  if {[llength $choices] == 0} {
    utl::error FLW 123 "no permitted cell with the function and pins of [$master getName] ([$inst getName])"
  }
  set choices [lsort -real -index 2 $choices]
  set choices [lsort -real -index 1 $choices]
  set choices [lsort -integer -index 0 $choices]
  set replacement [lindex $choices 0 3]
  utl::info FLW 124 "[$inst getName]: [$master getName] replaced by [$replacement getName]"
  if {[pin_shapes $master] eq [pin_shapes $replacement]} {
    replace_instance $inst $replacement
    incr replaced_in_place
  } else {
    dict set deferred [$inst getName] $replacement
  }
}
utl::info FLW 125 "[llength $found] withdrawn cells: $replaced_in_place replaced in place, [dict size $deferred] with new routes"

# VT SWAPS
# Setup is repaired at SS by Vt swaps alone first, each cell on the worst path
# of a late endpoint taking its next faster Vt while that helps the endpoint
# and leaves hold at FF no worse than the margin. The swaps keep the
# footprint, the pin shapes and the wires, and so the extracted parasitics
# too. They are made with swapMaster before the incremental route starts,
# since inside it the router takes every net of a swapped cell as changed,
# and repair_timing outside it stopped the session in the router's callback.
proc faster_twin {master} {
  global db withdrawn dont_use_patterns
  if {![regexp {^(.+_ASAP7_75t_)(R|L)$} [$master getName] -> base vt]} {
    return NULL
  }
  set name $base[dict get {R L L SL} $vt]
  foreach pattern $dont_use_patterns {
    if {[string match $pattern $name]} {
      return NULL
    }
  }
  if {[dict exists $withdrawn $name] || [llength [get_lib_cells -quiet */$name]] == 0} {
    return NULL
  }
  return [$db findMaster $name]
}

# Cells that drive the path's data pins, from the endpoint back to the
# launching register, macro or input, where the clock network begins
proc path_cells {path} {
  set cells {}
  foreach pin [$path pins] {
    set iterm [sta::sta_to_db_pin $pin]
    # A port ends the path at its start. Its is_clock property would stop the session.
    if {$iterm eq "NULL"} {
      if {[llength $cells] > 0} {
        break
      }
      continue
    }
    if {[get_property $pin is_clock]} {
      break
    }
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend cells [$iterm getInst]
    }
  }
  return $cells
}

proc hold_fast {} {
  sta::worst_slack_scene [sta::find_scene fast] min
}

# Each late endpoint takes, one at a time, the swap on its worst path that
# helps it most, until it has the margin
set vt_swaps {}
set refused {}
for {set pass 1} {$pass <= 10} {incr pass} {
  set progress 0
  # Path ends do not outlive a timing update, so only their pins are kept
  set endpoints [lmap end [find_timing_paths -path_delay max -scenes slow -group_path_count 10000 \
                             -endpoint_path_count 1 -slack_max 0] {$end pin}]
  foreach endpoint $endpoints {
    while {[set slack [get_property $endpoint slack_max]] < $setup_margin} {
      set best {}
      set best_slack [expr {$slack + 0.05}]
      set path [[lindex [find_timing_paths -to $endpoint -path_delay max -scenes slow] 0] path]
      foreach inst [path_cells $path] {
        set master [$inst getMaster]
        set twin [faster_twin $master]
        if {$twin eq "NULL" || [dict exists $refused [$inst getName]]} {
          continue
        }
        $inst swapMaster $twin
        set trial [get_property $endpoint slack_max]
        $inst swapMaster $master
        if {$trial > $best_slack} {
          set best [list $inst $twin]
          set best_slack $trial
        }
      }
      if {$best eq ""} {
        break
      }
      lassign $best inst twin
      set master [$inst getMaster]
      set hold [hold_fast]
      $inst swapMaster $twin
      if {[hold_fast] < min($hold, $hold_margin * 1e-12)} {
        $inst swapMaster $master
        dict set refused [$inst getName] 1
        continue
      }
      dict set vt_swaps [$inst getName] [$twin getName]
      set progress 1
    }
  }
  if {!$progress} {
    break
  }
}
utl::info FLW 131 [format "Vt swaps: %d cells, setup %.1f ps at SS" [dict size $vt_swaps] \
  [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]]
# The drivers of pins over their slew or capacitance limit take their next
# faster Vt too, where that lowers the count of misses and costs neither
# setup nor hold
proc electrical_misses {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

proc miss_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 1} {
        dict set pins $name $pin
      }
    }
  }
  return [dict values $pins]
}

proc miss_drivers {} {
  set drivers {}
  foreach pin [miss_pins] {
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    foreach driver $pin {
      set iterm [sta::sta_to_db_pin $driver]
      if {$iterm ne "NULL"} {
        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  return [dict values $drivers]
}

set misses [electrical_misses]
foreach inst [miss_drivers] {
  set master [$inst getMaster]
  set twin [faster_twin $master]
  if {$twin eq "NULL"} {
    continue
  }
  set setup [sta::worst_slack_scene [sta::find_scene slow] max]
  set hold [hold_fast]
  $inst swapMaster $twin
  if {[electrical_misses] < $misses && [sta::worst_slack_scene [sta::find_scene slow] max] >= min($setup, $setup_margin * 1e-12)
      && [hold_fast] >= min($hold, $hold_margin * 1e-12)} {
    dict set vt_swaps [$inst getName] [$twin getName]
    set misses [electrical_misses]
  } else {
    $inst swapMaster $master
  }
}
utl::info FLW 132 "Vt swaps: [dict size $vt_swaps] cells in all, $misses slew and capacitance misses left"

dict for {name state} $frozen_cells {
  set inst [$block findInst $name]
  set old_master [$db findMaster [lindex $state 0]]
  if {$inst eq "NULL" || [$inst getLocation] ne [lindex $state 1] ||
      ([[$inst getMaster] getName] ne [lindex $state 0] && [pin_shapes [$inst getMaster]] ne [pin_shapes $old_master])} {
    utl::error FLW 126 "Vt swaps: $name was removed, moved or given other pins"
  }
}

# REPAIR ON NEW ROUTES
# Whatever Vt swaps leave is repaired by upsizing, then by buffers, and hold at
# FF by buffers. Only the nets whose pins change are routed again.
set setup [expr {min([sta::worst_slack_scene [sta::find_scene slow] max], [sta::worst_slack_scene [sta::find_scene fast] max])}]
set hold [expr {min([sta::worst_slack_scene [sta::find_scene slow] min], [sta::worst_slack_scene [sta::find_scene fast] min])}]
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
utl::info FLW 127 [format "after Vt swaps: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
  [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slew_misses $capacitance_misses]

set rerouted {}
set violations 0
if {$setup < 0 || $hold < 0 || $slew_misses || $capacitance_misses || [dict size $deferred]} {
  set start_cells [cell_states]
  set start_pins [net_pins]
  estimate_changed_nets [expr {$::env(ECO_LEVEL) eq "kahayan_rbf" ? "placement" : "global_routing"}]

  dict for {name replacement} $deferred {
    replace_instance [$block findInst $name] $replacement
  }
  # TIE NETS
  # A tie cell that reaches loads across the block leaves them with slews of
  # nanoseconds, which buffers on the estimates did not mend (run kit-2).
  # Each such load gets a tie cell of its own beside it.
  set ties 0
  foreach pin [miss_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set tie [odb::dbInst_create $block [[$driver getInst] getMaster] kit_tie_$ties]
    set net [odb::dbNet_create $block kit_tie_net_$ties]
    $tie setLocation {*}[[$iterm getInst] getLocation]
    $tie setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $net
    [$tie findITerm [[$driver getMTerm] getName]] connect $net
    incr ties
  }
  utl::info FLW 133 "$ties loads of tie nets given a tie cell of their own"

  # SLEW AND CAPACITANCE
  # Each load pin over its limit gets a buffer of its own, and only a driver
  # that is still over a limit goes to the design repair. On routed nets whose
  # wires stay, the repair's buffering stopped on nets whose global route
  # reached one of their two pins (RSZ-0074).
  set load_buffers 0
  foreach pin [miss_pins] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock] == 0} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin \
        -buffer_name kit_slew_$load_buffers -net_name kit_slew_net_$load_buffers
      incr load_buffers
    }
  }
  utl::info FLW 134 "$load_buffers load pins over a limit given a buffer of their own, [electrical_misses] misses left"
  if {[electrical_misses]} {
    repair_design -slew_margin 20 -cap_margin 20
  }

  # The nets that change here are timed on estimates until the final
  # extraction, so these repairs keep twice the margin. Each runs only where
  # the slack that it repairs is still negative, to change as little as can
  # be. Setup is repaired by sizing alone, for the same reason as above.
  if {[sta::worst_slack_scene [sta::find_scene slow] max] < 0} {
    repair_timing -setup -setup_margin [expr {2 * $setup_margin}] -sequence sizeup,sizeup_match -skip_pin_swap \
      -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp -verbose
    repair_timing -setup -setup_margin [expr {2 * $setup_margin}] -skip_pin_swap -skip_gate_cloning -skip_buffering \
      -skip_buffer_removal -verbose
  }
  # At the top the hold repair keeps 12 ps of setup, as in the frozen ECO
  set hold [expr {min([hold_fast], [sta::worst_slack_scene [sta::find_scene slow] min])}]
  if {$hold < 0 && $::env(ECO_LEVEL) eq "kahayan_rbf"} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin 12 -verbose
  } elseif {$hold < 0} {
    repair_timing -hold -hold_margin $hold_margin -verbose
  }

  # Cells that kept their master and pins stay where they are
  set movable {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } elseif {[[$inst getMaster] getName] ni $physical} {
      lappend movable $inst
    }
  }
  # New and resized cells keep a site to each side. The padding is cleared
  # again, since the check after fill would hold the locked cells to it too.
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Nets of new, resized and moved cells, and nets whose pins changed
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] in $physical} {
      continue
    }
    if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] 1
      }
    }
  }
  dict for {name pins} [net_pins] {
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
      dict set nets $name 1
    }
  }
  set rerouted [dict keys $nets]
  foreach name $rerouted {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 128 "[llength $movable] new or resized cells, [llength $rerouted] nets to route again"
  global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/reports/kit_eco_congestion.rpt

  # ROUTE
  detailed_route -output_drc $::env(STAGE_DIR)/reports/kit_eco_drc.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]
}

# FILL
filler_placement $fillers
check_placement -verbose
global_connect
check_macros
check_supplies

# LOST WIRES
set unwired [unwired_nets]
set lost [lmap name $unwired {expr {$name in $frozen_unwired ? [continue] : $name}}]
if {[llength $lost] > 0} {
  utl::error FLW 129 "[llength $lost] nets of two pins or more lost their wires, first [lrange $lost 0 9]"
}

# CHANGES
set added 0
set resized 0
set vt_swapped 0
set moved 0
set after [cell_states]
dict for {name state} $after {
  if {![dict exists $frozen_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $frozen_cells $name] master location orient
  if {[lindex $state 0] ne $master} {
    incr resized
    if {[pin_shapes [$db findMaster $master]] eq [pin_shapes [$db findMaster [lindex $state 0]]]} {
      incr vt_swapped
    }
  }
  if {[lrange $state 1 2] ne [list $location $orient]} {
    incr moved
  }
}
set removed [llength [lmap name [dict keys $frozen_cells] {expr {[dict exists $after $name] ? [continue] : $name}}]]
set file $::env(STAGE_DIR)/reports/kit_eco.txt
file delete $file
report_figure $file withdrawn_found [llength $found]
report_figure $file cells_added $added
report_figure $file cells_removed $removed
report_figure $file cells_resized $resized
report_figure $file cells_vt_swapped $vt_swapped
report_figure $file cells_moved $moved
report_figure $file nets_rerouted [llength $rerouted]
report_figure $file router_violations $violations
report_figure $file unwired_nets [llength $unwired]
write_db $::env(STAGE_DIR)/5_kit_eco.odb
