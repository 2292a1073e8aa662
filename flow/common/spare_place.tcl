source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [file normalize [info script]]]/eco_steps.tcl

read_db $::env(RESULTS_DIR)/6_0_spare_new.odb
read_sdc $::env(SPARE_SOURCE)/6_final.sdc
set block [ord::get_db_block]

# spares and their tie nets, from spare_plan.py
set spares {}
foreach inst [$block getInsts] {
  if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} {
    lappend spares $inst
  }
}
set tie_nets {}
foreach net [$block getNets] {
  if {[string match $::env(SPARE_PREFIX)* [$net getName]]} {
    lappend tie_nets [$net getName]
  }
}

# only the spares are legalised
set before [eco_placement]
eco_legalise $spares
set moved 0
foreach inst $spares {
  if {[lindex [dict get $before [$inst getName]] 0] ne [$inst getLocation]} {
    incr moved
  }
}
puts "spare: legalisation moved $moved of [llength $spares] spares"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Spares and their tie nets are marked dont_touch, so that no later repair sizes or removes them. It comes after
# global_connect, which skips dont_touch cells.
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach name $tie_nets {
  [$block findNet $name] setDoNotTouch 1
}

set file [open $::env(RESULTS_DIR)/6_0_spare_nets.txt w]
puts $file [join [lsort $tie_nets] "\n"]
close $file
set file [open $::env(RESULTS_DIR)/6_0_spare_lefs.txt w]
puts $file [join [concat $::env(TECH_LEF) $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]] "\n"]
close $file
write_db $::env(RESULTS_DIR)/6_0_spare_placed.odb
write_def $::env(RESULTS_DIR)/6_0_spare_placed.def
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
