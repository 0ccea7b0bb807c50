source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/util.tcl

# One corner a session, or the fast view takes the slow clock-to-output
set corner $::env(ABSTRACT_CORNER)
set srams {fakeram_256x64 fakeram_32x46}
# Early views for the top come from the tree stage with estimated wires
set source [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "6_final"}]
read_db $::env(STAGE_DIR)/$source.odb
if {$corner eq "typical"} {
  define_corners typical
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                   SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty -corner typical $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt TT]
    }
  }
  foreach sram $srams {
    read_liberty -corner typical [macro_lib $sram]
  }
} else {
  read_kit_libs [lmap sram $srams {macro_lib $sram}] [lmap sram $srams {macro_lib $sram}] $corner
}
if {$source eq "6_final"} {
  read_spef $::env(STAGE_DIR)/rbf_part_$corner.spef
  set ::clock_tree_built 1
  read_sdc $::env(PART_SDC)
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  read_sdc_on_tree $::env(PART_SDC) placement
}

# CLOCK SLEW
# The arcs are tables of load only, so they are read at the slew that the top's tree gives the
# partitions' clock pins (13 to 37 ps at FF and 22 to 41 ps at SS on run top-21).
set_input_transition [dict get {slow 32 typical 28 fast 25} $corner] [get_ports clk]
set raw $::env(STAGE_DIR)/rbf_part_${corner}_raw.lib
write_timing_model -library_name rbf_part_$corner -cell_name rbf_part $raw

# ARCS AGAINST THE CLOCK SOURCE
# From here every input arrives and every output is required at the clock's edge at the port,
# so that a slack is the arc itself.
set inputs [lsearch -all -inline -not [all_inputs] [get_ports clk]]
set outputs [all_outputs]
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk $outputs
set_clock_uncertainty 0 [get_clocks clk]
set period [get_property [get_clocks clk] period]
set stream [open $raw]
set lines [split [read $stream] "\n"]
close $stream
regexp {index_1\("([^"]+)"\)} [lsearch -inline -regexp $lines {^\s+index_1}] -> loads
set loads [lmap load [split $loads ,] {string trim $load}]

# EARLY OUTPUT ARCS
# write_timing_model takes the late arrival for every output, which at FF is up to 11 ps after
# the early one (the kit's pin capacitance ranges), and the top reads this view for hold. The fast
# view's clock-to-output arcs are the early arrivals, which the top then derates as its own cells.
set early {}
if {$corner eq "fast"} {
  foreach load $loads {
    set_load $load $outputs
    foreach port $outputs {
      foreach edge {rise fall} {
        dict lappend early [get_full_name $port]/$edge [format %.5f [get_property $port slack_min_$edge]]
      }
    }
  }
}

# INPUT CHECK ARCS
# A derate at the top reaches delay arcs only, never setup or hold arcs, so the inputs' arcs take
# the partition's own 5%: late on the clock for hold and on the data for setup. Hold is read with
# sharp edges at the inputs, and setup at the slew budget, which the view gives the top as each
# input's max_transition. On run top-21 the top brought the coefficient and frame inputs with
# 140 to 960 ps at SS, since their pins had no limit.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set checks {}
foreach port $inputs {
  foreach edge {rise fall} {
    set hold [get_property $port slack_min_$edge]
    if {abs($hold) < 1e6} {
      dict set checks [get_full_name $port]/hold_rising/$edge [format %.5f [expr {-$hold}]]
    }
  }
}
set slew_budget {}
foreach port $inputs {
  dict set slew_budget [get_full_name $port] [expr {[string match lane_* [get_full_name $port]] ? 40 : 100}]
  set_input_transition [dict get $slew_budget [get_full_name $port]] $port
}
foreach port $inputs {
  foreach edge {rise fall} {
    set setup [get_property $port slack_max_$edge]
    if {abs($setup) < 1e6} {
      dict set checks [get_full_name $port]/setup_rising/$edge [format %.5f [expr {$period - $setup}]]
    }
  }
}

# VIEW
set view {}
set replaced 0
foreach line $lines {
  if {[regexp {^    pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {^    bus\(} $line]} {
    set pin ""
  } elseif {[regexp {^(\s+)capacitance : } $line -> indent] && [dict exists $slew_budget $pin]} {
    lappend view $line
    set line "${indent}max_transition : [dict get $slew_budget $pin];"
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s+(rise|fall)_constraint\(} $line -> edge]} {
    set table $pin/$type/$edge
  } elseif {[regexp {^\s+cell_(rise|fall)\(} $line -> edge]} {
    set table $pin/$edge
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
set stream [open $::env(STAGE_DIR)/rbf_part_$corner.lib w]
puts -nonewline $stream [join $view "\n"]
close $stream
utl::info FLW 110 "rbf_part_$corner.lib: $replaced tables taken from the partition's own timing"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/rbf_part.lef
}
