source [file join [file dirname [info script]] results.tcl]

# SETTINGS
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set verdict_name FLAT_TIMING
set verdict_subject $mode/$corner
set sdc $::env(CHECK_SDC)
set top_netlist $::env(CHECK_NETLIST)
set partition_netlist $::env(CHECK_PARTITION_NETLIST)
set top_spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set partition_spef [expr {[info exists ::env(CHECK_PARTITION_SPEF)] ? $::env(CHECK_PARTITION_SPEF) : ""}]
# With CHECK_LIBRARY_DIR set, the standard cells come from the kit release's
# Liberty in that folder (build/release/lib), which has no withdrawn cell, so
# a netlist that still holds one can't be linked. Its items are named apart.
set release_dir [expr {[info exists ::env(CHECK_LIBRARY_DIR)] ? $::env(CHECK_LIBRARY_DIR) : ""}]
if {$release_dir ne ""} {
  set key flat_timing_release/$mode/$corner
  set verdict_subject "$mode/$corner release"
} else {
  set key flat_timing/$mode/$corner
}
sta::set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 2}]

foreach file [list $sdc $top_netlist $partition_netlist $top_spef $partition_spef] {
  if {$file ne "" && ![file exists $file]} {
    give_up $key "no file $file"
  }
}
if {($top_spef eq "") != ($partition_spef eq "")} {
  give_up $key "parasitics are given for one level only"
}

# LIBRARIES
# Slow is SS at 0.63 V and 100 C, fast is FF at 0.77 V and 25 C. The SRAMs have one typical
# view, which serves both.
set kit_corner [dict get {slow SS fast FF} $corner]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1111 1212 198
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    set library $library_dir/asap7sc7p5t_[format $group $vt $kit_corner]
    if {$release_dir ne ""} {
      set library $release_dir/[file tail [regsub {\.gz$} $library {}]]
      if {![file exists $library]} {
        give_up $key "no release library $library"
      }
    }
    read_liberty $library
  }
}
foreach macro {fakeram_256x64 fakeram_32x46 fakeram7_2048x39 fakeram_256x128} {
  read_liberty $library_dir/$macro.lib
}

# DESIGN
read_verilog $partition_netlist
read_verilog $top_netlist
if {![link_design kahayan_rbf]} {
  give_up $key "kahayan_rbf does not link with rbf_part"
}
set partitions [lsort [lmap cell [get_cells -filter "ref_name == rbf_part"] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
  give_up $key "[llength $partitions] partitions, planned 4"
}

# TIMING VIEWS
# Taps have no timing view. Any other cell without one would drop its paths unseen.
set references {}
foreach netlist [list $top_netlist $partition_netlist] {
  set stream [open $netlist]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(\w+)\s+\S+\s*\(} $line -> reference]} {
      dict set references $reference 1
    }
  }
  close $stream
}
set unknown {}
foreach reference [dict keys $references] {
  if {$reference ni {module rbf_part} && ![regexp {^(TAPCELL|FILLER|DECAP)} $reference] &&
      [get_lib_cells -quiet */$reference] eq ""} {
    lappend unknown $reference
  }
}
if {[llength $unknown]} {
  give_up $key "cells without a timing view: [join [lrange $unknown 0 4] {, }]"
}

# PARASITICS
# Each placement of the partition takes the partition's own extraction under its instance path.
if {$top_spef ne ""} {
  read_spef $top_spef
  foreach partition $partitions {
    read_spef -path $partition $partition_spef
  }
  set ::clock_tree_built 1
  set parasitics "extracted parasitics"

  # Unused SRAM outputs drive nothing and keep no parasitics, 160 drivers on the placed views. A
  # placement whose extraction missed its path would leave tens of thousands.
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] || $unannotated > 1000} {
    give_up $key "parasitics are missing on many drivers: [string trim $annotation]"
  }
} else {
  set parasitics "no parasitics, ideal clocks"
}

# CONSTRAINTS
# The top's constraints cover the whole block. The partition's SRAMs take the same 10% derate as
# the top's, because they also have typical views only.
source $sdc
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_32x46}]
if {$top_spef ne ""} {
  set_propagated_clock [all_clocks]
}

# SLACK
# Both checks at both corners, since the partition's views give each arc one delay, which at the
# top serves setup and hold alike.
set paths [open [expr {[info exists ::env(CHECK_PATHS)] ? $::env(CHECK_PATHS) : "/dev/null"}] w]
foreach check {setup hold} {
  set side [dict get {setup max hold min} $check]
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  if {$worst eq "" || ![string is double -strict $worst]} {
    give_up $key/$check "no $check slack found"
  }
  puts $paths [sta::redirect_string_begin; report_checks -path_delay $side -group_path_count 3 \
    -format full_clock_expanded -digits 1; sta::redirect_string_end]
  result $key/$check [expr {$worst >= 0}] [format "WNS %.1f ps, TNS %.1f ps, %s" $worst $total $parasitics]
}
close $paths

verdict
