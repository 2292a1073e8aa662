source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [file normalize [info script]]]/eco_steps.tcl

eco_load $::env(ECO_SOURCE)
set before [eco_placement]

# The ECO repairs to margins of its own, since the rerouted wires move slack by a few picoseconds.
# ECO_SETUP_SLACK_MARGIN in ps, 0 unless given: with 10 the repair of run R15 stopped on RSZ-0074 (no tree from the
# incremental global route for one of its own new nets). ECO_HOLD_SLACK_MARGIN in ps, else the flow's.
if {![info exists ::env(ECO_SETUP_SLACK_MARGIN)]} {
  set ::env(ECO_SETUP_SLACK_MARGIN) 0
}
set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_SLACK_MARGIN)
if {[info exists ::env(ECO_HOLD_SLACK_MARGIN)]} {
  set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_SLACK_MARGIN)
}

remove_fillers
# repair reads the extracted parasitics; only nets that change are estimated again
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

set changed [eco_changed $before]
if {[llength $changed] == 0} {
  puts "eco: no cell changed, wires kept as they are"
  global_route -end_incremental
  eco_finish
  return
}
eco_legalise $changed

# A net on a changed cell loses its wires, and so does every net on a cell beside it, since a new neighbour can take
# a pin's only access point (DRT-1231). With ECO_REROUTE_ALL = 1 (unless given) every signal net is routed again
# from the global route's guides: releasing only the nets near the changes left the router on a pin without access
# point in its third pass, on a net that had kept its wires (run R13).
if {![info exists ::env(ECO_REROUTE_ALL)] || $::env(ECO_REROUTE_ALL)} {
  set nets [eco_signal_nets]
} else {
  set nets [eco_nets_around $changed]
}
set released [eco_release $nets]
puts "eco: [llength $changed] cells changed, $released nets to route again"
eco_route
eco_finish
