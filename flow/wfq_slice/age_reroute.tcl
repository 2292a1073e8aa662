# Where the age ECO's route leaves markers, every signal net loses its wires and is routed again from the global
# route's guides; clock nets keep theirs. Run R37's route kept the wires of every net more than 1 um from a new cell
# and left 288 markers in the enqueue's upper part and the band above it. eco_repair.tcl, which routes again only
# the nets around the markers, stopped three times on DRT-1231 at new flops' pins and left 804 markers, unchanged
# over its last 60 passes, after radii of 1 and 5 um; the slice's first ECO (run R13) had met the same stops until
# every net was routed again (flow/common/eco.tcl). Markers left after this route stop the stage.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [file normalize [info script]]]/../common/eco_steps.tcl
source [file dirname [file normalize [info script]]]/eco_route.tcl

read_db $::env(RESULTS_DIR)/6_1_fill.odb
read_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
set block [ord::get_db_block]

set released_nets [dict create]
set nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
    dict set nets [$net getName] $net
  }
}
set released [eco_release $nets]
puts "age reroute: [dict size $nets] signal nets, $released lost their wires"
# the list of nets routed again then names every signal net
set file [open $::env(REPORTS_DIR)/6_0_patch_nets.txt]
foreach name [split [string trim [read $file]] "\n"] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set released_nets $name $net
  }
}
close $file
eco_patch_note_nets $nets
set left [eco_patch_route $::env(REPORTS_DIR)/6_0_patch_reroute_drc.rpt]
if {$left > 0} {
  error "age reroute: $left markers left (6_0_patch_reroute_drc.rpt)"
}
eco_finish
