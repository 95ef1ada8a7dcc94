source flow/common/open.tcl
source $::env(PINS_TCL)
source flow/common/save.tcl
