if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# clocks
if {$mode eq "shift"} {
  set core_period 10000
  set fabric_period 10000
} else {
  set core_period 1176
  set fabric_period 2500
}
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
if {$mode eq "func"} {
  # scan shift is off in functional mode
  set_case_analysis 0 [get_ports scan_en]
  # functional mode runs the reset synchronizers and the clock gates' own enables
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # every flop but the synchronizers' shifts
  set_case_analysis 1 [get_ports scan_en]
  # test mode bypasses the reset synchronizers and opens every clock gate
  set_case_analysis 1 [get_ports test_mode]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach name {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  set masters [get_lib_cells -quiet */$name]
  if {[llength $masters]} {
    set_timing_derate -early 0.90 -cell_delay $masters
    set_timing_derate -late 1.10 -cell_delay $masters
  }
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival hclk]
if {$mode eq "shift"} {
  set ingress_budget 3000
  set egress_budget 3000
  set ahb_budget 3000
} else {
  set ingress_budget 530
  set egress_budget 765
  set ahb_budget 1250
}

# ingress ports
set ingress_inputs [get_ports {ingress*_valid ingress*_desc*}]
set_input_delay {*}$core_outside -max $ingress_budget $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max $ingress_budget [get_ports ingress*_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ingress*_ready]

# egress pull ports
set_input_delay {*}$core_outside -max $egress_budget [get_ports egress*_pull]
set_input_delay {*}$core_outside -min 0 [get_ports egress*_pull]
set egress_outputs [get_ports {egress*_valid egress*_desc*}]
set_output_delay {*}$core_outside -max $egress_budget $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs

# ahb-lite port
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_outside -max $ahb_budget $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max $ahb_budget $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# scan and test ports
# Outside shift the scan ports carry nothing, so they keep a budget of 5% only
# and the chains from the west slices may cross the band in most of a period.
if {$mode eq "shift"} {
  set scan_share 0.3
} else {
  set scan_share 0.05
}
set scan_budget [expr {$scan_share * $core_period}]
set fabric_scan_budget [expr {$scan_share * $fabric_period}]
set core_scan_inputs [get_ports {scan_en test_mode}]
set core_scan_outputs {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set fabric_scan_inputs [get_ports {scan_en test_mode scan_in[36]}]
set_input_delay {*}$fabric_outside -max $fabric_scan_budget -add_delay $fabric_scan_inputs
set_input_delay {*}$fabric_outside -min 0 -add_delay $fabric_scan_inputs
set_output_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports {scan_out[36]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[36]}]

# The flow leaves both test controls free, so that shift paths get hold repair.
# They change only between shift and capture, which run at 10 ns, so there they
# are bounded to eight core periods from either clock and keep their hold check.
if {$mode eq "flow"} {
  set_max_delay -ignore_clock_latency [expr {8 * $core_period}] -from [get_ports {scan_en test_mode}]
}

# clock crossings
set crossing_bound 1176
# core_clk and hclk are asynchronous, so the handshake and the held registers
# between them are bounded to one core period instead of being timed
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks hclk] -to [get_clocks core_clk]
# same bound from the core side back to the fabric side
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks hclk]
# Every path between the two clocks ends on a synchronizer's first stage or leaves a
# register held stable by the handshake, so none has a hold relation. The exceptions name
# clocks, not cells, because the scan swap rebuilds every flop and the flow's own copy of
# the constraints would lose cell lists. Paths within one clock, scan shift included, keep
# their hold check.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# asynchronous resets
set reset_inputs [get_ports {rst_n hresetn}]
# each reset pin feeds only its own synchronizer (and its test bypass), so its
# release is bounded to one core period and has no hold relation
set_max_delay -ignore_clock_latency $crossing_bound -from $reset_inputs
# no hold relation for an asynchronous reset pin
set_false_path -hold -from $reset_inputs
