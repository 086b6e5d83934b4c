# -----------------------------------------------------------------------------
# images.tcl : layout picture of a stage database
# -----------------------------------------------------------------------------

# Run in the GUI without a display:
#   QT_QPA_PLATFORM=offscreen openroad -no_init -gui flow/images.tcl
# with IMAGE_DB, IMAGE_FILE and IMAGE_LAYERS set.

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set um    [expr {double([$block getDbUnitsPerMicron])}]

# Cells, macros and the straps of IMAGE_LAYERS, without rails or tracks
gui::set_display_controls "Layers/*" visible false
foreach layer $::env(IMAGE_LAYERS) {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Tracks/*" visible false

set area [list 0 0 [expr {[$die xMax] / $um}] [expr {[$die yMax] / $um}]]
save_image -area $area -width 1400 $::env(IMAGE_FILE)
exit
