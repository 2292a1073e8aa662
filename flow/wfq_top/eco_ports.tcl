# Last setup step of the top, on the routed layout after its Vt swap. The common Vt step leaves the cells of the
# ports' paths alone, because the slice's views are written from them. The top hands off no views, so here the
# cells of any failing path may move from RVT to LVT, each swap kept only if the worst hold slack stays at or above
# the floor. In run R30 the ECO's hold mend on slice 0's egress_pull (a BUFx2 and a wire buffer after it) left
# -23.6 ps of setup on a path whose every cell belonged to the port egress0_pull, with 36.5 ps of hold at FF.
#
# A path into a slice's pin is taken up to 20 ps. Flat timing of R30, after four swaps here, read the path from
# egress0_pull into slice 0 at -10.5 ps against +6.2 ps in this step: flat timing clocks the slice's pin 6.3 ps
# earlier than the view's pin load does, and sign-off's SDC, read afresh, takes a port reference register whose
# clock comes 7.8 ps later than that of the flow's SDC written after the tree.
#
# ECO_PORTS_APPROVED: the approved cell list. Setup margin 5 ps (20 ps into a slice), hold floor 5 ps (or the hold
# before the step, if lower), at most 50 swaps.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(TOP_COMMON_DIR)/eco_steps.tcl

eco_load $::env(RESULTS_DIR)
set block [ord::get_db_block]
set margin 5.0
set slice_margin 20.0
set slice_pins [get_pins -of_objects [get_cells -filter "ref_name == wfq_slice"] -filter "direction == input"]
set hold_floor [expr {min(5.0, [worst_slack -min])}]
set max_swaps 50

set approved [dict create]
set file [open $::env(ECO_PORTS_APPROVED)]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] ne ""} {
    dict set approved [string trim $line] 1
  }
}
close $file

# RVT to LVT when hold stays at the floor; true if kept
set swaps {}
set refused [dict create]
proc eco_ports_swap {cell why} {
  global approved hold_floor swaps refused
  set name [get_full_name $cell]
  if {[dict exists $refused $name]} {
    return 0
  }
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {![regexp {^(.*)_ASAP7_75t_R$} [$master getName] -> base]} {
    return 0
  }
  set target ${base}_ASAP7_75t_L
  set faster [[ord::get_db] findMaster $target]
  if {![dict exists $approved $target] || $faster eq "NULL"} {
    return 0
  }
  $inst swapMaster $faster
  set hold [worst_slack -min]
  if {$hold < $hold_floor} {
    $inst swapMaster $master
    dict set refused $name 1
    puts [format "eco ports: %s to %s would leave hold at %.2f ps; kept" $name $target $hold]
    return 0
  }
  lappend swaps "$name [$master getName] -> $target"
  puts [format "eco ports: %s: %s %s -> %s, hold %.2f ps" $why $name [$master getName] $target $hold]
  return 1
}

# Drivers of pins within 6% of their slew limit go to LVT. Sign-off's extraction of R30 read one scan input of
# slice 3's crosspoint at 321.8 ps against 320, which the ECO's repair on estimated wires had let pass. The tighter
# limit stays in this session only: the stage's SDC is copied, not written.
set_max_transition 300 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_pins -quiet -of_objects [get_nets -quiet $pin_name] -filter "direction==output"]
  } elseif {[get_property $pin direction] ne "output"} {
    set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  }
  if {[llength $pin] == 1} {
    eco_ports_swap [get_cells -of_objects $pin] "slew at $pin_name"
  }
}

# failing paths, worst first, one cell a round: the RVT cell of the worst path whose swap keeps hold
for {set round 1} {$round <= $max_swaps} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
  if {[llength $paths] == 0} {
    set paths [find_timing_paths -to $slice_pins -path_delay max -group_path_count 20 -endpoint_path_count 1 \
      -slack_max $slice_margin -sort_by_slack]
  }
  if {[llength $paths] == 0} {
    break
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set cells {}
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell ne ""} {
      lappend cells $cell
    }
  }

  set done 0
  foreach cell $cells {
    if {[eco_ports_swap $cell [format "round %d: worst setup %.2f ps" $round $slack]]} {
      set done 1
      break
    }
  }
  if {!$done} {
    puts [format "eco ports: no cell left to swap on the worst path (%.2f ps)" $slack]
    break
  }
}
puts "eco ports: [llength $swaps] cells swapped to LVT"
report_worst_slack -max
report_tns -max
report_worst_slack -min

# the swap keeps every footprint, so no wire changes
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "eco ports: [$inst getName] has no placement"
  }
}
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
