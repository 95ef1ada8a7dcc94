source $::env(TOP_FLOW)/settings.tcl
set platform $::env(PLATFORM_DIR)

proc read_lefs {} {
  global platform vt_flavours top_macros
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $top_macros {
    read_lef $platform/lef/$macro.lef
  }
  read_lef $::env(TOP_BANK_LEF)
}

proc read_views {} {
  global platform vt_flavours top_macros
  read_lefs
  foreach flavour $vt_flavours {
    set vt ${flavour}VT
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  }
  foreach macro $top_macros {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_liberty $::env(TOP_BANK_LIB)
}

# the design from the netlist, or from the database of the stage before
proc load_design {} {
  global platform layout_dont_use
  read_views
  if {$::env(STAGE_IN) eq ""} {
    read_verilog $::env(TOP_NETLIST)
    link_design ddu_top
  } else {
    read_db $::env(STAGE_IN)
  }
  if {![info exists ::env(SIGNOFF_MODE)]} {
    set ::env(SIGNOFF_MODE) func
  }
  read_sdc $::env(TOP_SDC)
  source $platform/setRC.tcl
  # estimates by the extraction rules, layer by layer: the platform's one value for signal wires prices the
  # long nets on M4 to M7 at twice their resistance, and placement buffered them for it
  set_extraction_rules_file $platform/rcx_patterns.rules
  set_dont_use $layout_dont_use
}

# every mode at the slow and the fast corner, from the clock tree on
proc load_scenes {} {
  global platform layout_dont_use
  read_lefs
  foreach corner $::env(FLOW_CORNERS) {
    foreach lib $::env(FLOW_LIBS_$corner) {
      read_liberty $lib
    }
  }
  read_db $::env(STAGE_IN)
  set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
  source flow/common/modes.tcl
  source $platform/setRC.tcl
  set_extraction_rules_file $platform/rcx_patterns.rules
  set_dont_use $layout_dont_use
}

proc save_stage {} {
  write_db $::env(STAGE_OUT).odb
  write_def $::env(STAGE_OUT).def
}

# the legalizer keeps every cell out of a region that it is no member of, so a
# repair or tree buffer that was put inside a region joins it before legalizing
proc join_regions {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    lappend boxes [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL" || [$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set bounds [$inst getBBox]
    set x [expr {([$bounds xMin] + [$bounds xMax]) / 2}]
    set y [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
    foreach entry $boxes {
      lassign $entry region x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $region addInst $inst
        incr joined
        break
      }
    }
  }
  puts "join_regions: $joined cells joined the region they stand in"
}
