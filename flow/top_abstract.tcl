source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/util.tcl
source $::env(FLOW_DIR)/handoff_kit.tcl

# One corner a session, as for the partition's views. The kit has one set of
# extraction rules, so the typical session reads the slow SPEF.
set corner $::env(HANDOFF_CORNER)
set design $::env(HANDOFF_DESIGN)
set out_dir $::env(HANDOFF_OUT)
set work_dir $::env(HANDOFF_WORK)
read_db $::env(HANDOFF_DB)
set views [expr {[info exists ::env(HANDOFF_PART_DIR)] ? [list $::env(HANDOFF_PART_DIR)/rbf_part_$corner.lib] : {}}]
read_handoff_libs $views $corner
check_handoff_masters
read_spef [string map [list CORNER [expr {$corner eq "typical" ? "slow" : $corner}]] $::env(HANDOFF_SPEF)]

# The hand-off SDC names its reference registers and propagates the clocks.
# The sign-off helper is sourced only for its guard, since OpenSTA crashes
# some time after an input delay with a reference pin is replaced.
source /opt/signoff/sdc.tcl
read_sdc $::env(HANDOFF_SDC)

# CLOCK SLEW
# The arcs are tables of load only, so they are read at one clock slew, the
# one that the block's own tree brings to the partitions' clock pins.
set clock_of {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of [get_full_name $source] [get_name $clock]
  }
}
set_input_transition [dict get {slow 32 typical 28 fast 25} $corner] [get_ports [dict keys $clock_of]]
set raw $work_dir/${design}_${corner}_raw.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $raw

set stream [open $raw]
set lines [split [read $stream] "\n"]
close $stream
regexp {index_1\("([^"]+)"\)} [lsearch -inline -regexp $lines {^\s+index_1}] -> loads
set loads [lmap load [split $loads ,] {string trim $load}]

# Each port's clock pins, from the writer's arcs. A port with arcs to both
# clocks keeps the writer's arcs, since its slack can't be told apart by clock.
set related {}
foreach line $lines {
  if {[regexp {^\s+pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {related_pin : "([^"]+)"} $line -> related_pin] && [dict exists $clock_of $related_pin]} {
    dict set related $pin $related_pin 1
  }
}
set clock_pin_of {}
dict for {port clock_pins} $related {
  if {[dict size $clock_pins] == 1} {
    dict set clock_pin_of $port [dict keys $clock_pins]
  } else {
    utl::info FLW 130 "$port keeps the writer's arcs, related to [dict keys $clock_pins]"
  }
}

# ARCS AGAINST THE CLOCK SOURCE
# From here every input arrives and every output is required at its clock's
# edge at the port, so that a slack is the arc itself.
set inputs {}
set outputs {}
dict for {port clock_pin} $clock_pin_of {
  set clock [dict get $clock_of $clock_pin]
  set object [get_ports $port]
  if {[get_property $object direction] eq "input"} {
    set_input_delay 0 -clock $clock $object
    lappend inputs $object
  } else {
    set_output_delay 0 -clock $clock $object
    lappend outputs $object
  }
}
foreach clock [all_clocks] {
  set_clock_uncertainty 0 $clock
}

# EARLY OUTPUT ARCS
# The writer takes the late arrival for every output, and the chip reads the
# fast view for hold, so its clock-to-output arcs are the early arrivals.
set early {}
if {$corner eq "fast"} {
  foreach load $loads {
    set_load $load $outputs
    foreach port $outputs {
      foreach edge {rise fall} {
        set name [get_full_name $port]
        dict lappend early $name/[dict get $clock_pin_of $name]/$edge [format %.5f [get_property $port slack_min_$edge]]
      }
    }
  }
}

# INPUT CHECK ARCS
# A derate in the chip reaches delay arcs only, so the inputs' setup and hold
# arcs take the block's own 5%. Hold is read with sharp edges, and setup at
# the slew budget that the view gives as each input's max_transition. The
# budget is what the sign-off's BUFx4 driving cell gives into 11.5 fF at SS.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set slew_budget 40
set checks {}
foreach port $inputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set hold [get_property $port slack_min_$edge]
    if {abs($hold) < 1e6} {
      dict set checks $name/[dict get $clock_pin_of $name]/hold_rising/$edge [format %.5f [expr {-$hold}]]
    }
  }
}
set_input_transition $slew_budget $inputs
foreach port $inputs {
  set name [get_full_name $port]
  set clock_pin [dict get $clock_pin_of $name]
  set period [get_property [get_clocks [dict get $clock_of $clock_pin]] period]
  foreach edge {rise fall} {
    set setup [get_property $port slack_max_$edge]
    if {abs($setup) < 1e6} {
      dict set checks $name/$clock_pin/setup_rising/$edge [format %.5f [expr {$period - $setup}]]
    }
  }
}

