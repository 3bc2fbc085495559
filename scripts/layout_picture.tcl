# Layout picture of a placed level

# Hide signal and clock wiring and the top strap layer
# The cells, macros and grid then stay readable at a small size.
read_db $::env(PICTURE_ODB)
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Layers/TopMetal2" visible false

# Save the picture of the die
# The area is given because a session that never showed a window has no
# view size to draw into.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
puts "layout_picture: writing $::env(PICTURE_PNG)"
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
