# Layout picture of a placed level

# Hide signal and clock wiring and the top strap layer
# The cells, macros and grid then stay readable at a small size.
read_db $::env(PICTURE_ODB)
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Layers/TopMetal2" visible false

# Save the picture
puts "layout_picture: writing $::env(PICTURE_PNG)"
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
