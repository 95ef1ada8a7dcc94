set resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]] / 1000}]
gui::fit

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution $resolution $::env(PICTURE_OUT)_layout.png

gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Layers/*" visible false
gui::set_heatmap Routing rebuild
gui::set_heatmap Routing ShowLegend 1
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -resolution $resolution $::env(PICTURE_OUT)_congestion.png