# VIEW
# Every input but the clocks carries the slew budget, also those without arcs
set budgeted {}
foreach port [all_inputs] {
  if {![dict exists $clock_of [get_full_name $port]]} {
    lappend budgeted [get_full_name $port]
  }
}
set view {}
set replaced 0
set pin ""
set related_pin ""
foreach line $lines {
  if {[regexp {^\s+pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
    set related_pin ""
  } elseif {[regexp {^\s+bus\(} $line]} {
    set pin ""
  } elseif {[regexp {related_pin : "([^"]+)"} $line -> related_pin]} {
  } elseif {[regexp {^(\s+)capacitance : } $line -> indent] && $pin in $budgeted} {
    lappend view $line
    set line "${indent}max_transition : $slew_budget;"
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s+(rise|fall)_constraint\(} $line -> edge]} {
    set table $pin/$related_pin/$type/$edge
  } elseif {[regexp {^\s+cell_(rise|fall)\(} $line -> edge]} {
    set table $pin/$related_pin/$edge
  } elseif {[regexp {^(\s+values\(")[^"]+("\);)$} $line -> head tail]} {
    if {[dict exists $checks $table]} {
      set line $head[dict get $checks $table]$tail
      incr replaced
    } elseif {[dict exists $early $table] && [::tcl::mathfunc::max {*}[lmap value [dict get $early $table] {expr {abs($value)}}]] < 1e6} {
      set line $head[join [dict get $early $table] ,]$tail
      incr replaced
    }
    set table ""
  }
  lappend view $line
}
set stream [open $out_dir/${design}_$corner.lib w]
puts -nonewline $stream [join $view "\n"]
close $stream
utl::info FLW 126 "${design}_$corner.lib: $replaced tables taken from the block's own timing"

# LEF
# The writer obstructs every occupied layer over the extent of its shapes,
# the keep-out included. The keep-out is left free on every layer for the PLL
# that the chip places there. M9 holds nothing but the supply straps, which
# are the block's pins, and the pad layer above it only the keep-out, so the
# chip's feeds reach the straps.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set keep_out ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set keep_out $box
    }
  }
  if {$keep_out eq ""} {
    utl::error FLW 127 "no keep-out blockage at the north-east corner of [file tail $::env(HANDOFF_DB)]"
  }
  set x [ord::dbu_to_microns [$keep_out xMin]]
  set y [ord::dbu_to_microns [$keep_out yMin]]
  set width [ord::dbu_to_microns [$die xMax]]
  set height [ord::dbu_to_microns [$die yMax]]
  set raw_lef $work_dir/${design}_raw.lef
  write_abstract_lef -bloat_occupied_layers $raw_lef
  set stream [open $raw_lef]
  set lines [split [read -nonewline $stream] "\n"]
  close $stream
  set lef {}
  set layer ""
  set obstruction 0
  set carved 0
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set obstruction 1
    } elseif {$obstruction && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
      if {$layer in {M9 Pad}} {
        continue
      }
    } elseif {$obstruction && $layer in {M9 Pad} && [string match *RECT* $line]} {
      continue
    } elseif {$obstruction && [regexp {^(\s+)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x1 y1 x2 y2]
              && $x1 <= $x && $y1 <= $y && $x2 >= $width && $y2 >= $height} {
      lappend lef [format "%sRECT  %s %s %s %s ;" $indent $x1 $y1 $x2 $y]
      set line [format "%sRECT  %s %s %s %s ;" $indent $x1 $y $x $y2]
      incr carved
    } elseif {[string trim $line] eq "END"} {
      set obstruction 0
    }
    lappend lef $line
  }
  if {$carved == 0} {
    utl::error FLW 128 "no obstruction over the keep-out in $raw_lef"
  }
  set stream [open $out_dir/$design.lef w]
  puts $stream [join $lef "\n"]
  close $stream
  utl::info FLW 129 "$design.lef: keep-out at $x $y left free on $carved layers"
}
