# -----------------------------------------------------------------------------
# images.tcl : floorplan and power-grid pictures of a database
# -----------------------------------------------------------------------------

# Run in the GUI without a display:
#   QT_QPA_PLATFORM=offscreen openroad -no_init -gui flow/images.tcl
# with IMAGE_DB, IMAGE_FILE and IMAGE_VIEW (floorplan or grid) set, and
# IMAGE_LAYERS for a grid picture.

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set um    [expr {double([$block getDbUnitsPerMicron])}]
set view  $::env(IMAGE_VIEW)

set die_x0 [expr {[$die xMin] / $um}]
set die_y0 [expr {[$die yMin] / $um}]
set die_x1 [expr {[$die xMax] / $um}]
set die_y1 [expr {[$die yMax] / $um}]

# Cells and macros, without fill, taps, names or tracks
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Tracks/*" visible false

# A floorplan shows every layer, so that macro blockages are drawn, with
# every net hidden, which leaves out the grid and the signal wires. A grid
# picture shows its own layers with the supply nets.
if {$view eq "grid"} {
  foreach layer $::env(IMAGE_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
} else {
  gui::set_display_controls "Layers/*" visible true
}

# Partitions and SRAMs
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[string match fakeram* [$master getName]]} {
    if {$view ne "grid"} {
      gui::highlight_inst [$inst getName] 1
    }
  } else {
    if {$view ne "grid"} {
      gui::highlight_inst [$inst getName] 0
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $um}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $um}]
    add_label -position [list $x $y] -anchor center -color white -size 36 [$inst getName]
  }
}

# Signal pins by edge
set interfaces {
  s_axis_*  ingress
  m_axis_*  reports
  apb_*     APB
  test_*    test
  l0_*      links
  l1_*      links
  cfg_*     config
  *clk      clocks
  *rst*     resets
  *reset*   resets
  cluster_* ID
}
set edges {west east south north}
foreach edge $edges {
  set pins($edge) {}
  set names($edge) {}
}
foreach bterm [$block getBTerms] {
  if {$view eq "grid" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $um}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $um}]
  set distance [dict create \
    west  [expr {$x - $die_x0}] east  [expr {$die_x1 - $x}] \
    south [expr {$y - $die_y0}] north [expr {$die_y1 - $y}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $distance] 0]
  lappend pins($edge) [list $x $y]
  set name [$bterm getName]
  foreach {pattern interface} $interfaces {
    if {[string match $pattern $name]} {
      set name $interface
      break
    }
  }
  lappend names($edge) $name
  if {[$bterm getNet] ne "NULL"} {
    gui::highlight_net [[$bterm getNet] getName] [expr {2 + [lsearch $edges $edge]}]
  }
}

# Each edge's label stands inside the die beside its pins, since the
# margin around the die is too narrow for text.
set inset [expr {0.04 * ($die_x1 - $die_x0)}]
foreach edge $edges {
  if {[llength $pins($edge)] == 0} {
    continue
  }
  set xs [lsort -real [lmap pin $pins($edge) {lindex $pin 0}]]
  set ys [lsort -real [lmap pin $pins($edge) {lindex $pin 1}]]
  set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
  set y [expr {([lindex $ys 0] + [lindex $ys end]) / 2.0}]
  switch $edge {
    west  { set x [expr {$die_x0 + $inset}]; set y [expr {$y + $inset}]; set anchor "bottom left" }
    east  { set x [expr {$die_x1 - $inset}]; set y [expr {$y + $inset}]; set anchor "bottom right" }
    south { set y [expr {$die_y0 + $inset}]; set anchor "bottom center" }
    north { set y [expr {$die_y1 - $inset}]; set anchor "top center" }
  }
  add_label -position [list $x $y] -anchor $anchor -color white -size 28 \
    "[llength $pins($edge)] pins: [join [lsort -unique $names($edge)] {, }]"
}

# Standard cells are drawn only where a row is at least a pixel tall,
# so the picture is drawn large and reduced afterwards. A grid picture
# shows the middle third of the die, where the straps can be told apart.
if {$view eq "grid"} {
  set margin_x [expr {-($die_x1 - $die_x0) / 3.0}]
  set margin_y [expr {-($die_y1 - $die_y0) / 3.0}]
} else {
  set margin_x [expr {0.02 * ($die_x1 - $die_x0)}]
  set margin_y $margin_x
}
set area [list [expr {$die_x0 - $margin_x}] [expr {$die_y0 - $margin_y}] \
               [expr {$die_x1 + $margin_x}] [expr {$die_y1 + $margin_y}]]
save_image -area $area -width 1600 $::env(IMAGE_FILE)
exit
