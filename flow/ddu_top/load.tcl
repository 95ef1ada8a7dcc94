source $::env(TOP_FLOW)/settings.tcl
set platform $::env(PLATFORM_DIR)

proc read_views {} {
  global platform vt_flavours top_macros
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $top_macros {
    read_lef $platform/lef/$macro.lef
  }
  read_lef $::env(TOP_BANK_LEF)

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
  set_dont_use $layout_dont_use
}

proc save_stage {} {
  write_db $::env(STAGE_OUT).odb
  write_def $::env(STAGE_OUT).def
}
