source [file join [file dirname [info script]] results.tcl]

# SETTINGS
set level $::env(CHECK_LEVEL)
set verdict_name FLOORPLAN
set verdict_subject $level
set database $::env(CHECK_DATABASE)
set settings_files [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : ""}]

set utilization_band {48.0 56.0}    ;# percent, cells, taps and macros over the core
set edge_tolerance 1.0              ;# um between a macro and the core edge it stands on
set channel_limit 12.0              ;# um between neighbouring partitions
set aspect_limit 1.5
set chain_spread 0.10               ;# the longest chain of a clock over its shortest, beyond one flop

if {$level eq "rbf_part"} {
  set routing_layers {M2 M6}
  set chain_clocks {0 clk 1 clk 2 clk 3 clk}
} elseif {$level eq "kahayan_rbf"} {
  set routing_layers {M2 M7}
  set chain_clocks {16 clk 17 clk 18 ring_clk}
} else {
  give_up floorplan/$level "unknown level"
}

# DATABASE
# A DEF is read with the kit's LEFs and the SRAMs' and the partition's abstracts.
if {[string match *.def $database]} {
  set platform $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $platform/asap7_tech_1x_201209.lef
  foreach lef [glob $platform/asap7sc7p5t_28_*_1x_220121a.lef $platform/fakeram*.lef] {
    read_lef $lef
  }
  if {[info exists ::env(CHECK_LEFS)]} {
    foreach lef $::env(CHECK_LEFS) {
      read_lef $lef
    }
  }
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# UTILIZATION
# Fill and decap cells (class CORE SPACER) are left out, so that the routed database reads as the
# placed one does.
if {$level eq "rbf_part"} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  if {$core_area <= 0} {
    result floorplan/$level/utilization 0 "the database has no rows, so no core"
  } else {
    set percent [expr {100.0 * $area / $core_area}]
    lassign $utilization_band low high
    result floorplan/$level/utilization [expr {$percent >= $low && $percent <= $high}] \
      [format "%.1f%% of %.0f um2 (band %g to %g%%)" $percent $core_area $low $high]
  }
}

# OUTLINE
if {$level eq "kahayan_rbf"} {
  set width [um [$die dx]]
  set height [um [$die dy]]
  set aspect [expr {max($width, $height) / max(min($width, $height), 1e-9)}]
  result floorplan/$level/aspect [expr {$aspect <= $aspect_limit}] [format "%.1f x %.1f um, aspect %.2f (at most %g)" \
    $width $height $aspect $aspect_limit]
}

# PIN SIDES AND LANE ORDER
# Lane pins lie on the north edge, lane 0 at the west, every other signal pin on the south edge.
set misplaced {}
set lane_span {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set box [$bterm getBBox]
  set edges {}
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  foreach {edge touches} [list north [expr {[$box yMax] == [$die yMax]}] south [expr {[$box yMin] == [$die yMin]}] \
                             west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}]] {
    if {$touches} {
      lappend edges $edge
    }
  }
  set lane -1
  if {[regexp {^lane_valid\[(\d+)\]$} $name -> index]} {
    set lane $index
  } elseif {[regexp {^lane_data\[(\d+)\]$} $name -> index]} {
    set lane [expr {$index / 10}]
  }
  set wanted [expr {$lane >= 0 ? "north" : "south"}]
  if {$edges ne $wanted} {
    lappend misplaced "$name on [expr {$edges eq "" ? "no edge" : [join $edges /]}], planned $wanted"
  }
  if {$lane >= 0} {
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[dict exists $lane_span $lane]} {
      lassign [dict get $lane_span $lane] west east
      dict set lane_span $lane [list [expr {min($west, $centre)}] [expr {max($east, $centre)}]]
    } else {
      dict set lane_span $lane [list $centre $centre]
    }
  }
}
result floorplan/$level/pin_sides [expr {[llength $misplaced] == 0}] [expr {[llength $misplaced] == 0 ? \
  "$signal_pins signal pins on their planned edges" : "[llength $misplaced] pins: [join [lrange $misplaced 0 4] {, }]"}]

