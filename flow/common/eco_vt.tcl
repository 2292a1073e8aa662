# Setup on the routed ECO layout, by Vt swap alone. The ECO stage repairs setup on the layout before its reroute,
# and the reroute can leave a few picoseconds (run R28: -2.2 ps at SS on 3 endpoints of the slice). Here the
# cells of the failing paths move from RVT to the LVT cell of the same name, whose footprint and pins are the same,
# so no wire changes and the layout needs only a new final report and GDS. Cells on the paths that the slice's
# views are written from are left alone. Reads the ECO variant's
# finished layout and its extraction, and writes the variant's 6_1_fill.odb and .sdc again.
#
# ECO_VT_MARGIN: setup margin in ps (default 5). At most ECO_VT_MAX_SWAPS cells (default 200) are swapped.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [file normalize [info script]]]/eco_steps.tcl

set source $::env(RESULTS_DIR)
eco_load $source
set block [ord::get_db_block]

set margin [expr {[info exists ::env(ECO_VT_MARGIN)] ? $::env(ECO_VT_MARGIN) : 5}]
set max_swaps [expr {[info exists ::env(ECO_VT_MAX_SWAPS)] ? $::env(ECO_VT_MAX_SWAPS) : 200}]

# The views hold, for each port, the slowest and the fastest path through it. A swap only speeds cells up, so a
# swap off those paths leaves the slowest ones as they are; the fastest ones are checked by writing the views again.
# Cells on them are never swapped.
set boundary [dict create]
set port_paths {}
foreach port [all_inputs -no_clocks] {
  foreach delay {max min} {
    lappend port_paths {*}[find_timing_paths -from $port -path_delay $delay -group_path_count 1]
  }
}
foreach port [all_outputs] {
  foreach delay {max min} {
    lappend port_paths {*}[find_timing_paths -to $port -path_delay $delay -group_path_count 1]
  }
}
foreach path $port_paths {
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell ne ""} {
      dict set boundary [get_full_name $cell] 1
    }
  }
}
puts "eco vt: [dict size $boundary] cells on the ports' slowest and fastest paths are left alone"

set swaps 0
set masters [dict create]
for {set round 1} {$round <= 50 && $swaps < $max_swaps} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
  if {[llength $paths] == 0} {
    break
  }
  set worst [get_property [lindex $paths 0] slack]
  puts [format "eco vt: round %d: %d endpoints under %s ps, worst %.2f ps" $round [llength $paths] $margin $worst]
  set swapped_here 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq "" || [dict exists $boundary [get_full_name $cell]]} {
        continue
      }
      set name [get_full_name $cell]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_R$} $master -> base]} {
        continue
      }
      set target ${base}_ASAP7_75t_L
      if {[get_lib_cells -quiet */$target] eq ""} {
        continue
      }
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $target]} {
          set barred 1
        }
      }
      if {$barred} {
        continue
      }
      replace_cell $name $target
      dict set masters $name "$master -> $target"
      incr swaps
      incr swapped_here
      break
    }
    if {$swaps >= $max_swaps} {
      break
    }
  }
  if {$swapped_here == 0} {
    puts "eco vt: no RVT cell left on the failing paths"
    break
  }
}
dict for {name change} $masters {
  puts "eco vt: $name $change"
}
puts "eco vt: $swaps cells swapped to LVT"
report_worst_slack -max
report_tns -max
report_worst_slack -min

# The swap keeps every footprint; a cell that moved or changed size would stop the stage.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "eco vt: [$inst getName] has no placement"
  }
}
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
