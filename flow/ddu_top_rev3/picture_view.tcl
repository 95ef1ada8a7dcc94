# every spare cell picked out, the spares that revision 3 took in another colour with the wires of their nets
set block [ord::get_db_block]
set used {}
set nets {}
foreach inst [$block getInsts] {
  if {![string match spare_c* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![string match spare_c* [$net getName]]} {
      dict set used [$inst getName] 1
      dict set nets [$net getName] 1
    }
  }
}

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Nets/*" visible false
select -type Inst -name spare_c* -highlight 2
foreach name [dict keys $used] {
  select -type Inst -name $name -highlight 1
}
foreach name [dict keys $nets] {
  select -type Net -name $name -highlight 3
}
set microns [expr {double([ord::microns_to_dbu 1])}]
lassign $::env(PICTURE_AREA) x0 y0 x1 y1
gui::zoom_to [expr {$x0 * $microns}] [expr {$y0 * $microns}] [expr {$x1 * $microns}] [expr {$y1 * $microns}]
save_image -area [list $x0 $y0 $x1 $y1] -resolution [expr {double($x1 - $x0) / $::env(PICTURE_PIXELS)}] $::env(PICTURE_OUT)
