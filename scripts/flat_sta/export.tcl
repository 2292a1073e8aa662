foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
read_db $::env(FLAT_ODB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(FLAT_NETLIST)

if {[info exists ::env(FLAT_ESTIMATE_SPEF)]} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(FLAT_ESTIMATE_SPEF)
}
