# cells by kind and threshold flavour
set cells 0
set taps 0
set fill 0
set macro_count 0
set area 0.0
set tap_area 0.0
array set flavour {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macro_count
    continue
  }
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getType] eq "CORE_SPACER"} {
    incr fill
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    set tap_area [expr {$tap_area + $size}]
    continue
  }
  incr cells
  set area [expr {$area + $size}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> kind]} {
    incr flavour($kind)
  }
}
puts $summary "cells $cells"
puts $summary "taps $taps"
puts $summary "macros $macro_count"
puts $summary "fill $fill"
puts $summary "cells_rvt $flavour(R)"
puts $summary "cells_lvt $flavour(L)"
puts $summary "cells_slvt $flavour(SL)"
puts $summary "slvt_share [format %.4f [expr {double($flavour(SL)) / $cells}]]"
puts $summary "cell_area_um2 [format %.1f $area]"
puts $summary "tap_area_um2 [format %.1f $tap_area]"
