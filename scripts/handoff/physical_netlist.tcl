read_db $::env(HANDOFF_ODB)

# fill, decap and taps stay in, with every supply pin connected
write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST)
