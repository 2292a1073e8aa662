source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# finished layout and its parasitics at both corners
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
report_tns -max
report_worst_slack -min

# Setup is repaired to 5 ps, because sign-off's extraction read the routed top of run R18 0.6 ps worse than
# the flow's.
set ::env(SETUP_SLACK_MARGIN) 5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Leaf nets of the clock tree whose register clock pins spread over more than 60 um: the loads are grouped by x,
# at most 40 um to a group, and each group but the one nearest the driver gets a clock buffer of its own. In run R18
# one leaf of the free tree reached 16 registers over 190 um along the strip north of the slices, and their clock
# slew at TT was 99 ps against the limit of 60.
proc eco_split_clock_leaves {block} {
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y $iterm]
      }
    }
    if {[llength $loads] < 2} {
      continue
    }
    set loads [lsort -integer -index 0 $loads]
    set low [lindex $loads 0 0]
    set high [lindex $loads end 0]
    if {$high - $low <= 60 * $dbu} {
      continue
    }
    set groups {}
    set group {}
    set start 0
    foreach load $loads {
      if {[llength $group] && [lindex $load 0] - $start > 40 * $dbu} {
        lappend groups $group
        set group {}
      }
      if {![llength $group]} {
        set start [lindex $load 0]
      }
      lappend group $load
    }
    lappend groups $group
    lassign [$driver getAvgXY] found driver_x driver_y
    set nearest ""
    set nearest_distance 0
    foreach group $groups {
      set sum_x 0.0
      foreach load $group {
        set sum_x [expr {$sum_x + [lindex $load 0]}]
      }
      set distance [expr {abs($sum_x / [llength $group] - $driver_x)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $group
        set nearest_distance $distance
      }
    }
    foreach group $groups {
      if {$group eq $nearest} {
        continue
      }
      set pins {}
      set sum_x 0.0
      set sum_y 0.0
      foreach load $group {
        lassign $load x y iterm
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [llength $group]
      incr split
      insert_buffer -load_pins $pins -buffer_cell BUFx4f_ASAP7_75t_R -buffer_name clock_split_$split \
        -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
    }
    puts [format "eco: clock leaf %s spread over %.0f um, %d groups" [$net getName] [expr {double($high - $low) / $dbu}] [llength $groups]]
  }
  return $split
}

# The ECO always runs: sign-off reads its layout.
# placement before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Timing repair reads the extracted parasitics. With every net estimated from the global route (run R19's first
# attempt) setup read 66 ps worse than extracted, and the incremental route then stopped on GRT-0228.
remove_fillers
global_route -start_incremental
puts "eco: [eco_split_clock_leaves $block] clock buffers split wide leaves"
repair_timing_helper -setup
repair_timing_helper -hold

# Slew is repaired last, on wires estimated from the placement with a margin of 20%. With the extracted
# parasitics alone repair_design saw no wire (EST-0027) and left run R18's long nets as they were: the enables
# and test enables of slice 7's counter clock gates lie 370 um from their drivers and reached 0.78 ns at SS, and
# 38 more pins were up to 0.2 ns over the limit of 0.32 ns.
estimate_parasitics -placement
set ::env(SLEW_MARGIN) 20
repair_design_helper

set changed_insts {}
set changed_names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    lappend changed_insts $inst
    dict set changed_names $name 1
  }
}

# Only new and resized cells are legalised; every other cell is locked where it stands.
foreach inst [$block getInsts] {
  if {![dict exists $changed_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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

# Every signal net loses its wires and is routed again from the global route's guides. In run R19 only the
# nets on and beside the changed cells were released: the router stopped on a pin without access point
# (DRT-1231) on a net that had kept its wires, and a second detailed_route in the same session, after more
# nets were released, stalled at 1,647 spacing violations on the gated clock nets. The full reroute of run
# R18 from the same guides ended with none.
set released 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr released
    }
  }
}
puts "eco: [llength $changed_insts] cells changed, $released nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
