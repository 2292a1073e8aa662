# units: ps and fF
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# core clock
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 1176
}
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# test controls
# sign-off holds each mode's test controls fixed, while the flow leaves them free so that shift paths get hold repair
if {$mode eq "shift"} {
  # shift mode: scan enable and clock-gate test enable held high
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  # functional mode: scan and test controls held low
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only, so they carry twice the derate of the cells
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set egress_inputs [get_ports egress_pull]
set egress_outputs [get_ports {egress_valid egress_desc[*]}]
set band_inputs [get_ports {rst_n ingress_valid ingress_desc[*] cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set band_outputs [get_ports {ingress_ready cfg_done cfg_error cfg_rdata[*] stat_*}]
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set data_inputs [concat $egress_inputs $band_inputs $scan_inputs]

if {$mode eq "shift"} {
  set_input_delay {*}$outside -min 0 $data_inputs
  set_input_delay {*}$outside -max 3000 $data_inputs
  set_output_delay {*}$outside -min 0 [all_outputs]
  set_output_delay {*}$outside -max 3000 [all_outputs]
} else {
  # egress pull port: the port registers stand at the south edge
  set_input_delay {*}$outside -min 0 $egress_inputs
  set_input_delay {*}$outside -max 825 $egress_inputs
  set_output_delay {*}$outside -min 0 $egress_outputs
  set_output_delay {*}$outside -max 825 $egress_outputs

  # ingress, configuration, statistics and reset: registers in the band above
  set_input_delay {*}$outside -min 0 $band_inputs
  set_input_delay {*}$outside -max 588 $band_inputs
  set_output_delay {*}$outside -min 0 $band_outputs
  set_output_delay {*}$outside -max 588 $band_outputs

  # scan ports
  set_input_delay {*}$outside -min 0 $scan_inputs
  set_input_delay {*}$outside -max 588 $scan_inputs
  set_output_delay {*}$outside -min 0 $scan_outputs
  set_output_delay {*}$outside -max 588 $scan_outputs
}
