source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/util.tcl
source $::env(FLOW_DIR)/checks.tcl

set srams {fakeram7_2048x39 fakeram_256x128}
set part_dir $::env(PART_DIR)
read_kit_lefs [concat [lmap sram $srams {macro_lef $sram}] [list $part_dir/rbf_part.lef]]
read_kit_libs [concat [lmap sram $srams {macro_lib $sram}] [list $part_dir/rbf_part_slow.lib]] \
  [concat [lmap sram $srams {macro_lib $sram}] [list $part_dir/rbf_part_fast.lib]]
read_verilog $::env(SYNTH_NETLIST)
link_design kahayan_rbf
read_sdc $::env(TOP_SDC)

set db [ord::get_db]
set block [ord::get_db_block]

# OUTLINE
# Four partitions in a row along the north edge under their lanes. The link
# PLL keep-out takes a fifth of the block width at the north-east corner, so
# the row fills the other four fifths. Positions are multiples of 0.432 um in
# x and 2.16 um in y, which keeps the partitions' tracks on the top's.
set part_master [$db findMaster rbf_part]
set part_width [ord::dbu_to_microns [$part_master getWidth]]
set part_height [ord::dbu_to_microns [$part_master getHeight]]
set channel 5.184
set margin_x 0.864
set margin_y 1.08
set south_strip 30.24
set lane_strip 4.0
set row_width [expr {4 * $part_width + 3 * $channel}]

set top_width [expr {ceil(1.25 * ($row_width + $margin_x) / 0.432) * 0.432}]
set top_height [expr {ceil(($south_strip + $part_height + $lane_strip + $margin_y) / 2.16) * 2.16}]

# A wide and short partition would give an outline beyond 1.5:1. The south
# strip then grows until the block is two thirds as high as it is wide.
set max_aspect 1.5
if {$top_width > $max_aspect * $top_height} {
  set top_height [expr {ceil($top_width / $max_aspect / 2.16) * 2.16}]
  set south_strip [expr {floor(($top_height - $part_height - $lane_strip - $margin_y) / 2.16) * 2.16}]
}
set keep_out [ord::dbu_to_microns [expr {([ord::microns_to_dbu $top_width] + 4) / 5}]]
set keep_out_x [expr {$top_width - $keep_out}]
set keep_out_y [expr {$top_height - $keep_out}]
puts [format "block %.3f x %.3f um, aspect %.2f, partitions %.3f x %.3f um, keep-out %.3f um" \
  $top_width $top_height [expr {max($top_width, $top_height) / min($top_width, $top_height)}] \
  $part_width $part_height $keep_out]

initialize_floorplan -die_area [list 0 0 $top_width $top_height] \
  -core_area [list $margin_x $margin_y [expr {$top_width - $margin_x}] [expr {$top_height - $margin_y}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# KEEP-OUT
# No cells and no metal on any layer
odb::dbBlockage_create $block [ord::microns_to_dbu $keep_out_x] [ord::microns_to_dbu $keep_out_y] \
  [ord::microns_to_dbu $top_width] [ord::microns_to_dbu $top_height]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer [ord::microns_to_dbu $keep_out_x] \
      [ord::microns_to_dbu $keep_out_y] [ord::microns_to_dbu $top_width] [ord::microns_to_dbu $top_height]
  }
}

