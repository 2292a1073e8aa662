# Setup on the routed ECO layout, by Vt swap alone. The ECO stage repairs setup on the layout before its reroute,
# and the reroute can leave a few picoseconds (run R28: -2.2 ps at SS on 3 endpoints of the slice). Here the
# cells of the failing paths move from RVT to LVT, or from LVT to SLVT, to the cell of the same name in the faster
# Vt, whose footprint and pins are the same,
# so no wire changes and the layout needs only a new final report and GDS. Reads the ECO variant's
# finished layout and its extraction, and writes the variant's 6_1_fill.odb and .sdc again.
#
# ECO_VT_APPROVED: the approved cell list. ECO_VT_MARGIN: setup margin in ps (default 5). At most ECO_VT_MAX_SWAPS cells (default 200) are swapped.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [file normalize [info script]]]/eco_steps.tcl

set source $::env(RESULTS_DIR)
eco_load $source
set block [ord::get_db_block]

set margin [expr {[info exists ::env(ECO_VT_MARGIN)] ? $::env(ECO_VT_MARGIN) : 5}]
set max_swaps [expr {[info exists ::env(ECO_VT_MAX_SWAPS)] ? $::env(ECO_VT_MAX_SWAPS) : 200}]

# The views hold, for each port, the slowest and the fastest path through it. Cells on an input's fastest path and on
# either path of an output are never swapped, so the views' hold times and output delays stay as they are. A cell
# on an input's slowest path may be swapped: that input's setup time in the views can then only fall, so a top
# closed against the views from before the swap stays closed (the hand-off compares the two sets of views).
set boundary [dict create]
# A path found by one search is freed by the next, so each is read at once.
proc eco_vt_mark {paths} {
  global boundary
  foreach path $paths {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne ""} {
        dict set boundary [get_full_name $cell] 1
      }
    }
  }
}
foreach port [all_inputs -no_clocks] {
  eco_vt_mark [find_timing_paths -from $port -path_delay min -group_path_count 1]
}
foreach port [all_outputs] {
  foreach delay {max min} {
    eco_vt_mark [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
  }
}
puts "eco vt: [dict size $boundary] cells on the inputs' fastest paths and the outputs' paths are left alone"

# the project's approved cell list (ECO_VT_APPROVED, one name a line); a swap only ever takes an approved cell
set approved [dict create]
set file [open $::env(ECO_VT_APPROVED)]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] ne ""} {
    dict set approved [string trim $line] 1
  }
}
close $file

set swaps 0
set masters [dict create]
for {set round 1} {$round <= 50 && $swaps < $max_swaps} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
  if {[llength $paths] == 0} {
    break
  }
  set worst [get_property [lindex $paths 0] slack]
  puts [format "eco vt: round %d: %d endpoints under %s ps, worst %.2f ps" $round [llength $paths] $margin $worst]
  # One cell a path, the first from the start: an RVT cell to LVT, else an LVT cell to SLVT. All are chosen before
  # any swap frees the paths.
  set chosen [dict create]
  foreach path $paths {
    set candidates {}
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne ""} {
        lappend candidates [get_full_name $cell]
      }
    }
    foreach {from to} {R L L SL} {
      set found 0
      foreach name $candidates {
        if {[dict exists $boundary $name] || [dict exists $chosen $name]} {
          continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![regexp "^(.*)_ASAP7_75t_${from}\$" [[$inst getMaster] getName] -> base]} {
          continue
        }
        set target ${base}_ASAP7_75t_$to
        if {[get_lib_cells -quiet */$target] eq ""} {
          continue
        }
        if {![dict exists $approved $target]} {
          continue
        }
        dict set chosen $name $target
        set found 1
        break
      }
      if {$found} {
        break
      }
    }
  }
  set swapped_here 0
  dict for {name target} $chosen {
    if {$swaps >= $max_swaps} {
      break
    }
    dict set masters $name "[[[$block findInst $name] getMaster] getName] -> $target"
    replace_cell $name $target
    incr swaps
    incr swapped_here
  }
  if {$swapped_here == 0} {
    puts "eco vt: no cell left to swap on the failing paths"
    break
  }
}
dict for {name change} $masters {
  puts "eco vt: $name $change"
}
puts "eco vt: $swaps cells swapped to a faster Vt"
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
