foreach lib $::env(BIST_LIBS) {
  read_liberty $lib
}
read_verilog $::env(BIST_TOP_NETLIST)
read_verilog $::env(BIST_BANK_NETLIST)
link_design ddu_top

# the mbist mode's case analysis, port drives and loads
set ::SIGNOFF_MODE mbist
read_sdc constraints/ddu_top.sdc

read_spef $::env(BIST_TOP_SPEF)
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  read_spef -path $bank $::env(BIST_BANK_SPEF)
}
write_sdf -divider . $::env(BIST_SDF)
