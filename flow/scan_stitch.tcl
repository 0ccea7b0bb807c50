set db [ord::get_db]
set block [ord::get_db_block]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

proc flop_clock {inst} {
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    utl::error FLW 50 "scan flop [$inst getName] has [llength $clocks] clocks"
  }
  return [get_full_name [lindex $clocks 0]]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A buffer at each chain port, placed near the pin
proc port_buffer {name input_net output_net bterm} {
  global block buffer_master
  set buffer [odb::dbInst_create $block $buffer_master $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [expr {max([[$block getCoreArea] yMin], [$pin_box yMin])}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc new_net {name} {
  global block
  set unique $name
  set index 0
  while {[$block findNet $unique] ne "NULL"} {
    set unique ${name}_[incr index]
  }
  return [odb::dbNet_create $block $unique]
}

set flops_by_clock {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend flops_by_clock [flop_clock $inst] $inst
  }
}

# A flop that captures data launched on another clock, such as a
# synchronizer's first stage, never ends a chain
set crossing_flops {}
if {[dict size $flops_by_clock] > 1} {
  dict for {clock insts} $flops_by_clock {
    foreach inst $insts {
      foreach pin [get_fanin -to [get_pins [$inst getName]/D] -startpoints_only -flat] {
        if {[get_property $pin is_register_clock] &&
            [get_full_name [lindex [get_property $pin clocks] 0]] ne $clock} {
          lappend crossing_flops $inst
          break
        }
      }
    }
  }
}
utl::info FLW 53 "[llength $crossing_flops] flops capture data from another clock"

# STRIPS
# The flops of one clock are cut into vertical strips, one a chain, from west
# to east. A chain runs north through the west half of its strip and back
# south through the east half, so that both of its ends lie near the south
# edge. scan_chains lists {chain clock} pairs.
set chains_by_clock {}
foreach chain_clock $scan_chains {
  lassign $chain_clock chain clock
  dict lappend chains_by_clock $clock $chain
}

dict for {clock chains} $chains_by_clock {
  if {![dict exists $flops_by_clock $clock]} {
    utl::error FLW 51 "no scan flops on clock $clock"
  }
  set flops {}
  foreach inst [dict get $flops_by_clock $clock] {
    lappend flops [concat [list $inst] [centre $inst]]
  }
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]
  set strips [llength $chains]

  for {set strip 0} {$strip < $strips} {incr strip} {
    set chain [lindex $chains $strip]
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set middle [expr {($first + $last + 1) / 2}]
    set north [lsort -integer -index 2 [lrange $flops $first [expr {$middle - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $flops $middle $last]]
    set order [lmap flop [concat $north $south] {lindex $flop 0}]

    # Chain end off a crossing flop
    set index [expr {[llength $order] - 1}]
    while {$index > 0 && [lindex $order $index] in $crossing_flops} {
      incr index -1
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    # LINKS
    # The scan flops have only QN, so every link inverts
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
      set in_net [new_net "scan_in\[$chain\]"]
      $scan_in connect $in_net
    }
    set link_net [new_net scan_in_${chain}_buffered]
    port_buffer scan_in_${chain}_buffer $in_net $link_net $scan_in

    foreach inst $order {
      [$inst findITerm SI] connect $link_net
      set link_net [[$inst findITerm QN] getNet]
      if {$link_net eq "NULL"} {
        set link_net [new_net [$inst getName]_scan]
        [$inst findITerm QN] connect $link_net
      }
    }

    # The output port leaves its tie cell. A port buffer already on it is
    # kept and fed from the chain.
    set out_net [$scan_out getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      [$driver findITerm A] connect $link_net
    } else {
      $scan_out disconnect

      # Synthesis may have named the constant net after the port. Left so, the
      # written netlist drives the port from the tie cell and the chain.
      if {[$out_net getName] eq [$scan_out getName]} {
        $out_net rename "scan_out_${chain}_tie"
      }
      set out_net [new_net scan_out_${chain}_port]
      $scan_out connect $out_net
      port_buffer scan_out_${chain}_buffer $link_net $out_net $scan_out
    }
    utl::info FLW 52 "chain $chain on $clock: [llength $order] flops"
  }
}

# Tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm [expr {[$inst findITerm L] ne "NULL" ? "L" : "H"}]] getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
global_connect
