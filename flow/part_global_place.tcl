source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/util.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/report.tcl

set srams {fakeram_256x64 fakeram_32x46}
read_db $::env(STAGE_DIR)/2_2_scan.odb
read_kit_libs [lmap sram $srams {macro_lib $sram}] [lmap sram $srams {macro_lib $sram}]
read_sdc $::env(PART_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use $dont_use_patterns

# PORT BUFFERS
# Synthesis buffers go, so that the placer and the resizer start from the logic
remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# OUTPUT PORT REGISTERS
# The flop behind each partial-sum and status output is held at its pin through
# global placement and freed again for legalization. Left to the placer, the
# status flops landed 130 um from their pins, and the port budget is 200 ps.
set block [ord::get_db_block]
set port_flops {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master_name [[$driver getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master_name]} {
      dict set port_flops [$driver getName] [list $pin_x $driver]
      break
    }
    if {![regexp {^(BUF|INV|HB)} $master_name]} {
      break
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

# Pin order, spread over the five lowest rows so that neighbours do not overlap
set rows [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
set index 0
foreach entry [lsort -integer -index 0 [dict values $port_flops]] {
  lassign $entry pin_x flop
  set row [lindex $rows [expr {$index % 5}] 1]
  set row_box [$row getBBox]
  set site [[$row getSite] getWidth]
  set width [[$flop getMaster] getWidth]
  set x [expr {min(max($pin_x - $width / 2, [$row_box xMin]), [$row_box xMax] - $width)}]
  set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site) * $site}]
  $flop setOrient [$row getOrient]
  $flop setLocation $x [$row_box yMin]
  $flop setPlacementStatus FIRM
  incr index
}
puts "output port registers held at their pins: [dict size $port_flops]"

# GLOBAL PLACEMENT
set place_density 0.62
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

foreach entry [dict values $port_flops] {
  [lindex $entry 1] setPlacementStatus PLACED
}

# SCAN CHAINS
set scan_chains {{0 clk} {1 clk} {2 clk} {3 clk}}
set sync_first_stages {}
source $::env(FLOW_DIR)/scan_stitch.tcl

check_macros
check_supplies 0

estimate_parasitics -placement
report_stage 3_1_global_place
write_db $::env(STAGE_DIR)/3_1_global_place.odb