# PARTITIONS
# Each in R0 under its own lanes. The partition of lane 16p is u_partp.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rbf_part"} {
    continue
  }
  set lane_net [[$inst findITerm "lane_valid\[0\]"] getNet]
  set lane_port [lindex [$lane_net getBTerms] 0]
  if {$lane_port eq "" || ![regexp {^lane_valid\[(\d+)\]$} [$lane_port getName] -> lane]} {
    utl::error FLW 60 "partition [$inst getName] has no lane port on its lane_valid\[0\]"
  }
  set index [expr {$lane / 16}]
  set x [expr {$margin_x + $index * ($part_width + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $south_strip] -orientation R0
  odb::dbStringProperty_create $inst planned_orient R0
  dict set partitions $index $inst
}
if {[dict size $partitions] != 4} {
  utl::error FLW 61 "expected four partitions, found [dict size $partitions]"
}
set row_end [expr {$margin_x + $row_width}]

# SRAMS
# The line table stands on the east edge under the keep-out, pins facing west.
# The output buffer stands on the east strip's west side, pins facing east.
set line_table_master [$db findMaster fakeram7_2048x39]
set line_table_width [ord::dbu_to_microns [$line_table_master getWidth]]
set line_table_height [ord::dbu_to_microns [$line_table_master getHeight]]
set sram_gap 2.0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "fakeram7_2048x39"} {
    set x [expr {$top_width - $margin_x - $line_table_width}]
    set y [expr {floor(($keep_out_y - $sram_gap - $line_table_height) / 0.048) * 0.048}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    odb::dbStringProperty_create $inst planned_orient R0
  } elseif {$master_name eq "fakeram_256x128"} {
    set x [expr {ceil(($row_end + $sram_gap) / 0.054) * 0.054}]
    set y [expr {ceil($south_strip / 0.048) * 0.048}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
    odb::dbStringProperty_create $inst planned_orient MY
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
check_macros

# PINS
# Each lane pin straight above the partition pin that it feeds
set lane_count 0
foreach bterm [$block getBTerms] {
  if {![string match lane_* [$bterm getName]]} {
    continue
  }
  set target ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "rbf_part"} {
      set target $iterm
    }
  }
  if {$target eq ""} {
    utl::error FLW 62 "lane port [$bterm getName] reaches no partition"
  }
  lassign [$target getAvgXY] found x y
  place_pin -pin_name [$bterm getName] -layer M5 -location [list [ord::dbu_to_microns $x] $top_height] \
    -pin_size {0.024 0.2} -force_to_die_boundary -placed_status
  incr lane_count
}

# Output stream and ring under the east strip
set east_pins [bus_bits {out_data* out_valid out_ready ring_clk ring_rst_n ring_in* ring_out*}]
place_edge_pins $east_pins south M5 0 [expr {$row_end + 1.0}] [expr {$top_width - 1.0}]

# Each partition's chains under it, the clock and the top's own pins in the middle
set south_pins [llength $east_pins]
foreach index {0 1 2 3} {
  set chains {}
  foreach chain {0 1 2 3} {
    lappend chains "scan_in\[[expr {4 * $index + $chain}]\]" "scan_out\[[expr {4 * $index + $chain}]\]"
  }
  set x [expr {$margin_x + $index * ($part_width + $channel)}]
  place_edge_pins $chains south M5 0 [expr {$x + 2.0}] [expr {$x + 12.0}]
  incr south_pins [llength $chains]
}
set middle_pins [bus_bits {rst_n scan_en scan_mode {scan_in\[1[6-8]\]} clk {scan_out\[1[6-8]\]}}]
set middle [expr {$margin_x + $row_width / 2}]
place_edge_pins $middle_pins south M5 0 [expr {$middle - 8.0}] [expr {$middle + 8.0}]
incr south_pins [llength $middle_pins]

if {$lane_count + $south_pins != [llength [$block getBTerms]]} {
  set unplaced [lmap bterm [$block getBTerms] {expr {[llength [$bterm getBPins]] ? [continue] : [$bterm getName]}}]
  utl::error FLW 63 "placed [expr {$lane_count + $south_pins}] pins of [llength [$block getBTerms]], not [lrange $unplaced 0 9]"
}

# ROWS AND TAPS
# Rows stop 1 um short of the keep-out, so that the rails at its edge still
# reach an M5 strap. The channels between partitions get no rows.
set clearance 1.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [ord::microns_to_dbu [expr {$keep_out_y - $clearance}]]} {
    continue
  }
  set site [$row getSite]
  set sites [expr {([ord::microns_to_dbu [expr {$keep_out_x - $clearance}]] - [$box xMin]) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites [$site getWidth]
}

set tap_cell TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 2 -halo_width_y 2
remove_short_rows $tap_cell 14.0

# POWER
source $::env(FLOW_DIR)/top_pdn.tcl
check_supplies

write_db $::env(STAGE_DIR)/2_1_floorplan.odb

# SCAN FLOPS
source $::env(FLOW_DIR)/scan_swap.tcl
check_supplies

write_db $::env(STAGE_DIR)/2_2_scan.odb
write_verilog $::env(STAGE_DIR)/2_2_scan.v
