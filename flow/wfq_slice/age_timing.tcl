# Setup and hold on the routed layout of the age ECO, read from its extraction; the stage's own repair (age_apply.tcl)
# works on estimated wires and leaves hold to this step. Each endpoint under ECO_HOLD_SLACK_MARGIN ps whose net is one of the stage's new or resized
# cells' nets, or under AGE_OLD_HOLD_MARGIN ps on another net, and whose setup allows it, gets a delay buffer at its
# net's driver, as eco_mend_hold does, in up to four passes (a new net has no wire until it is routed, so a pass reads
# the buffer's own delay). Other endpoints under the margin are listed and left as they are. With no change the layout
# stays as it is; else the changed cells are legalised and every signal net is routed again.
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
# An old net's endpoint is mended only under AGE_OLD_HOLD_MARGIN ps: the route of every signal net moves old hold
# paths by a few picoseconds (run R37: the input ports' paths into the enqueue's registers read -0.03 to +10 ps at FF,
# against +15.8 ps at release 1.3's sign-off).
set old_margin $::env(AGE_OLD_HOLD_MARGIN)
set dbu [$block getDbUnitsPerMicron]
set before [eco_placement]
global_route -start_incremental

# Setup on the extraction. The stage's repair on placement estimates read +7.6 ps, and the routed layout of run R37's
# last try read -124 ps at SS: the patch's x1 gates drove nets of 14 to 17 fF with 256 ps of slew, about three times
# the estimated wire. repair_design and setup repair to AGE_ROUTED_SETUP_MARGIN ps run here on the extracted
# parasitics, as release 1.0's ECO stage did (flow/common/eco.tcl); only nets of the stage's cells may be buffered,
# and only the cells on them sized, every other cell and net being dont_touch. An old cell that the repair gives a
# master of the same width keeps it in place; one of another width grows into the fill beside it, keeping its left
# edge where it can, or takes its own master back where the fill leaves no room (a first version gave every such
# cell its master back, and the repair's -49 ps against its +4.4 ps came from six of them). Old cells that move are
# added to 6_0_patch_moved.txt for the sign-off's [frozen] table.
# AGE_TIMING_SETUP = 0 leaves setup out (the stage's second hold step, after the first one's route).
set setup_repair [expr {![info exists ::env(AGE_TIMING_SETUP)] || $::env(AGE_TIMING_SETUP)}]
set old_masters [dict create]
foreach inst [expr {$setup_repair ? [$block getInsts] : {}}] {
  if {[dict exists $free_cells [$inst getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  set on_free 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $free_nets [$net getName]]} {
      set on_free 1
      break
    }
  }
  if {$on_free} {
    dict set old_masters [$inst getName] [$inst getMaster]
  } else {
    $inst setDoNotTouch 1
  }
}
foreach net [expr {$setup_repair ? [$block getNets] : {}}] {
  if {![dict exists $free_nets [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}
set ::env(SKIP_BUFFER_REMOVAL) 1
set ::env(SKIP_PIN_SWAP) 1
set ::env(SKIP_GATE_CLONING) 1
if {$setup_repair} {
  set ::env(SETUP_SLACK_MARGIN) $::env(AGE_ROUTED_SETUP_MARGIN)
  repair_design_helper
  repair_timing_helper -setup
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
# fill cells by row, to find the room beside a resized old cell
set fill_masters $::env(FILL_CELLS)
set fills [dict create]
foreach other [$block getInsts] {
  if {[[$other getMaster] getName] in $fill_masters} {
    set box [$other getBBox]
    dict lappend fills [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set kept_old [dict create]
set grown_old [dict create]
dict for {name master} $old_masters {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "age timing: the repair removed the old cell $name"
  }
  if {[$inst getMaster] eq $master} {
    continue
  }
  if {[[$inst getMaster] getWidth] == [$master getWidth]} {
    dict set kept_old $name 1
    puts "age timing: $name [$master getName] -> [[$inst getMaster] getName] in place"
    continue
  }
  lassign [$inst getLocation] x y
  set entries [expr {[dict exists $fills $y] ? [dict get $fills $y] : {}}]
  set left $x
  set right [expr {$x + [$master getWidth]}]
  set grown 1
  while {$grown} {
    set grown 0
    foreach entry $entries {
      lassign $entry fill_min fill_max
      if {$fill_max == $left} {
        set left $fill_min
        set grown 1
      } elseif {$fill_min == $right} {
        set right $fill_max
        set grown 1
      }
    }
  }
  set width [[$inst getMaster] getWidth]
  if {$right - $left < $width} {
    puts "age timing: $name keeps [$master getName], no room for [[$inst getMaster] getName]"
    $inst swapMaster $master
    continue
  }
  $inst setLocation [expr {min($x, $right - $width)}] $y
  dict set grown_old $name [list $x $y]
  puts "age timing: $name [$master getName] -> [[$inst getMaster] getName], grown into the fill beside it"
}
puts "age timing: after the setup repair"
report_worst_slack -max
report_tns -max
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
    set limit [expr {[dict exists $free_nets [get_full_name $net]] ? $margin : $old_margin}]
    if {$hold >= $limit || [llength $drivers] != 1 || $setup < $limit + 30} {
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
    if {$limit == $margin} {
      dict set free_nets $buffer_net 1
    }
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

set changed {}
set swapped 0
foreach inst [eco_changed $before] {
  if {[dict exists $kept_old [$inst getName]]} {
    incr swapped
  } else {
    lappend changed $inst
  }
}
puts "age timing: $swapped old cells swapped in place"
if {[llength $changed] == 0 && $swapped == 0} {
  puts "age timing: no cell changed, the layout stays as it is"
  global_route -end_incremental
  return
}
remove_fillers
foreach inst $changed {
  if {![dict exists $grown_old [$inst getName]]} {
    dpl::set_padding_inst $inst 1 1
  }
}
eco_legalise $changed
foreach inst $changed {
  dpl::set_padding_inst $inst 0 0
}
set report [open $::env(REPORTS_DIR)/6_0_patch_moved.txt a]
dict for {name place} $grown_old {
  if {[[$block findInst $name] getLocation] ne $place} {
    puts $report $name
    puts "age timing: $name moved"
  }
}
close $report
set report [open $::env(REPORTS_DIR)/6_0_patch_cells.txt a]
foreach inst $changed {
  if {![dict exists $free_cells [$inst getName]]} {
    puts $report [$inst getName]
  }
}
close $report

# Every signal net is routed again, as in the stage: routes that kept the wires of nets beside thousands of changes
# stalled on markers or stopped on DRT-1231 (run R37). New nets created by the repair get their guides from the
# incremental global route.
# AGE_TIMING_ROUTE = near routes again only the signal nets on the changed cells and on every cell within 1 um of
# them (the second hold step, whose few delay buffers do not warrant a route of every net).
set nets [dict create]
if {[info exists ::env(AGE_TIMING_ROUTE)] && $::env(AGE_TIMING_ROUTE) eq "near"} {
  dict for {name net} [eco_nets_around $changed] {
    if {[$net getSigType] ne "CLOCK"} {
      dict set nets $name $net
    }
  }
} else {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
      dict set nets [$net getName] $net
    }
  }
}
set released [eco_release $nets]
puts "age timing: [llength $changed] cells changed, [dict size $nets] signal nets released, $released lost their wires"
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
# markers go to the stage's report, so that the stage routes every signal net again on them next (age_reroute.tcl)
eco_patch_route $::env(REPORTS_DIR)/6_0_patch_drc.rpt
eco_finish
close [open $::env(REPORTS_DIR)/6_0_patch_timing.routed w]