set out_of_order {}
set lanes [lsort -integer [dict keys $lane_span]]
foreach lane [lrange $lanes 0 end-1] next [lrange $lanes 1 end] {
  if {[lindex [dict get $lane_span $lane] 1] >= [lindex [dict get $lane_span $next] 0]} {
    lappend out_of_order "lane $lane reaches east of lane $next"
  }
}
result floorplan/$level/lane_order [expr {[llength $lanes] > 0 && [llength $out_of_order] == 0}] [expr {[llength $lanes] == 0 ? \
  "no lane pins" : [llength $out_of_order] == 0 ? "[llength $lanes] lanes west to east" : [join [lrange $out_of_order 0 4] {, }]}]

# ROUTING LAYERS
# The flow's settings give the signal layers, clock nets stay within them, and so does every pin.
set level_of {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set level_of [$layer getName] [$layer getRoutingLevel]
  }
}
lassign $routing_layers bottom top
set found {}
set wrong {}
foreach file $settings_files {
  set stream [open $file]
  set text [read $stream]
  close $stream
  foreach {setting low high} [regexp -all -inline {set_routing_layers\s[^\n]*-signal\s+\{?(M\d)-(M\d)} $text] {
    lappend found [list $file $setting $low $high]
  }
  foreach {setting low high} [regexp -all -inline {set_routing_layers\s[^\n]*-clock\s+\{?(M\d)-(M\d)} $text] {
    if {[dict get $level_of $low] < [dict get $level_of $bottom] || [dict get $level_of $high] > [dict get $level_of $top]} {
      lappend wrong "[file tail $file] sets '[regsub -all {\s+} $setting { }]'"
    }
  }
  foreach {setting side layer} [regexp -all -inline {(MIN|MAX)_ROUTING_LAYER\s*[?:]?=\s*(M\d)} $text] {
    lappend found [list $file $setting [expr {$side eq "MIN" ? $layer : ""}] [expr {$side eq "MAX" ? $layer : ""}]]
  }
}
foreach entry $found {
  lassign $entry file setting low high
  if {($low ne "" && $low ne $bottom) || ($high ne "" && $high ne $top)} {
    lappend wrong "[file tail $file] sets '[regsub -all {\s+} $setting { }]'"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[dict get $level_of $layer] < [dict get $level_of $bottom] || [dict get $level_of $layer] > [dict get $level_of $top]} {
        lappend wrong "pin [$bterm getName] on $layer"
      }
    }
  }
}
if {[llength $found] == 0} {
  result floorplan/$level/routing_layers 0 "no setting of the signal layers in: $settings_files"
} else {
  result floorplan/$level/routing_layers [expr {[llength $wrong] == 0}] [expr {[llength $wrong] == 0 ? \
    "$bottom to $top in [llength $found] settings and every pin" : "planned $bottom to $top: [join [lrange $wrong 0 4] {, }]"}]
}

