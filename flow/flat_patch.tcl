source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/util.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/eco_parasitics.tcl

# FLAT TIMING AT THE TOP
# Port budgets count from the mean clock arrival of the registers that the
# timing sees. This level sees its own registers only, while flat timing sees
# those inside the partitions too, so the two launch the inputs from different
# registers and credit different shares of the clock path in common. On run
# clean-10 a top input read +7.9 ps of hold at FF here and -7.7 ps flat. The
# paths that flat timing found short of its targets are mended here: hold by
# buffers at the top-level pin of each path, and setup by Vt swaps on the
# worst path to it. This level measures each change, and it stops when the
# change covers the flat shortfall.
set source $::env(FLAT_SOURCE)
read_db $::env(STAGE_DIR)/$source.odb
set srams {fakeram7_2048x39 fakeram_256x128}
set slow_libs [concat [lmap sram $srams {macro_lib $sram}] [list $::env(FLAT_PART_DIR)/rbf_part_slow.lib]]
set fast_libs [concat [lmap sram $srams {macro_lib $sram}] [list $::env(FLAT_PART_DIR)/rbf_part_fast.lib]]
if {[info exists ::env(RELEASE_DIR)]} {
  source $::env(RELEASE_DIR)/release.tcl
  read_release_libs $slow_libs $fast_libs
  source $::env(RELEASE_DIR)/setRC.tcl
} else {
  read_kit_libs $slow_libs $fast_libs
  source $platform_dir/setRC.tcl
}
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_patterns
set db [ord::get_db]
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STAGE_DIR)/reports/${source}_flat.spef
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# FLAT SHORTFALLS
# Each file holds one mode and corner. A pin takes the largest shortfall that
# any of them gives it.
set hold_short {}
set setup_short {}
set inside 0
foreach file [lsort [glob $::env(STAGE_DIR)/reports/${source}_flat_*.txt]] {
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {![regexp {^(hold|setup) (\S+) (-?[\d.]+) (\S+)$} $line -> check pin slack endpoint]} {
      utl::error FLW 140 "flat patch: unparsed line '$line' in $file"
    }
    if {$pin eq "inside"} {
      utl::warn FLW 141 "flat patch: $check of $endpoint at $slack ps lies inside a partition ($file)"
      incr inside
      continue
    }
    set shortfall [expr {3.0 - $slack}]
    set table [expr {$check eq "hold" ? "hold_short" : "setup_short"}]
    if {![dict exists [set $table] $pin] || [dict get [set $table] $pin] < $shortfall} {
      dict set $table $pin $shortfall
    }
  }
  close $stream
}
utl::info FLW 142 "flat patch: [dict size $hold_short] pins short of hold, [dict size $setup_short] of setup, $inside inside a partition"
foreach pin [concat [dict keys $hold_short] [dict keys $setup_short]] {
  if {[llength [get_pins -quiet $pin]] != 1 && [llength [get_ports -quiet $pin]] != 1} {
    utl::error FLW 143 "flat patch: $pin not found at the top"
  }
}

set file $::env(STAGE_DIR)/reports/$::env(FLAT_STAGE).txt
file delete $file
if {[dict size $hold_short] == 0 && [dict size $setup_short] == 0} {
  report_figure $file flat_hold_pins 0
  report_figure $file flat_setup_pins 0
  report_figure $file changed_cells 0
  report_figure $file router_violations 0
  write_db $::env(STAGE_DIR)/$::env(FLAT_STAGE).odb
  exit
}

proc pin_object {name} {
  set pin [get_pins -quiet $name]
  expr {[llength $pin] == 1 ? $pin : [get_ports $name]}
}

proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    dict set pins [$net getName] [lsort [concat $names [lmap bterm [$net getBTerms] {$bterm getName}]]]
  }
  return $pins
}

remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_pins [net_pins]

