foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::show "source flow/common/small_picture_view.tcl" false
