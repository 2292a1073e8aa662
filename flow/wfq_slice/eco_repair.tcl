source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [file normalize [info script]]]/../common/eco_steps.tcl
source [file dirname [file normalize [info script]]]/eco_route.tcl

read_db $::env(RESULTS_DIR)/6_1_fill.odb
read_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the nets already routed again, from the route's list
set released_nets [dict create]
set file [open $::env(REPORTS_DIR)/6_0_patch_nets.txt]
foreach name [split [string trim [read $file]] "\n"] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set released_nets $name $net
  }
}
close $file

# markers of the route
set report $::env(REPORTS_DIR)/6_0_patch_drc.rpt
lassign [eco_patch_markers $report] nets boxes
puts "eco repair: [llength $boxes] markers in the route's DRC report"
if {[llength $boxes] == 0} {
  puts "eco repair: nothing to repair"
  return
}
# Every signal net of a marker and of each cell within the radius is routed again, first at 1 um, then at 5 um.
# Clock nets keep their wires. Markers left after that stop the stage.
foreach radius {1 5} {
  set reach [expr {$radius * $dbu}]
  set cells 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach marker $boxes {
      lassign $marker x1 y1 x2 y2
      if {[$box xMax] + $reach >= $x1 && [$box xMin] - $reach <= $x2 &&
          [$box yMax] + $reach >= $y1 && [$box yMin] - $reach <= $y2} {
        incr cells
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
            dict set nets [$net getName] $net
          }
        }
        break
      }
    }
  }
  set released [eco_release $nets]
  eco_patch_note_nets $nets
  puts "eco repair: radius $radius um: [dict size $nets] nets of the markers and of $cells cells near them, $released lost their wires"
  set report $::env(REPORTS_DIR)/6_0_patch_repair_drc.rpt
  set left [eco_patch_route $report]
  if {$left == 0} {
    break
  }
  lassign [eco_patch_markers $report] nets boxes
}
if {$left > 0} {
  error "eco repair: $left markers left after the repair (6_0_patch_repair_drc.rpt)"
}
eco_finish
