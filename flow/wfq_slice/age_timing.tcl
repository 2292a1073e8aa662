# Hold on the routed layout of the age ECO, read from its extraction. The stage's own repair (age_apply.tcl) works on
# wires estimated from the placement, and the route moves hold by a few picoseconds. Each endpoint under
# ECO_HOLD_SLACK_MARGIN ps whose net is one of the stage's new cells' nets, and whose setup allows it, gets a delay
# buffer at its net's driver, as eco_mend_hold does, in up to four passes (a new net has no wire until it is routed,
# so a pass reads the buffer's own delay). An endpoint on an old net is listed and left as it is. Setup is left to the
# Vt step after the reroute (eco_vt.tcl): repair_timing -setup on a routed layout under the incremental global route
# stopped on RSZ-0074 in run R29. With no change the layout stays as it is; else the new buffers are legalised, the
# signal nets on them and on every cell within 1 um of them lose their wires, and the route runs with the others kept,
# as in the stage.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [file normalize [info script]]]/../common/eco_steps.tcl
source [file dirname [file normalize [info script]]]/eco_route.tcl

eco_load $::env(RESULTS_DIR)
set block [ord::get_db_block]

# the stage's new cells, as age_apply.tcl listed them
set free_cells [dict create]
set file [open $::env(REPORTS_DIR)/6_0_patch_cells.txt]
foreach name [split [string trim [read $file]] "\n"] {
  if {[$block findInst $name] ne "NULL"} {
    dict set free_cells $name 1
  }
}
close $file
if {[dict size $free_cells] == 0} {
  error "age timing: 6_0_patch_cells.txt names no cell of the layout"
}
set free_nets [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $free_cells [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
        dict set free_nets [$net getName] 1
      }
    }
  }
}
puts "age timing: [dict size $free_cells] new cells and [dict size $free_nets] of their nets"

set margin $::env(ECO_HOLD_SLACK_MARGIN)
set dbu [$block getDbUnitsPerMicron]
set before [eco_placement]
global_route -start_incremental
set mended 0
for {set pass 1} {$pass <= 4} {incr pass} {
  # endpoints are listed before any change, since an edit frees the timer's paths
  set found {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    lappend found [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  set endpoints {}
  foreach entry $found {
    lassign $entry name hold
    lappend endpoints [list $name $hold [get_property [get_pins $name] slack_max]]
  }
  set count 0
  foreach entry $endpoints {
    lassign $entry name hold setup
    set net [get_nets -of_objects [get_pins $name]]
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {![dict exists $free_nets [get_full_name $net]] || [llength $drivers] != 1 || $setup < $margin + 30} {
      if {$pass == 1} {
        puts "age timing: $name hold [format %.1f $hold] ps, setup [format %.1f $setup] ps, left as it is"
      }
      continue
    }
    set location [[sta::sta_to_db_inst [get_cells -of_objects $drivers]] getLocation]
    incr mended
    incr count
    set buffer_net eco_age_hold_mend_net_$mended
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $name] \
      -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
      -buffer_name eco_age_hold_mend_$mended -net_name $buffer_net
    dict set free_nets $buffer_net 1
    puts "age timing: pass $pass: $name hold [format %.1f $hold] ps, setup [format %.1f $setup] ps: a delay buffer"
  }
  puts "age timing: pass $pass: [llength $endpoints] hold endpoints under $margin ps, $count delay buffers"
  if {$count == 0} {
    break
  }
}
puts "age timing: $mended delay buffers mend hold"
report_worst_slack -max
report_worst_slack -min

set changed [eco_changed $before]
if {[llength $changed] == 0} {
  puts "age timing: no cell changed, the layout stays as it is"
  global_route -end_incremental
  return
}
remove_fillers
foreach inst $changed {
  dpl::set_padding_inst $inst 1 1
}
eco_legalise $changed
foreach inst $changed {
  dpl::set_padding_inst $inst 0 0
}
set report [open $::env(REPORTS_DIR)/6_0_patch_cells.txt a]
foreach inst $changed {
  if {![dict exists $free_cells [$inst getName]]} {
    puts $report [$inst getName]
  }
}
close $report

set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} [eco_nets_around $changed] {
  if {[$net getSigType] ne "CLOCK"} {
    dict set nets $name $net
  }
}
set released [eco_release $nets]
puts "age timing: [llength $changed] cells changed, [dict size $nets] nets on and beside them, $released lost their wires"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_timing.rpt
set released_nets [dict create]
set file [open $::env(REPORTS_DIR)/6_0_patch_nets.txt]
foreach name [split [string trim [read $file]] "\n"] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set released_nets $name $net
  }
}
close $file
eco_patch_note_nets $nets
# markers go to the stage's report, so that the stage's repair step (eco_repair.tcl) runs on them next
eco_patch_route $::env(REPORTS_DIR)/6_0_patch_drc.rpt
eco_finish
close [open $::env(REPORTS_DIR)/6_0_patch_timing.routed w]
