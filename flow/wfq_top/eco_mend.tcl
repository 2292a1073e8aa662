source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# The second ECO round's layout and its parasitics at both corners
set source $::env(TOP_ECO_SOURCE)
read_db $source/6_final.odb
read_sdc $source/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source/6_final.spef
}

report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hold endpoints that repair_timing left under the margin get one delay buffer each, placed at the net's driver,
# so that the buffer drives the driver's wire and the endpoint's input slew stays as it was. In the second round
# repair_timing added 56 hold buffers and stopped with RSZ-0064 at 3.4 ps on slice 0's egress_pull, and flat
# timing of the same path read 9 ps worse than the slice's view (run R23: -5.5 ps). Setup at the endpoint must
# keep the margin plus the buffer's delay at SS, else the endpoint is left as it is and named in the log.
remove_fillers
global_route -start_incremental
set margin 12
set buffer_cell BUFx2_ASAP7_75t_R
set buffer_setup_cost 30

# The endpoints are listed before any change, because an edit of the netlist frees the timer's paths, and setup
# is read in a loop of its own, since a search for it frees the hold paths too. New nets have no parasitics until
# they are routed, so a pass reads them without wire; up to three passes run while an endpoint stays under the
# margin.
proc eco_mend_pass {block margin buffer_cell buffer_setup_cost pass} {
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    lappend found [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  set endpoints {}
  foreach entry $found {
    lassign $entry name hold
    lappend endpoints [list $name $hold [get_property [get_pins $name] slack_max]]
  }
  set mended 0
  foreach entry $endpoints {
    lassign $entry name hold setup
    if {$setup < $margin + $buffer_setup_cost} {
      puts "eco: pass $pass: $name hold [format %.1f $hold] ps left as it is, setup only [format %.1f $setup] ps"
      continue
    }
    set endpoint [get_pins $name]
    set net [get_nets -of_objects $endpoint]
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] == 1} {
      set location [[sta::sta_to_db_inst [get_cells -of_objects $drivers]] getLocation]
    } else {
      # a top-level port drives the net
      lassign [[$block findBTerm [get_name [get_ports -of_objects $net]]] getFirstPinLocation] found x y
      set location [list $x $y]
    }
    set x [expr {[lindex $location 0] / double($dbu)}]
    set y [expr {[lindex $location 1] / double($dbu)}]
    incr mended
    insert_buffer -buffer_cell $buffer_cell -load_pins [list $name] -location [list $x $y] \
      -buffer_name hold_mend_${pass}_$mended -net_name hold_mend_net_${pass}_$mended
    puts "eco: pass $pass: $name hold [format %.1f $hold] ps, setup [format %.1f $setup] ps: $buffer_cell at ([format %.2f $x], [format %.2f $y])"
  }
  return [list [llength $endpoints] $mended]
}

set total 0
for {set pass 1} {$pass <= 3} {incr pass} {
  lassign [eco_mend_pass $block $margin $buffer_cell $buffer_setup_cost $pass] under mended
  puts "eco: pass $pass: $under hold endpoints under $margin ps, $mended mended"
  incr total $mended
  if {$mended == 0} {
    break
  }
}
if {$total == 0} {
  error "eco: no hold endpoint could be mended, nothing for this round to do"
}
foreach path [find_timing_paths -path_delay min -group_path_count 20 -endpoint_path_count 1 -slack_max $margin] {
  puts "eco: left under the margin: [get_full_name [get_property $path endpoint]] hold [format %.1f [get_property $path slack]] ps (new nets without parasitics)"
}

# only the new cells are legalised
foreach inst [$block getInsts] {
  if {![string match hold_mend_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# Every signal net loses its wires and is routed again, as in the second round, where releasing only the nets
# around the changed cells stopped the router on a pin without access point (DRT-1231).
set released 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr released
  }
}
puts "eco: $total cells added, $released nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