# MACROS
# Partition: the even and odd banks of subapertures 0 to 7 on the west edge in MY, those of 8 to 15
# on the east edge in R0, pins facing the spine, and the two coefficient memories back to back in
# the spine, the west one in R0 and the east one in MY. Top: the partitions in R0 west to east, the line table on the
# east edge in R0, the output buffer in MY.
set macro_faults {}
set macro_count 0
proc on_edge {box edge} {
  global core edge_tolerance
  set gap [dict get [list west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}]] $edge]
  return [expr {[um $gap] >= -0.0005 && [um $gap] <= $edge_tolerance}]
}
set partitions {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  set planned {}
  if {$master eq "fakeram_256x64" && [regexp {(even|odd)([01])} $name -> parity half]} {
    set planned [expr {$half == 0 ? {west MY} : {east R0}}]
  } elseif {$master eq "fakeram_256x64"} {
    lappend macro_faults "$name is a history bank with no bank name"
    continue
  } elseif {$master eq "fakeram_32x46"} {
    set west [expr {[$box xMin] + [$box xMax] < [$core xMin] + [$core xMax]}]
    set planned [expr {$west ? {{} R0} : {{} MY}}]
  } elseif {$master eq "fakeram7_2048x39"} {
    set planned {east R0}
  } elseif {$master eq "fakeram_256x128"} {
    set planned {{} MY}
  } elseif {$master eq "rbf_part"} {
    set planned {{} R0}
    lappend partitions [list [$box xMin] $name $box]
  } else {
    continue
  }
  incr macro_count
  lassign $planned edge wanted
  if {$orient ne $wanted} {
    lappend macro_faults "$name in $orient, planned $wanted"
  }
  if {$edge ne "" && ![on_edge $box $edge]} {
    lappend macro_faults "$name is not on the $edge edge"
  }
}
set channels {}
set wide_channels {}
if {$level eq "kahayan_rbf"} {
  set previous ""
  set index 0
  foreach entry [lsort -integer -index 0 $partitions] {
    lassign $entry x name box
    if {$name ne "u_part$index"} {
      lappend macro_faults "$name stands at position $index from the west"
    }
    if {$previous ne ""} {
      set channel [um [expr {[$box xMin] - [$previous xMax]}]]
      lappend channels [format %.1f $channel]
      if {$channel > $channel_limit} {
        lappend wide_channels [format "channel west of %s is %.1f um" $name $channel]
      }
    }
    set previous $box
    incr index
  }
  if {[llength $partitions] != 4} {
    lappend macro_faults "[llength $partitions] partitions, planned 4"
  }
}
result floorplan/$level/macros [expr {$macro_count > 0 && [llength $macro_faults] == 0}] [expr {$macro_count == 0 ? "no macros found" : \
  [llength $macro_faults] == 0 ? "$macro_count macros as planned" : [join [lrange $macro_faults 0 4] {, }]}]

# CHANNELS
if {$level eq "kahayan_rbf"} {
  result floorplan/$level/channels [expr {[llength $channels] == 3 && [llength $wide_channels] == 0}] \
    [expr {[llength $channels] != 3 ? "[llength $channels] channels, planned 3" : [llength $wide_channels] ? \
    [join $wide_channels {, }] : "[join $channels {, }] um (at most $channel_limit)"}]
}

# PLL KEEP-OUT
# A square of a fifth of the block's width in the north-east corner holds no cell, pin shape or
# supply wire, and blockages keep placement and every routing layer out of it. Signal wires are
# kept out by the routing blockages, which are checked instead of the wires.
if {$level eq "kahayan_rbf"} {
  set side [expr {[$die dx] / 5}]
  set keep_out [list [expr {[$die xMax] - $side}] [expr {[$die yMax] - $side}] [$die xMax] [$die yMax]]
  proc overlaps {box} {
    lassign $::keep_out x0 y0 x1 y1
    return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
  }
  proc covers {box} {
    lassign $::keep_out x0 y0 x1 y1
    return [expr {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1}]
  }
  set intruders {}
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox]]} {
      lappend intruders [$inst getName]
    }
  }
  # A supply pin's bounding box can span the die, so each of its shapes is looked at.
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[overlaps $box]} {
          lappend intruders "pin [$bterm getName] on [[$box getTechLayer] getName]"
          break
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[overlaps $wire]} {
          lappend intruders "[$net getName] on [[$wire getTechLayer] getName]"
          break
        }
      }
    }
  }
  set placement_blocked 0
  foreach blockage [$block getBlockages] {
    if {[covers [$blockage getBBox]]} {
      set placement_blocked 1
    }
  }
  set open_layers [dict keys $level_of]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[covers $box]} {
      set open_layers [lsearch -all -inline -not -exact $open_layers [[$box getTechLayer] getName]]
    }
  }
  set faults [lrange $intruders 0 4]
  if {!$placement_blocked} {
    lappend faults "no placement blockage covers it"
  }
  if {[llength $open_layers]} {
    lappend faults "no routing blockage on [join $open_layers { }]"
  }
  result floorplan/$level/keep_out [expr {[llength $faults] == 0}] [format "%.1f um square: %s" [um $side] \
    [expr {[llength $faults] == 0 ? "clear and blocked" : [join $faults {, }]}]]
}

