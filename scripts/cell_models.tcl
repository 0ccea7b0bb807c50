lassign $argv models_file
set platform_dir $::env(FLOW_HOME)/platforms/asap7
file mkdir [file dirname $models_file]

# LIBERTY FUNCTIONS
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    lappend libraries $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
set script ""
foreach library $libraries {
  append script "read_liberty -ignore_miss_func $library; "
}
append script "write_verilog -noattr $models_file.functions"
exec yosys -q -p $script >@ stdout 2>@ stderr

set stream [open $models_file.functions]
set models [read $stream]
close $stream

# CLOCK GATES
# Yosys leaves out cells described by a state table, so the kit's gates get a model here. The
# enable is latched while the clock is low, as the Liberty's latch_posedge_precontrol says.
foreach library $libraries {
  if {![string match *SEQ_* $library]} {
    continue
  }
  set stream [open $library]
  set gates {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*cell \((\w+)\)} $line -> cell]} {
      continue
    }
    if {[string match "*clock_gating_integrated_cell : latch_posedge_precontrol*" $line]} {
      lappend gates $cell
    }
  }
  close $stream
  foreach name $gates {
    append models "module $name (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"
  }
}

# PHYSICAL CELLS
# Taps and other cells with supply pins alone have no Liberty view and no function.
set modelled {}
foreach {match name} [regexp -all -inline -line {^module (\w+)} $models] {
  dict set modelled $name 1
}
foreach vt {L R SL} {
  set stream [open $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
  set macro ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^MACRO (\S+)} $line -> name]} {
      set macro $name
      set signal_pins 0
    } elseif {$macro ne "" && [regexp {^\s*PIN (\S+)} $line -> pin] && $pin ni {VDD VSS}} {
      incr signal_pins
    } elseif {$macro ne "" && $line eq "END $macro"} {
      if {!$signal_pins && ![dict exists $modelled $macro]} {
        append models "module $macro ();\nendmodule\n"
      }
      set macro ""
    }
  }
  close $stream
}

# MODEL FILE
set stream [open $models_file w]
puts -nonewline $stream $models
close $stream
file delete $models_file.functions
