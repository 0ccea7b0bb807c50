source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/util.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/report.tcl

# The ECO stage repairs slew on estimates for the nets it changes, and after
# every wire had been routed again single load pins of the top stood just
# over the limit. Each such pin gets a buffer of its own, and only the nets
# that the buffers split are routed again.
read_db $::env(STAGE_DIR)/5_4_eco.odb
set srams {fakeram7_2048x39 fakeram_256x128}
set slow_libs [concat [lmap sram $srams {macro_lib $sram}] [list $::env(PART_DIR)/rbf_part_slow.lib]]
set fast_libs [concat [lmap sram $srams {macro_lib $sram}] [list $::env(PART_DIR)/rbf_part_fast.lib]]
read_kit_libs $slow_libs $fast_libs
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STAGE_DIR)/reports/5_5_patch_before.spef
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# PINS OVER THE LIMIT
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set pins {}
foreach line [split $report "\n"] {
  if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
    dict set pins $name 1
  } elseif {[string match "*VIOLATED*" $line]} {
    utl::error FLW 90 "slew patch: unparsed line '$line'"
  }
}
set pins [dict keys $pins]
foreach name $pins {
  if {[llength [get_pins -quiet $name]] != 1} {
    utl::error FLW 93 "slew patch: pin $name not found"
  }
  if {[get_property [get_pins $name] direction] ne "input"} {
    utl::error FLW 91 "slew patch: $name is a driver, which a buffer at its load can't mend"
  }
}
utl::info FLW 92 "[llength $pins] load pins over the slew limit: [join $pins {, }]"

# Nothing to mend: the database passes on as it is
if {![llength $pins]} {
  report_figure $::env(STAGE_DIR)/reports/5_5_patch.txt router_violations 0
  report_figure $::env(STAGE_DIR)/reports/5_5_patch.txt patched_pins 0
  write_db $::env(STAGE_DIR)/5_5_patch.odb
  exit
}

# BUFFERS
global_route -start_incremental
remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set index 0
foreach name $pins {
  set pin [get_pins $name]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins $pin \
    -buffer_name slew_patch_$index -net_name slew_patch_net_$index
  incr index
}

# The buffers' input and output nets are the ones to route again
set nets {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
}
if {[dict size $nets] != 2 * [llength $pins]} {
  utl::error FLW 94 "slew patch: [dict size $nets] nets on the new buffers, expected [expr {2 * [llength $pins]}]"
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# ROUTE
detailed_route -output_drc $::env(STAGE_DIR)/reports/5_5_patch_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]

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

report_figure $::env(STAGE_DIR)/reports/5_5_patch.txt router_violations $violations
report_figure $::env(STAGE_DIR)/reports/5_5_patch.txt patched_pins [llength $pins]
write_db $::env(STAGE_DIR)/5_5_patch.odb
