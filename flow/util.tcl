proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# The kit's scan flops have only QN, like the flops that they replace
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_(ASAP7_75t_[LR])$} $master_name -> edge drive suffix]} {
    return SDF${edge}x${drive}_$suffix
  }
  return ""
}

# Port names matching each pattern, buses in bit order
proc bus_bits {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        set index [expr {[regexp {\[(\d+)\]$} $name -> bit] ? $bit : -1}]
        lappend bits [list $index $name]
      }
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

# Evenly spaced on the layer's tracks, west to east
proc place_edge_pins {names edge layer margin {x_from ""} {x_to ""}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [ord::dbu_to_microns [$tech_layer getPitch]]
  set offset [ord::dbu_to_microns [$tech_layer getOffset]]
  set width [ord::dbu_to_microns [$tech_layer getWidth]]
  if {$x_from eq ""} {
    set x_from [expr {[ord::dbu_to_microns [$die xMin]] + $margin}]
    set x_to [expr {[ord::dbu_to_microns [$die xMax]] - $margin}]
  }
  set y [ord::dbu_to_microns [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]]
  set count [llength $names]
  set step [expr {$count > 1 ? ($x_to - $x_from) / ($count - 1) : 0}]
  set index 0
  foreach name $names {
    set x [expr {$x_from + $index * $step}]
    set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width 0.2] \
      -force_to_die_boundary -placed_status
    incr index
  }
}

# Rows shorter than the tap rule can serve, or left without a tap, go with
# the taps in them
proc remove_short_rows {tap_cell min_width} {
  set block [ord::get_db_block]
  set taps_by_row {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
      dict lappend taps_by_row [[$inst getBBox] yMin] $inst
    }
  }
  set min_width [ord::microns_to_dbu $min_width]
  set removed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set inside {}
    set taps [expr {[dict exists $taps_by_row [$box yMin]] ? [dict get $taps_by_row [$box yMin]] : {}}]
    foreach tap $taps {
      set tap_box [$tap getBBox]
      if {[$tap_box yMin] == [$box yMin] && [$tap_box xMin] >= [$box xMin] && [$tap_box xMax] <= [$box xMax]} {
        lappend inside $tap
      }
    }
    if {[$box dx] < $min_width || [llength $inside] == 0} {
      foreach tap $inside {
        odb::dbInst_destroy $tap
      }
      odb::dbRow_destroy $row
      incr removed
    }
  }
  utl::info FLW 10 "removed $removed rows shorter than [ord::dbu_to_microns $min_width] um or without a tap"
}

proc report_figure {file name value} {
  set stream [open $file a]
  puts $stream "$name $value"
  close $stream
  puts "FIGURE $name $value"
}

# Port budgets count from the mean clock arrival at the registers, which the
# SDC measures as it is read. The clocks are made first, so that the estimate
# gives the tree its clock wires, and the SDC then measures on them.
proc read_sdc_on_tree {sdc parasitics} {
  foreach port {clk ring_clk} {
    if {[get_ports -quiet $port] ne "" && [get_clocks -quiet $port] eq ""} {
      create_clock -name $port -period 1000 [get_ports $port]
    }
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -$parasitics
  set ::clock_tree_built 1
  read_sdc $sdc
}
