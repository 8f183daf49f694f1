# ==============================================================================
# picture.tcl
# Layout picture of one stage database
# ==============================================================================

# Runs in the GUI (openroad -gui, offscreen Qt): save_image needs -area there

read_db $::env(PICTURE_ODB)

# Cells, macros, pins and the clock's routes, without the supply nets
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
exit
