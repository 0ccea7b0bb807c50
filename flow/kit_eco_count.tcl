source scripts/results.tcl

set level $::env(COUNT_LEVEL)
set verdict_name KIT_ECO_COUNT
set verdict_subject $level
set limit_pct 6.0

# Instances of a DEF by name, with master, place and orientation. Fill and
# taps are left out, and a macro or a placement of the partition is one
# instance.
proc components {path} {
  global level
  if {![file exists $path]} {
    give_up kit_eco/$level/inputs "no file $path"
  }
  set stream [open $path]
  set inside 0
  set entry ""
  set cells {}
  while {[gets $stream line] >= 0} {
    if {!$inside} {
      set inside [regexp {^COMPONENTS\s+\d+\s*;} $line]
      continue
    }
    if {[string match "END COMPONENTS*" $line]} {
      break
    }
    append entry " " [string trim $line]
    if {![string match "*;" $entry]} {
      continue
    }
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)(.*);$} $entry -> name master rest]} {
      give_up kit_eco/$level/inputs "unread component in $path: [string range $entry 0 80]"
    }
    set entry ""
    if {[regexp {^(FILLER|TAPCELL)} $master]} {
      continue
    }
    set place unplaced
    if {[regexp {\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)} $rest -> x y orient]} {
      set place "$x $y $orient"
    }
    dict set cells $name [list $master $place]
  }
  close $stream
  if {[dict size $cells] == 0} {
    give_up kit_eco/$level/inputs "no components in $path"
  }
  return $cells
}

set frozen [components $::env(COUNT_FROZEN)]
set eco [components $::env(COUNT_ECO)]

# CHANGES
# A cell whose master changed is resized, a Vt swap among them when only the
# Vt suffix differs. A changed cell counts once however many kinds it shows.
set added {}
set removed {}
set resized {}
set vt_swapped {}
set moved {}
dict for {name state} $eco {
  if {![dict exists $frozen $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $frozen $name] master place
  if {[lindex $state 0] ne $master} {
    lappend resized $name
    if {[regsub {_ASAP7_75t_(SL|L|R)$} [lindex $state 0] ""] eq [regsub {_ASAP7_75t_(SL|L|R)$} $master ""]} {
      lappend vt_swapped $name
    }
  }
  if {[lindex $state 1] ne $place} {
    lappend moved $name
  }
}
dict for {name state} $frozen {
  if {![dict exists $eco $name]} {
    lappend removed $name
  }
}
set changed [lsort -unique [concat $added $removed $resized $moved]]
set share [expr {100.0 * [llength $changed] / [dict size $frozen]}]

puts "NOTE kit_eco/$level: fill and tap cells are not counted, and each macro or partition placement counts once"
puts [format "NOTE kit_eco/%s/kinds: %d added, %d removed, %d resized (%d Vt swaps), %d moved" \
  $level [llength $added] [llength $removed] [llength $resized] [llength $vt_swapped] [llength $moved]]
foreach kind {added removed resized moved} {
  if {[llength [set $kind]] > 0} {
    puts "NOTE kit_eco/$level/$kind: [join [lrange [lsort [set $kind]] 0 19] {, }]"
  }
}
result kit_eco/$level/changed [expr {$share < $limit_pct}] [format "%d of %d instances changed (%.3f%%), limit under %.0f%%" \
  [llength $changed] [dict size $frozen] $share $limit_pct]
verdict
