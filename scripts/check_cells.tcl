source [file join [file dirname [info script]] results.tcl]

# SETTINGS
set level $::env(CHECK_LEVEL)
set verdict_name CELLS
set verdict_subject $level
set netlists [list $level $::env(CHECK_NETLIST)]
if {[info exists ::env(CHECK_PARTITION_NETLIST)]} {
  lappend netlists rbf_part $::env(CHECK_PARTITION_NETLIST)
}
set slvt_limit 25.0   ;# percent of the cells
set seq_library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib

# SEQUENTIAL CELLS
# The kit's sequential library names every flop, latch and clock gate. Its SLVT members are
# withdrawn by the kit update.
if {![file exists $seq_library]} {
  give_up cells/$level/inputs "no file $seq_library"
}
set sequential {}
set stream [open $seq_library]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*cell \((\w+)\)} $line -> cell]} {
    dict set sequential $cell 1
  }
}
close $stream
if {[dict size $sequential] == 0} {
  give_up cells/$level/inputs "no cells in $seq_library"
}

# COUNTS
# Taps, fill and decap cells carry no logic and are not counted, nor are macros. A partition's
# cells count at the block once for each placement.
proc count_cells {module file} {
  global sequential
  if {![file exists $file]} {
    give_up cells/$module/inputs "no file $file"
  }
  set counts [dict create cells 0 slvt 0 fractional 0 slvt_sequential 0 physical 0 partitions 0 first_withdrawn ""]
  set found 0
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^module (\w+)} $line -> name]} {
      set found [expr {$name eq $module}]
      continue
    }
    if {!$found || ![regexp {^\s*(\w+)\s+\S+\s*\(} $line -> cell]} {
      continue
    }
    if {$cell eq "rbf_part"} {
      dict incr counts partitions
      continue
    }
    if {![regexp {^(\w+)_ASAP7_75t_(L|R|SL)$} $cell -> base vt]} {
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $base]} {
      dict incr counts physical
      continue
    }
    dict incr counts cells
    set withdrawn 0
    if {$vt eq "SL"} {
      dict incr counts slvt
      if {[dict exists $sequential $cell]} {
        dict incr counts slvt_sequential
        set withdrawn 1
      }
    }
    if {[regexp {x\d*p\d} $base]} {
      dict incr counts fractional
      set withdrawn 1
    }
    if {$withdrawn && [dict get $counts first_withdrawn] eq ""} {
      dict set counts first_withdrawn $cell
    }
  }
  close $stream
  if {[dict get $counts cells] == 0} {
    give_up cells/$module/inputs "no cells of module $module in $file"
  }
  return $counts
}

proc slvt_result {key counts} {
  global slvt_limit
  set cells [dict get $counts cells]
  set share [expr {100.0 * [dict get $counts slvt] / $cells}]
  result $key [expr {$share <= $slvt_limit}] [format "%d of %d cells are SLVT, %.1f%% (at most %g%%)" \
    [dict get $counts slvt] $cells $share $slvt_limit]
}

foreach {module file} $netlists {
  set counts($module) [count_cells $module $file]
}

# SLVT SHARE AND WITHDRAWN CELLS
slvt_result cells/$level/slvt_share $counts($level)
set fractional [dict get $counts($level) fractional]
set slvt_sequential [dict get $counts($level) slvt_sequential]
set withdrawn [expr {$fractional + $slvt_sequential}]
puts "NOTE cells/$level: [dict get $counts($level) physical] taps, fill and decap cells are not counted"
result cells/$level/withdrawn [expr {$withdrawn == 0}] [format "%d cells withdrawn by the kit update (%d fractional drive, %d SLVT sequential)%s" \
  $withdrawn $fractional $slvt_sequential [expr {$withdrawn ? ", first [dict get $counts($level) first_withdrawn]" : ""}]]

# The block counts each placement of the partition.
if {$level eq "kahayan_rbf" && [info exists counts(rbf_part)]} {
  set placements [dict get $counts(kahayan_rbf) partitions]
  set block {}
  foreach item {cells slvt} {
    dict set block $item [expr {[dict get $counts(kahayan_rbf) $item] + $placements * [dict get $counts(rbf_part) $item]}]
  }
  slvt_result cells/block/slvt_share $block
}

verdict