# SCAN CHAINS
# Each chain runs from scan_in[c] to scan_out[c] through scan flops of one clock, every scan flop
# is on exactly one chain, and chains of one clock are of about equal length. Buffers and
# inverters on the way are followed.
proc is_repeater {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {^(BUF|INV|HB)} [$master getName]]}]
}
proc repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The scan inputs and scan_out ports that a net reaches through repeaters, the nearest first
proc chain_stops {net} {
  global scan_flops
  set nets [list $net]
  for {set depth 0} {[llength $nets] && $depth < 64} {incr depth} {
    set stops {}
    set further {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend stops [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
          continue
        } elseif {[[$iterm getMTerm] getName] eq "SI" && [dict exists $scan_flops [$inst getName]]} {
          lappend stops [list flop $inst]
        } elseif {[is_repeater $inst]} {
          lappend further [repeater_output $inst]
        }
      }
    }
    if {[llength $stops]} {
      return $stops
    }
    set nets [lsearch -all -inline -not -exact $further NULL]
  }
  return {}
}

proc repeater_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The input port that drives a net, through repeaters and clock gates
proc source_port {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    } elseif {[is_repeater $driver]} {
      set net [repeater_input $driver]
    } elseif {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      break
    }
  }
  return ""
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    dict set scan_flops [$inst getName] $inst
  } elseif {[regexp {^DFF[HL]Q} $master]} {
    lappend plain_flops [$inst getName]
  }
}

if {[dict size $scan_flops] == 0} {
  result floorplan/$level/scan_chains 0 "no scan flops yet"
} else {
  set faults {}
  if {[llength $plain_flops]} {
    lappend faults "[llength $plain_flops] flops have no scan twin, first [lindex $plain_flops 0]"
  }
  foreach {name inst} $scan_flops {
    if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      lappend faults "$name SE is not on scan_en"
      break
    }
  }
  set visited {}
  set lengths {}
  foreach {chain clock} $chain_clocks {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL"} {
      lappend faults "no port scan_in\[$chain\]"
      continue
    }
    set net [$input getNet]
    set length 0
    set ended ""
    set clocks {}
    while {$net ne "NULL"} {
      set stops [chain_stops $net]
      set net NULL
      if {[llength $stops] != 1} {
        if {[llength $stops] > 1} {
          lappend faults "chain $chain forks after $length flops"
        }
        break
      }
      lassign [lindex $stops 0] kind stop
      if {$kind eq "port"} {
        set ended $stop
        break
      }
      if {[dict exists $visited [$stop getName]]} {
        lappend faults "chain $chain meets [$stop getName] twice"
        break
      }
      dict set visited [$stop getName] $chain
      incr length
      dict set clocks [source_port [[$stop findITerm CLK] getNet]] 1
      set net [[$stop findITerm QN] getNet]
    }
    if {$ended ne "scan_out\[$chain\]"} {
      lappend faults "chain $chain ends at [expr {$ended eq "" ? "no port" : $ended}] after $length flops"
    }
    if {[dict keys $clocks] ne $clock} {
      lappend faults "chain $chain has clocks [join [dict keys $clocks] {, }], planned $clock"
    }
    dict lappend lengths $clock $length
  }
  set missing [expr {[dict size $scan_flops] - [dict size $visited]}]
  if {$missing > 0} {
    lappend faults "$missing scan flops on no chain"
  }
  dict for {clock counts} $lengths {
    set shortest [tcl::mathfunc::min {*}$counts]
    set longest [tcl::mathfunc::max {*}$counts]
    if {$longest > $shortest * (1 + $chain_spread) + 1} {
      lappend faults "chains on $clock hold $shortest to $longest flops"
    }
  }
  result floorplan/$level/scan_chains [expr {[llength $faults] == 0}] [expr {[llength $faults] == 0 ? \
    "[dict size $scan_flops] scan flops, chains of [join [concat {*}[dict values $lengths]] {, }]" : [join [lrange $faults 0 4] {, }]}]
}

verdict
