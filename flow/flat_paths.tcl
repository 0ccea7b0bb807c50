# SETTINGS
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set release_dir [expr {[info exists ::env(FLAT_LIBRARY_DIR)] ? $::env(FLAT_LIBRARY_DIR) : ""}]
set hold_target 3.0
set setup_target 3.0
sta::set_thread_count $::env(FLOW_THREADS)

# LIBRARIES
# As flat timing reads them: the kit's, or the kit release's where it is given
set kit_corner [dict get {slow SS fast FF} $corner]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1111 1212 198
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    set library $library_dir/asap7sc7p5t_[format $group $vt $kit_corner]
    if {$release_dir ne ""} {
      set library $release_dir/[file tail [regsub {\.gz$} $library {}]]
    }
    read_liberty $library
  }
}
foreach macro {fakeram_256x64 fakeram_32x46 fakeram7_2048x39 fakeram_256x128} {
  read_liberty $library_dir/$macro.lib
}

# DESIGN
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_NETLIST)
if {![link_design kahayan_rbf]} {
  error "kahayan_rbf does not link with rbf_part"
}
read_spef $::env(FLAT_SPEF)
set partitions [lmap cell [get_cells -filter "ref_name == rbf_part"] {get_full_name $cell}]
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_PARTITION_SPEF)
}
set ::clock_tree_built 1
source $::env(FLAT_SDC)
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_32x46}]
set_propagated_clock [all_clocks]

# PATHS SHORT OF THE TARGETS
# Each is named by the top-level pin where the top can mend it: a top
# register's own pin, or the partition pin through which the path enters the
# partition of its endpoint. A path that lies inside one partition from end to
# end has no such pin.
# The path's pins run from the endpoint back through the data path to the
# launching clock pin, and on through the clock network
proc top_pin {path} {
  set pins [$path pins]
  set endpoint [get_full_name [lindex $pins 0]]
  if {![regexp {^(u_part\d+)/} $endpoint -> partition]} {
    return $endpoint
  }
  set entry ""
  foreach pin $pins {
    if {![string match $partition/* [get_full_name $pin]]} {
      return [get_full_name [get_nets -of_objects $entry]]
    }
    if {[get_property $pin is_clock]} {
      return ""
    }
    set entry $pin
  }
  return ""
}

set stream [open $::env(FLAT_OUT) w]
foreach {check side target} [list hold min $hold_target setup max $setup_target] {
  set ends [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max $target]
  set lines {}
  foreach end $ends {
    set slack [expr {[$end slack] * 1e12}]
    set path [$end path]
    set pin [top_pin $path]
    set endpoint [get_full_name [$end pin]]
    lappend lines [list $check [expr {$pin eq "" ? "inside" : $pin}] [format %.2f $slack] $endpoint]
  }
  foreach line $lines {
    puts $stream [join $line " "]
  }
  puts "$mode/$corner $check: [llength $lines] endpoints under $target ps"
}
close $stream
