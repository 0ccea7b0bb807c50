read_db $::env(IMAGE_DB)

# The images are drawn by the layout viewer, which runs the procedure below
proc draw_images {} {
  set prefix $::env(IMAGE_PREFIX)
  set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
  set resolution [expr {$height / 1200.0}]

  gui::clear_highlights -1
  gui::clear_selections
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # PLACEMENT
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_image -resolution $resolution ${prefix}_placement.png

  # UNITS
  # The eight largest units of the RTL, by the first part of the cell names
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^([^.]+)\.} [$inst getName] -> unit]} {
      dict incr counts [regsub -all {\\?\[\d+\\?\]} $unit *]
    }
  }
  set units [lrange [lsort -stride 2 -index 1 -integer -decreasing $counts] 0 15]
  set group 0
  set legend {}
  foreach {unit count} $units {
    select -type Inst -name "${unit}.*" -highlight $group
    lappend legend "$group $unit $count"
    incr group
  }
  save_image -resolution $resolution ${prefix}_units.png
  set stream [open ${prefix}_units.txt w]
  puts $stream [join $legend "\n"]
  close $stream
  gui::clear_highlights -1

  # ROUTING
  gui::set_display_controls "Shape Types/Routing/*" visible true
  save_image -resolution $resolution ${prefix}_routing.png

  # POWER GRID
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  save_image -resolution $resolution ${prefix}_power.png
}

gui::show draw_images false
