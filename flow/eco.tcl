source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/util.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/eco_parasitics.tcl

# LEVEL
# The top reads the partition's views beside its own SRAMs and routes one
# layer higher
read_db $::env(STAGE_DIR)/5_3_fill.odb
if {$::env(ECO_LEVEL) eq "kahayan_rbf"} {
  set srams {fakeram7_2048x39 fakeram_256x128}
  set slow_libs [concat [lmap sram $srams {macro_lib $sram}] [list $::env(PART_DIR)/rbf_part_slow.lib]]
  set fast_libs [concat [lmap sram $srams {macro_lib $sram}] [list $::env(PART_DIR)/rbf_part_fast.lib]]
  set sdc $::env(TOP_SDC)
  set top_layer M7
} else {
  set srams {fakeram_256x64 fakeram_32x46}
  set slow_libs [lmap sram $srams {macro_lib $sram}]
  set fast_libs $slow_libs
  set sdc $::env(PART_SDC)
  set top_layer M6
}
read_kit_libs $slow_libs $fast_libs
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_dont_use $dont_use_patterns
set block [ord::get_db_block]

# ROUTED PARASITICS
# The repair works on the extracted wires of the filled database, and the
# nets that it changes get estimates. The SDC comes after the SPEF, since it
# measures the mean clock arrival as it is read.
set spef $::env(STAGE_DIR)/reports/5_4_eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $sdc
report_stage 5_4_eco_before
set hold [sta::worst_slack_scene [sta::find_scene fast] min]
report_figure $::env(STAGE_DIR)/reports/5_4_eco_before.txt hold_fast_ps [format %.1f [expr {$hold * 1e12}]]

# TOP PORT HOLD MARGINS
# The top's margins stand in a file of their own, which only the top's ECO
# stage takes as an input.
if {$::env(ECO_LEVEL) eq "kahayan_rbf"} {
  source $::env(FLOW_DIR)/top_eco_margins.tcl
}

# CORE RESET LAUNCH
# The synchronized core reset reaches some 3,000 top registers through a
# buffer tree of about 700 ps at SS, and after the ECO of run top-9 had routed
# every wire again it missed setup by 19.6 ps at the register file. The
# synchronizer's two flops move up their branch of the register tree until
# their clock comes at least 50 ps earlier at SS. The shortest reset paths had
# 48 ps of hold slack at FF, which keeps them clear of hold repair.
if {$::env(ECO_LEVEL) eq "kahayan_rbf"} {
  set sync_pins [get_pins {u_core_reset_sync.stage*/CLK}]
  if {[llength $sync_pins] != 2} {
    utl::error FLW 81 "core reset synchronizer: [llength $sync_pins] clock pins, expected 2"
  }
  # The clock arrivals are read from the timing graph, which the constraints
  # above have left out of date
  worst_slack -max
  set first [lindex $sync_pins 0]
  set leaf_arrival [dict get [::clock_arrival::at_vertex [lindex [$first vertices] 0] rise 1] clk slow]
  set net [get_nets -of_objects $first]
  set levels 0
  while {1} {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    if {[llength $driver] != 1 || [llength $inputs] != 1} {
      utl::error FLW 82 "core reset synchronizer: [get_full_name $net] is not driven by a clock buffer"
    }
    set net [get_nets -of_objects $inputs]
    incr levels
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$inputs vertices] 0] rise 1] clk slow]
    if {$leaf_arrival - $arrival >= 50e-12} {
      break
    }
  }
  set tree_net [sta::sta_to_db_net $net]
  foreach pin $sync_pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $tree_net
  }
  utl::info FLW 83 [format "core reset synchronizer moved %d buffers up to %s, %.1f ps earlier at SS" \
    $levels [$tree_net getName] [expr {($leaf_arrival - $arrival) * 1e12}]]
}

# CELLS BEFORE THE REPAIR
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# Every signal wire is routed again after the repair. Its wires go first, so
# that the repair can estimate each net that it changes (ESTIMATES below)
# while the others keep their extracted parasitics. With the old wires in
# place, buffering on global-route estimates stopped on nets whose global
# route reached one of their two pins (RSZ-0074). Only new and resized cells
# move: the others are locked while the repair is legalized.
set nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  odb::dbWire_destroy [$net getWire]
}

