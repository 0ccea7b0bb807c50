# FLOW STOPS
# These end the run with an error, so that a broken floorplan never reaches
# placement or the abstract.

# Every supply pin on a supply net, every supply net with block pins and a
# connected grid. Before legalization the cells can't touch the rails, so only
# the grid itself is traced then.
proc check_supplies {{legal 1}} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    utl::error FLW 20 "[llength $open] supply pins not on a supply net, first [lrange $open 0 4]"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[llength [$net getBTerms]] == 0} {
      utl::error FLW 21 "supply net [$net getName] has no block pin"
    }
    check_power_grid -net [$net getName] {*}[expr {$legal ? "" : "-floorplanning"}]
  }
}

# Every macro fixed, on the manufacturing grid, inside the core and clear of
# every other macro, in the orientation that the floorplan recorded for it
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      utl::error FLW 30 "macro $name is not fixed"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      utl::error FLW 31 "macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 32 "macro $name lies outside the core"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        utl::error FLW 33 "macro $name overlaps $other"
      }
    }
    lappend boxes $name $box
    set planned [odb::dbStringProperty_find $inst planned_orient]
    if {$planned eq "NULL" || [$inst getOrient] ne [$planned getValue]} {
      utl::error FLW 34 "macro $name is in [$inst getOrient], not in its planned orientation"
    }
  }
}
