source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/util.tcl
source $::env(FLOW_DIR)/checks.tcl

set srams {fakeram_256x64 fakeram_32x46}
read_kit_lefs [lmap sram $srams {macro_lef $sram}]
read_kit_libs [lmap sram $srams {macro_lib $sram}] [lmap sram $srams {macro_lib $sram}]
read_verilog $::env(SYNTH_NETLIST)
link_design rbf_part
read_sdc $::env(PART_SDC)

set db [ord::get_db]
set block [ord::get_db_block]

# OUTLINE
# Frozen at RTL freeze: 52% of the core holds the cells of the placed
# partition with its scan flops and the SRAMs. The figure from this netlist,
# with scan twins in place of the flops, is printed for comparison only.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

set margin_x 0.864
set margin_y 1.08
set part_width $::env(PART_WIDTH)
set part_height $::env(PART_HEIGHT)
set core_width [expr {$part_width - 2 * $margin_x}]
set core_height [expr {$part_height - 2 * $margin_y}]
if {abs($core_width / 0.432 - round($core_width / 0.432)) > 1e-6 || abs($part_height / 2.16 - round($part_height / 2.16)) > 1e-6} {
  utl::error FLW 3 "outline $part_width x $part_height um is off the site and row grid"
}
puts [format "outline %.3f x %.3f um: synthesized cells %.0f um2 with scan twins, macros %.0f um2, utilization %.3f" \
  $part_width $part_height $cell_area $macro_area \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area [list 0 0 $part_width $part_height] \
  -core_area [list $margin_x $margin_y [expr {$part_width - $margin_x}] [expr {$part_height - $margin_y}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# HISTORY BANKS
# Two facing columns, pins toward the spine: E0 and O0 on the west edge in MY,
# E1 and O1 on the east edge in R0. The lane front ends take the band above
# the columns, the recursion and interpolators the band below.
set bank_master [$db findMaster fakeram_256x64]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set north_band $::env(PART_NORTH_BAND)
set bank_top [expr {floor(($part_height - $margin_y - $north_band) / 0.048) * 0.048}]

set banks {}
set coefficient_copies {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master_name eq "fakeram_256x64"} {
    if {![regexp {(even|odd)([01])} $name -> parity half]} {
      utl::error FLW 1 "history bank $name has no bank name in it"
    }
    set bank [string toupper [string index $parity 0]]$half
    dict set banks $bank $inst
  } elseif {$master_name eq "fakeram_32x46"} {
    if {![regexp {([01])[^01]*$} $name -> copy]} {
      utl::error FLW 2 "coefficient memory $name has no copy number in it"
    }
    dict set coefficient_copies $copy $inst
  }
}
if {[dict size $banks] != 4 || [dict size $coefficient_copies] != 2} {
  utl::error FLW 3 "expected four history banks and two coefficient memories, found [dict size $banks] and [dict size $coefficient_copies]"
}

# The banks of a column stand 1.08 um apart. Abutting, the lowest pin wire of
# an even bank ran along the odd bank's top edge and broke M4 spacing.
set bank_gap 1.08
foreach {bank x_edge row orient} {E0 west 0 MY  O0 west 1 MY  E1 east 0 R0  O1 east 1 R0} {
  set x [expr {$x_edge eq "west" ? $margin_x : $part_width - $margin_x - $bank_width}]
  set y [expr {$bank_top - ($row + 1) * $bank_height - $row * $bank_gap}]
  set inst [dict get $banks $bank]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  odb::dbStringProperty_create $inst planned_orient $orient
}

# COEFFICIENT MEMORIES
# Back to back at the foot of the spine, each facing its own interpolator
set coefficient_width [ord::dbu_to_microns [[$db findMaster fakeram_32x46] getWidth]]
set spine_centre [expr {$part_width / 2.0}]
set coefficient_y [expr {$bank_top - 2 * $bank_height - $bank_gap}]
foreach {copy x orient} [list 0 [expr {$spine_centre - $coefficient_width}] R0 1 $spine_centre MY] {
  set x [expr {round($x / 0.054) * 0.054}]
  set inst [dict get $coefficient_copies $copy]
  place_macro -macro_name [$inst getName] -location [list $x $coefficient_y] -orientation $orient
  odb::dbStringProperty_create $inst planned_orient $orient
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
check_macros

# PINS
# Lanes in lane order along the north edge, each valid bit beside its word.
# Everything else on the south edge, with the clock in the middle.
set north_pins {}
for {set lane 0} {$lane < 16} {incr lane} {
  lappend north_pins "lane_valid\[$lane\]"
  for {set bit 0} {$bit < 10} {incr bit} {
    lappend north_pins "lane_data\[[expr {10 * $lane + $bit}]\]"
  }
}

set south_west {scan_in* scan_en frame_arm frame_start frame_offset* frame_samples* prm_valid prm_addr* prm_data* rst_n}
set south_east {coef_we coef_addr* coef_data* stat_settled stat_error* stat_ready_count* psum_valid psum_data* scan_out*}
set south_pins [concat [bus_bits $south_west] clk [bus_bits $south_east]]

set pin_margin 1.0
place_edge_pins $north_pins north M5 $pin_margin
place_edge_pins $south_pins south M5 $pin_margin

set placed_pins [expr {[llength $north_pins] + [llength $south_pins]}]
if {$placed_pins != [llength [$block getBTerms]]} {
  utl::error FLW 4 "placed $placed_pins pins of [llength [$block getBTerms]]"
}

# ROWS AND TAPS
# A 2 um halo keeps rows clear of the SRAM pins. Rows under 14 um beside a
# macro are removed, since their cells would sit too far from a tap.
set tap_cell TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 2 -halo_width_y 2
remove_short_rows $tap_cell 14.0

# POWER
source $::env(FLOW_DIR)/part_pdn.tcl
check_supplies

write_db $::env(STAGE_DIR)/2_1_floorplan.odb

# SCAN FLOPS
source $::env(FLOW_DIR)/scan_swap.tcl
check_supplies

write_db $::env(STAGE_DIR)/2_2_scan.odb
write_verilog $::env(STAGE_DIR)/2_2_scan.v
