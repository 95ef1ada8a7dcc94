foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::show "source flow/ddu_top_rev3/picture_view.tcl" false
