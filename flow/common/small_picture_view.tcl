# PICTURE_PIXELS along the longer side
set block [ord::get_db_block]
set longest [expr {max([[$block getBBox] getDX], [[$block getBBox] getDY])}]
set resolution [expr {[ord::dbu_to_microns $longest] / $::env(PICTURE_PIXELS)}]
gui::fit

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution $resolution $::env(PICTURE_OUT)
