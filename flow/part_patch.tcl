source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/util.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/eco_parasitics.tcl

# The ECO repairs on estimates for the nets that it changes, and then routes
# every signal wire again, so its hold can come out short on the extracted
# routes (-1.6 ps at FF in run flat-1, where the repair's estimates read
# +3.0 ps). This stage repairs hold at FF on the extracted routes, by Vt
# swaps first and then by buffers, with setup at SS by sizing and any slew
# miss, and routes only the nets that change.
read_db $::env(STAGE_DIR)/5_4_eco.odb
set srams {fakeram_256x64 fakeram_32x46}
set libs [lmap sram $srams {macro_lib $sram}]
read_kit_libs $libs $libs
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use $dont_use_patterns
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STAGE_DIR)/reports/5_5_patch_before.spef
}
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)

set hold_target 4e-12
set hold [sta::worst_slack_scene [sta::find_scene fast] min]
set setup [sta::worst_slack_scene [sta::find_scene slow] max]
set slew_misses [sta::max_slew_violation_count]
utl::info FLW 150 [format "routed ECO: setup %.1f ps at SS, hold %.1f ps at FF, %d slew misses" \
  [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slew_misses]
set file $::env(STAGE_DIR)/reports/5_5_patch.txt
file delete $file
if {$hold >= $hold_target && $setup >= 0 && $slew_misses == 0} {
  report_figure $file changed_cells 0
  report_figure $file router_violations 0
  write_db $::env(STAGE_DIR)/5_5_patch.odb
  exit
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

# HOLD BY VT
# Each cell on the worst hold path of a short endpoint takes its next slower
# Vt while that helps the endpoint and costs setup at SS nothing below 3 ps.
# A swap keeps the pin shapes and wires, so it is timed on the extraction and
# routes nothing.
proc slower_twin {master} {
  global dont_use_patterns
  if {![regexp {^(.+_ASAP7_75t_)(SL|L)$} [$master getName] -> base vt]} {
    return NULL
  }
  set name $base[dict get {SL L L R} $vt]
  foreach pattern $dont_use_patterns {
    if {[string match $pattern $name]} {
      return NULL
    }
  }
  if {[llength [get_lib_cells -quiet */$name]] == 0} {
    return NULL
  }
  return [[ord::get_db] findMaster $name]
}

proc hold_path_cells {path} {
  set cells {}
  foreach pin [$path pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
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

proc setup_slow {} {
  sta::worst_slack_scene [sta::find_scene slow] max
}

set vt_swaps 0
set target_ps [expr {$hold_target * 1e12}]
set endpoints [lmap end [find_timing_paths -path_delay min -scenes fast -group_path_count 10000 \
                           -endpoint_path_count 1 -slack_max $target_ps] {$end pin}]
foreach endpoint $endpoints {
  while {[get_property $endpoint slack_min] < $target_ps} {
    set path [[lindex [find_timing_paths -to $endpoint -path_delay min -scenes fast] 0] path]
    set swapped 0
    foreach inst [hold_path_cells $path] {
      set master [$inst getMaster]
      set twin [slower_twin $master]
      if {$twin eq "NULL"} {
        continue
      }
      set hold [get_property $endpoint slack_min]
      set setup [setup_slow]
      $inst swapMaster $twin
      if {[get_property $endpoint slack_min] > $hold + 0.05 && [setup_slow] >= min($setup, 3e-12)} {
        incr vt_swaps
        set swapped 1
        break
      }
      $inst swapMaster $master
    }
    if {!$swapped} {
      break
    }
  }
}
set hold [sta::worst_slack_scene [sta::find_scene fast] min]
utl::info FLW 152 [format "hold by Vt: %d cells to a slower Vt, hold %.1f ps at FF, setup %.1f ps at SS" \
  $vt_swaps [expr {$hold * 1e12}] [expr {[setup_slow] * 1e12}]]

# The swaps keep every wire and the fill
if {$hold >= $hold_target && [setup_slow] >= 0 && $slew_misses == 0} {
  report_figure $file changed_cells $vt_swaps
  report_figure $file router_violations 0
  write_db $::env(STAGE_DIR)/5_5_patch.odb
  exit
}

# REPAIR
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set start_pins [net_pins]
estimate_changed_nets
if {$slew_misses} {
  repair_design -slew_margin 20 -cap_margin 20
}
if {$setup < 0} {
  repair_timing -setup -setup_margin 3 -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -verbose
}
if {[sta::worst_slack_scene [sta::find_scene fast] min] < $hold_target} {
  repair_timing -hold -hold_margin [expr {$hold_target * 1e12}] -setup_margin 3 -verbose
}

# PLACEMENT
# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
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
# The nets of new and resized cells, and nets whose pins changed
set nets {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  incr changed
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
# The router finds new access points for every cell on those nets, and one
# such flop's scan enable pin had none while its old wire stayed (DRT-1231,
# run flat-1), so every signal net of those cells is routed again as well
set touched {}
dict for {name net} $nets {
  foreach iterm [$net getITerms] {
    dict set touched [[$iterm getInst] getName] [$iterm getInst]
  }
}
dict for {name inst} $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 151 "$changed new or resized cells, [dict size $nets] nets to route again"
global_route -end_incremental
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

report_figure $file changed_cells [expr {$changed + $vt_swaps}]
report_figure $file router_violations $violations
write_db $::env(STAGE_DIR)/5_5_patch.odb