# PORT REGISTER CLOCKS
# Sign-off holds every register on a port path to within 45.5 ps (5% of the
# period) of the mean clock arrival of all the top's registers. On the top
# that make signoff rebuilt from a clean checkout, the tree clocked the output
# buffer's prefetch registers 56 ps early. A leaf whose port registers come
# more than 25 ps early gets a buffer ahead of those clock pins alone, so that
# its other registers keep their hold. A leaf more than 30 ps late is fed from
# one level higher in the tree, but only where port registers are at least
# 80% of its sinks. Arrivals are read again for a second pass, on nets that
# have no wires yet.
if {$::env(ECO_LEVEL) eq "kahayan_rbf"} {
  set dbu [$block getDbUnitsPerMicron]
  set port_cells [concat \
    [get_fanout -from [get_ports {lane_valid* lane_data* out_ready}] -flat -only_cells -endpoints_only] \
    [get_fanin -to [get_ports {out_data* out_valid}] -flat -only_cells -startpoints_only]]
  set delayed 0
  set raised 0
  for {set pass 1} {$pass <= 2} {incr pass} {
    worst_slack -max
    lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
    set mean [dict get $clock_means slow]
    set arrivals {}
    dict for {pin corners} $clock_pins {
      dict set arrivals [get_full_name $pin] [expr {([dict get $corners slow] - $mean) * 1e12}]
    }

    # Port registers by leaf
    set leaves {}
    foreach cell $port_cells {
      set pin [get_pins -of_objects $cell -filter "name == CLK"]
      if {[llength $pin] != 1 || ![dict exists $arrivals [get_full_name $pin]]} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 85 "port register clocks: [get_full_name $pin] has no net in the database"
      }
      dict lappend leaves [[$iterm getNet] getName] [list $iterm $pin [dict get $arrivals [get_full_name $pin]]]
    }
    if {$pass == 1 && [dict size $leaves] == 0} {
      utl::error FLW 86 "port register clocks: no port register found on clk"
    }

    dict for {net_name sinks} $leaves {
      set net [$block findNet $net_name]
      set offsets [lmap sink $sinks {lindex $sink 2}]
      set early [tcl::mathfunc::min {*}$offsets]
      set late [tcl::mathfunc::max {*}$offsets]
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          incr loads
        }
      }

      if {$early < -25} {
        set x 0
        set y 0
        set pins {}
        foreach sink $sinks {
          set iterm [lindex $sink 0]
          set location [[$iterm getInst] getLocation]
          set x [expr {$x + [lindex $location 0]}]
          set y [expr {$y + [lindex $location 1]}]
          lappend pins [lindex $sink 1]
        }
        set count [llength $sinks]
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets $net_name] -load_pins $pins \
          -location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]] \
          -buffer_name port_clock_[incr delayed] -net_name port_clock_net_$delayed
        utl::info FLW 87 [format "pass %d: %s, %d port registers of %d sinks from %.1f ps, delayed" \
          $pass $net_name $count $loads $early]
      } elseif {$late > 30 && [llength $sinks] >= 0.8 * $loads} {
        set buffer [[$net getFirstOutput] getInst]
        set input [lindex [lmap iterm [$buffer getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}] 0]
        set parent_output [[$input getNet] getFirstOutput]
        set upper NULL
        set distance 0
        if {$parent_output ne "NULL"} {
          set parent [$parent_output getInst]
          set parent_input [lindex [lmap iterm [$parent getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}] 0]
          set upper [$parent_input getNet]
          lassign [$buffer getLocation] buffer_x buffer_y
          lassign [$parent getLocation] parent_x parent_y
          set distance [expr {(abs($buffer_x - $parent_x) + abs($buffer_y - $parent_y)) / double($dbu)}]
        }
        if {$upper eq "NULL" || $distance > 40} {
          utl::info FLW 88 [format "pass %d: %s from %.1f ps, %.1f um from its parent, kept" \
            $pass $net_name $late $distance]
          continue
        }
        $input disconnect
        $input connect $upper
        incr raised
        utl::info FLW 88 [format "pass %d: %s, %d port registers of %d sinks from %.1f ps, fed from %s" \
          $pass $net_name [llength $sinks] $loads $late [$upper getName]]
      }
    }
  }
  utl::info FLW 89 "port register clocks: $delayed leaves delayed, $raised raised"
}

# ESTIMATES
# The block is routed globally and the estimates start here, after the clock
# pins above have changed nets in the database alone. The estimator does not
# follow such changes (EST-0104), and a net that the clock pins above created
# after the global route stopped the session with a segmentation fault in the
# router's incremental update (run flat-1). On global-route estimates the
# top's hold repair stopped the same way, so the top's estimates come from
# placement.
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route -congestion_iterations 50
estimate_changed_nets [expr {$::env(ECO_LEVEL) eq "kahayan_rbf" ? "placement" : "global_routing"}]

# Nine pins of the top's routed database of run top-8 were over the 320 ps
# slew limit at SS, the worst at 444 ps on a ready-count register. With a
# margin of 10%, the routes of run top-9 left a broadcast net to the four
# partitions at 345 ps. At the partition of run impl-1, whose ECO had no
# design repair, the new routes left a 101-load net behind a BUFx5 at
# 321.9 ps. Both levels keep a fifth of the limit in hand.
repair_design -slew_margin 20 -cap_margin 20
# Buffer removal crashed on extracted wires (a segfault in the resizer), so it is skipped.
# At the partition, rebuffering stopped the stage on a net whose global route reached one of its
# two pins (RSZ-0074, run impl-1), so the partition's setup repair sizes cells only.
# Pin swaps are left out at both levels: a swapped pin has no place in its net's extracted
# wires, so the repair times it without them. In run impl-1 the partition's repair swapped
# 17 pins on its worst path and read it at +3.1 ps; the same cells with new routes came to
# -22.9 ps, against -12.9 ps extracted before the swaps.
if {$::env(ECO_LEVEL) eq "kahayan_rbf"} {
  repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal -skip_pin_swap -verbose
} else {
  repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal -skip_buffering -skip_pin_swap -verbose
}
if {$::env(ECO_LEVEL) eq "kahayan_rbf"} {
  repair_timing -hold -hold_margin $top_hold_margin -setup_margin $top_hold_setup_margin -verbose
} else {
  repair_timing -hold -hold_margin 3 -verbose
}

