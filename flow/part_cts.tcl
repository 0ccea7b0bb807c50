source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/util.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/report.tcl

set srams {fakeram_256x64 fakeram_32x46}
read_db $::env(STAGE_DIR)/3_2_place.odb
read_kit_libs [lmap sram $srams {macro_lib $sram}] [lmap sram $srams {macro_lib $sram}]
read_sdc $::env(PART_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use $dont_use_patterns

set block [ord::get_db_block]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, but the tree is routed on
# M4 to M6, and M5 has 19.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the flops. Their clock pins leave the net for the build and
# join the leaf net of the nearest flop that shared it.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set flops {}
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend flops [$iterm getInst]
    }
  }
  dict set sram_clocks [$inst getName] $flops
  $clock_pin disconnect
}

# TREE
# No dummy loads, because the builder picks an SLVT inverter for them and
# then finds no master for it (CTS-0118).
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

dict for {name flops} $sram_clocks {
  set clock_pin [[$block findInst $name] findITerm clk]
  set pin_box [$clock_pin getBBox]
  set nearest ""
  set nearest_distance 0
  foreach flop $flops {
    set flop_box [$flop getBBox]
    set distance [expr {abs([$flop_box xMin] - [$pin_box xMin]) + abs([$flop_box yMin] - [$pin_box yMin])}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $flop
      set nearest_distance $distance
    }
  }
  set leaf_net [[$nearest findITerm CLK] getNet]
  $clock_pin connect $leaf_net
  utl::info FLW 60 "$name clocked from [$leaf_net getName], beside [$nearest getName]"
}

# GATED BRANCH
# The builder hangs the clock gates on a branch of their own beside the
# register tree and balances their clock pins, not the flops behind them,
# against the registers. The 6,144 gated state flops then arrive about 75 ps
# before the other flops, the mean arrival that the port budgets count from
# follows them, and the port registers fail hold. Buffers at the head of the
# gated branch move its flops to the register tree's mean at the slow corner.
proc behind_gate {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc branch_means {corner} {
  global block
  set sums {gated 0.0 free 0.0}
  set counts {gated 0 free 0}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set iterm [sta::sta_to_db_pin $pin]
    set branch [expr {[behind_gate $iterm] ? "gated" : "free"}]
    dict set sums $branch [expr {[dict get $sums $branch] + [dict get $corners $corner]}]
    dict incr counts $branch
  }
  list [expr {1e12 * [dict get $sums gated] / [dict get $counts gated]}] \
    [expr {1e12 * [dict get $sums free] / [dict get $counts free]}]
}

# The head of the gated branch is the highest buffer above the clock gates
# whose input net feeds nothing that reaches a flop outside the gates.
proc reaches_free_sink {inst} {
  set master_name [[$inst getMaster] getName]
  if {[string match ICG* $master_name]} {
    return 0
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$inst findITerm A] eq "NULL"} {
    return 1
  }
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal] && [reaches_free_sink [$load getInst]]} {
      return 1
    }
  }
  return 0
}

set gate ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gate $inst
    break
  }
}
set head [[[$gate findITerm CLK] getNet] getFirstOutput]
if {$head eq "NULL"} {
  utl::error FLW 66 "clock gate [$gate getName] has no driver"
}
set head [$head getInst]
while {1} {
  set net [[$head findITerm A] getNet]
  set shared 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [$load getInst] ne $head && [reaches_free_sink [$load getInst]]} {
      set shared 1
    }
  }
  set driver [$net getFirstOutput]
  if {$shared || $driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
    break
  }
  set head [$driver getInst]
}
set head_net [[$head findITerm A] getNet]
utl::info FLW 61 "gated branch head [$head getName] on net [$head_net getName]"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [branch_means slow] gated free
utl::info FLW 62 [format "mean clock arrival at the slow corner: gated flops %.1f ps, other flops %.1f ps" $gated $free]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set inserted 0
while {$free - $gated > 8.0 && $inserted < 12} {
  set input [$head findITerm A]
  set net [$input getNet]
  set branch_net [odb::dbNet_create $block clk_gated_branch_$inserted]
  $branch_net setSigType CLOCK
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_gated_branch_$inserted]
  $input disconnect
  $input connect $branch_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch_net
  $buffer setLocationOrient R0
  set box [$head getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set head $buffer
  incr inserted

  estimate_parasitics -placement
  set before $gated
  lassign [branch_means slow] gated free
  utl::info FLW 63 [format "buffer %d on the gated branch: gated flops %.1f ps, other flops %.1f ps" \
    $inserted $gated $free]
  if {$gated - $before < 1.0} {
    utl::error FLW 64 "a buffer on the gated branch added no delay"
  }
}
lassign [branch_means fast] gated_fast free_fast
utl::info FLW 65 [format "mean clock arrival at the fast corner: gated flops %.1f ps, other flops %.1f ps" \
  $gated_fast $free_fast]
global_connect

set_placement_padding -global -left 1 -right 1
detailed_placement

check_placement -verbose
write_db $::env(STAGE_DIR)/4_1_tree.odb