# SETUP BY VT SWAPS
# Each cell on the worst path to the pin takes its next faster Vt while that
# helps the pin and leaves hold at FF no worse than 3 ps. The swaps keep the
# pin shapes and wires, so they are made on the extracted parasitics, before
# the incremental route starts.
proc faster_twin {master} {
  global db dont_use_patterns
  if {![regexp {^(.+_ASAP7_75t_)(R|L)$} [$master getName] -> base vt]} {
    return NULL
  }
  set name $base[dict get {R L L SL} $vt]
  foreach pattern $dont_use_patterns {
    if {[string match $pattern $name]} {
      return NULL
    }
  }
  if {[llength [get_lib_cells -quiet */$name]] == 0} {
    return NULL
  }
  return [$db findMaster $name]
}

proc path_cells {path} {
  set cells {}
  foreach pin [$path pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      if {[llength $cells] > 0} {
        break
      }
      continue
    }
    if {[get_property $pin is_clock]} {
      break
    }
    if {[$iterm getIoType] eq "OUTPUT" && ![[$iterm getInst] isBlock]} {
      lappend cells [$iterm getInst]
    }
  }
  return $cells
}

proc hold_fast {} {
  sta::worst_slack_scene [sta::find_scene fast] min
}

set vt_swaps 0
dict for {name shortfall} $setup_short {
  set pin [pin_object $name]
  set start [get_property $pin slack_max]
  while {[get_property $pin slack_max] - $start < $shortfall} {
    set best {}
    set best_slack [get_property $pin slack_max]
    set path [[lindex [find_timing_paths -to $pin -path_delay max -scenes slow] 0] path]
    foreach inst [path_cells $path] {
      set master [$inst getMaster]
      set twin [faster_twin $master]
      if {$twin eq "NULL"} {
        continue
      }
      $inst swapMaster $twin
      set trial [get_property $pin slack_max]
      $inst swapMaster $master
      if {$trial > $best_slack + 0.05} {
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
    if {[hold_fast] < min($hold, 3e-12)} {
      $inst swapMaster $master
      break
    }
    incr vt_swaps
  }
  set gained [expr {[get_property $pin slack_max] - $start}]
  utl::info FLW 144 [format "%s: setup %.1f ps short flat, %.1f ps gained here" $name $shortfall $gained]
  if {$gained < $shortfall} {
    utl::warn FLW 145 [format "%s: the Vt swaps gained %.1f of %.1f ps" $name $gained $shortfall]
  }
}

# HOLD BY BUFFERS
# Each short pin gets buffers of its own, up to four, while its setup keeps
# 25 ps here, which covers the difference between this level and flat timing.
# The new nets are estimated from placement, as in the top's other repairs.
estimate_changed_nets placement
set hold_buffers 0
dict for {name shortfall} $hold_short {
  set pin [pin_object $name]
  set start [get_property $pin slack_min]
  set count 0
  while {[get_property $pin slack_min] - $start < $shortfall && $count < 4 && [get_property $pin slack_max] >= 25} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
      -buffer_name flat_hold_$hold_buffers -net_name flat_hold_net_$hold_buffers
    incr hold_buffers
    incr count
  }
  set gained [expr {[get_property $pin slack_min] - $start}]
  utl::info FLW 146 [format "%s: hold %.1f ps short flat, %d buffers, %.1f ps gained, setup %.1f ps here" \
    $name $shortfall $count $gained [get_property $pin slack_max]]
  if {$gained < $shortfall} {
    utl::warn FLW 147 [format "%s: the buffers gained %.1f of %.1f ps" $name $gained $shortfall]
  }
}

# PLACEMENT
# Only new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ROUTE
# The nets of new cells, and nets whose pins changed
set nets {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name pins} [net_pins] {
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
    dict set nets $name [$block findNet $name]
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 148 "flat patch: $vt_swaps Vt swaps, $hold_buffers hold buffers, [dict size $nets] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(STAGE_DIR)/reports/$::env(FLAT_STAGE)_drc.rpt -verbose 1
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

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] in [concat $fillers TAPCELL_ASAP7_75t_L]} {
    continue
  }
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
report_figure $file flat_hold_pins [dict size $hold_short]
report_figure $file flat_setup_pins [dict size $setup_short]
report_figure $file changed_cells $changed
report_figure $file router_violations $violations
write_db $::env(STAGE_DIR)/$::env(FLAT_STAGE).odb
