source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/util.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/report.tcl

set srams {fakeram7_2048x39 fakeram_256x128}
set part_dir $::env(PART_DIR)
read_db $::env(STAGE_DIR)/3_2_place.odb
read_kit_libs [concat [lmap sram $srams {macro_lib $sram}] [list $part_dir/rbf_part_slow.lib]] \
  [concat [lmap sram $srams {macro_lib $sram}] [list $part_dir/rbf_part_fast.lib]]
read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_patterns

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, but the tree routes on M4
# and above, where M5 has 19
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder puts every macro on a tree of its own and balances that
# tree against the registers as a whole, which clocks an SRAM well before its
# flops. The SRAMs leave the clock net for the build and join the register
# tree afterwards. The partitions stay on the macro tree, where their views'
# clock tree path delay sets how early their pins are clocked.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $srams} {
    set clock_pin [$inst findITerm clk]
    lappend sram_clock_pins $clock_pin
    $clock_pin disconnect
  }
}

# CLOCK TREE
# No dummy loads, because with both corners loaded the builder finds no
# master for its dummy inverter and stops (CTS-0118)
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx24_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -macro_clustering_size 1 -distance_between_buffers 50

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a leaf buffer of its own beside its clock pin. It is fed from
# the net that feeds leaf buffers of the core clock and whose driver stands
# nearest the SRAM, so the SRAM sits as many stages down the tree as the flops.
set feeds {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set leaf [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$leaf eq "NULL"} {
    continue
  }
  set feed [[[$leaf getInst] findITerm A] getNet]
  if {$feed ni $feeds && [$feed getFirstOutput] ne "NULL"} {
    lappend feeds $feed
  }
}
set index 0
foreach clock_pin $sram_clock_pins {
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 0
  foreach feed $feeds {
    lassign [[[$feed getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $feed
      set nearest_distance $distance
    }
  }
  set sram [[$clock_pin getInst] getName]
  $clock_pin connect $nearest
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $sram/clk] \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name clkbuf_sram_$index -net_name clknet_sram_$index
  incr index
  utl::info FLW 70 "$sram/clk fed from [$nearest getName], [format %.1f [ord::dbu_to_microns $nearest_distance]] um from its driver"
}

# PORT BUDGETS ON THE BUILT TREE
# The SDC measures the mean register arrival once the tree exists, so it is
# read again before any repair
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

report_clock_latency -clocks {clk ring_clk} -include_internal_latency -digits 1 \
  > $::env(STAGE_DIR)/reports/4_1_cts_latency.txt
report_clock_skew -include_internal_latency -digits 1 >> $::env(STAGE_DIR)/reports/4_1_cts_latency.txt

# DETAILED PLACEMENT
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
# Both corners are loaded, so setup repairs at the slow one and hold at the
# fast one
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

check_macros
check_supplies

estimate_parasitics -placement
report_stage 4_1_cts
set hold [sta::worst_slack_scene [sta::find_scene fast] min]
report_figure $::env(STAGE_DIR)/reports/4_1_cts.txt hold_fast_ps [format %.1f [expr {$hold * 1e12}]]
write_db $::env(STAGE_DIR)/4_1_cts.odb
