set reports $::env(TOP_REPORTS)
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
gui::fit

# layout
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution [expr {$height / 1200.0}] $reports/layout.png

# regions over the placement
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Regions" visible true
save_image -resolution [expr {$height / 1200.0}] $reports/regions.png

# global-route congestion
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Regions" visible false
gui::set_heatmap Routing rebuild
gui::set_heatmap Routing ShowLegend 1
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -resolution [expr {$height / 1200.0}] $reports/congestion.png