# OUTPUT READY HOLD
# In flat timing out_ready missed hold at FF by 2.5 ps (func) and 4.1 ps
# (shift) at the two low count bits of the output buffer, which had 95 ps of
# setup slack at SS. A port margin on out_ready made the hold repair buffer
# the shared fanout point instead, and out_valid then missed setup by
# 14.6 ps (run top-13). Each of the two D pins gets a buffer of its own.
if {$::env(ECO_LEVEL) eq "kahayan_rbf"} {
  set ready_pins {}
  foreach cell [get_cells {u_output_buffer.total_count* u_output_buffer.prefetch_count*}] {
    if {[string match {*_count\[0\]*} [get_full_name $cell]]} {
      lappend ready_pins [get_pins -of_objects $cell -filter "name == D"]
    }
  }
  if {[llength $ready_pins] != 2} {
    utl::error FLW 84 "output ready hold: [llength $ready_pins] count registers, expected 2"
  }
  set index 0
  foreach pin $ready_pins {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name ready_hold_$index -net_name ready_hold_net_$index
    incr index
  }

  # The same top met hold from out_ready with 0.3 ps at prefetch_count[1], and
  # flat timing missed it by 7.6 ps. A port margin of 14 ps in the hold repair
  # (run top-18) put buffers after the shared fanout point again, and the
  # counters then missed setup by 17.3 ps. Buffers at the D pins alone (run
  # top-19) left total_count[2] with no room for one. Each D pin that
  # out_ready reaches and that is short of the margin at FF now gets up to
  # three buffers of its own, each on the pin nearest the register, along its
  # worst hold path, that keeps 45 ps of setup at SS.
  set_input_delay {*}$core -min -14 [get_ports out_ready]
  set delayed_pins 0
  set ready_buffers 0
  foreach endpoint [get_fanout -from [get_ports out_ready] -flat -endpoints_only] {
    if {[get_property $endpoint lib_pin_name] ne "D"} {
      continue
    }
    for {set step 0} {$step < 3} {incr step} {
      if {[get_property $endpoint slack_min] >= 3} {
        break
      }

      # Walk back along the inputs with the least hold slack
      set pin $endpoint
      set target {}
      for {set depth 0} {$depth < 12} {incr depth} {
        if {[get_property $pin slack_max] >= 45} {
          set target $pin
          break
        }
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1 ||
            ![regexp {^(AND|OR|NAND|NOR|XOR|XNOR|INV|BUF|AO|OA|AOI|OAI|MAJ)} [get_property [get_cells -of_objects $driver] ref_name]]} {
          break
        }
        set pin {}
        set worst 1e9
        foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
          set slack [get_property $input slack_min]
          if {[string is double -strict $slack] && $slack < $worst} {
            set pin $input
            set worst $slack
          }
        }
        if {$pin eq ""} {
          break
        }
      }
      if {$target eq ""} {
        break
      }
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $target] -load_pins $target \
        -buffer_name ready_delay_$ready_buffers -net_name ready_delay_net_$ready_buffers
      incr ready_buffers
    }
    if {$step > 0} {
      incr delayed_pins
    }
    utl::info FLW 90 [format "%s: %d buffers, hold %.1f ps with the margin, setup %.1f ps" \
      [get_full_name $endpoint] $step [get_property $endpoint slack_min] [get_property $endpoint slack_max]]
  }
  set_input_delay {*}$core -min 0 [get_ports out_ready]
  utl::info FLW 91 "output ready hold: $ready_buffers buffers on $delayed_pins pins"
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Every signal wire is routed again from new global routes. Routing only
# the nets of new, resized or moved cells, and then those of every cell
# within 1 um of them as well, the router stopped on flops beside the new
# cells whose scan pins had lost their access points (DRT-1231).
utl::info FLW 80 "[llength $changed] new or resized cells, [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/reports/5_4_congestion.rpt

# ROUTE
set drc_file $::env(STAGE_DIR)/reports/5_4_eco_drc.rpt
detailed_route -output_drc $drc_file -verbose 1
set violations [drt::detailed_route_num_drvs]
check_antennas -report_file $::env(STAGE_DIR)/reports/5_4_antennas.txt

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

report_figure $::env(STAGE_DIR)/reports/5_4_eco.txt router_violations $violations
report_figure $::env(STAGE_DIR)/reports/5_4_eco.txt changed_cells [llength $changed]
write_db $::env(STAGE_DIR)/5_4_eco.odb
