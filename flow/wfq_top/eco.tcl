source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(TOP_COMMON_DIR)/eco_steps.tcl

eco_load $::env(TOP_ECO_SOURCE)
set block [ord::get_db_block]
set before [eco_placement]

# Timing repair reads the extracted parasitics. With every net estimated from the global route (run R19's first
# attempt) setup read 66 ps worse than extracted, and the incremental route then stopped on GRT-0228.
remove_fillers
global_route -start_incremental

# Drivers of pins over the slew limit on the extracted wires are sized up in place. Only inverters and buffers
# are expected here, and anything else stops the stage.
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set drivers [dict create]
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins $pin_name]
  if {[get_property $pin direction] ne "output"} {
    set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  }
  dict set drivers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach name [dict keys $drivers] {
  set master [[[$block findInst $name] getMaster] getName]
  if {![regexp {^(INV|BUF)x[0-9a-z]+_ASAP7_75t_([RL])$} $master -> kind vt]} {
    error "eco: slew driver $name is a $master, neither an inverter nor a buffer"
  }
  set target [expr {$kind eq "INV" ? "INVx3_ASAP7_75t_$vt" : "BUFx6f_ASAP7_75t_$vt"}]
  puts "eco: $name $master -> $target"
  replace_cell $name $target
}
puts "eco: [dict size $drivers] slew drivers sized up"

# Hold is repaired to 12 ps: after a repair to 5 ps (run R21), flat timing read -4.8 ps at FF on 7 paths between
# the top and the slices, where timing on the slices' views read at least +2.3 ps. Setup is left to the Vt-swap step
# after the reroute (eco_vt.tcl), since repair_timing -setup here stopped on RSZ-0074 in run R29 (no tree from the
# incremental global route for an existing net of slice 7's arbiter).
set ::env(HOLD_SLACK_MARGIN) 12
repair_timing_helper -hold
puts "eco: [eco_mend_hold 12 BUFx2_ASAP7_75t_R 30 hold_mend 0] delay buffers mend hold"

# Slew is repaired last, on wires estimated from the placement with a margin of 20%. With the extracted
# parasitics alone repair_design saw no wire (EST-0027) and left run R18's long nets as they were.
estimate_parasitics -placement
set ::env(SLEW_MARGIN) 20
repair_design_helper

set changed [eco_changed $before]
eco_legalise $changed

# Every signal net loses its wires and is routed again from the global route's guides. Releasing only the nets
# on and beside the changed cells (runs R19 and R21) stopped the router on a pin without access point (DRT-1231)
# on a net that had kept its wires.
set released [eco_release [eco_signal_nets]]
puts "eco: [llength $changed] cells changed, $released nets to route again"
eco_route
eco_finish
