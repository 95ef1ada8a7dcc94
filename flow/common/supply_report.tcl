# every supply pin on a net of its kind, and each grid in one piece
set report [open $reports/${stage}_supply.rpt w]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      puts $report "unconnected [$inst getName] [[$iterm getMTerm] getName]"
    } elseif {[$net getSigType] ne $type} {
      puts $report "wrong [$inst getName] [[$iterm getMTerm] getName] [$net getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/${stage}_grid_$net.rpt} connected] || $connected != 1} {
    puts $report "grid $net not in one piece: $connected"
  } else {
    puts $report "grid $net ok"
  }
}
close $report
