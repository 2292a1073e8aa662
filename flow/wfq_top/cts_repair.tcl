# port budgets against the built tree
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement
clock_groups_report "after the tree"

# Leaf nets whose register clock pins spread over more than 60 um are split: the loads are grouped by x, at most
# 40 um to a group, and each group but the one nearest the driver gets a clock buffer of its own. The band's
# registers stand far apart at its low density, and in run R20 the tree builder left 24 such leaves (one reached
# 16 registers over 190 um), whose clock slew at TT broke the limit of 60 ps until an ECO split them.
set block [ord::get_db_block]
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
  puts [format "clock leaves: %s spread over %.0f um, %d groups" [$net getName] [expr {double($high - $low) / $dbu}] [llength $groups]]
}
puts "clock leaves: $split clock buffers split wide leaves"
estimate_parasitics -placement

# each slice on a tree net of its own choosing (slice_clocks.tcl)
slice_clocks_attach
clock_groups_report "with the slices"
slice_clocks_check_edges
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Port registers far from their mean arrival move to a nearby leaf of their own branch (port_skew.tcl). In run R27
# two port registers behind a split buffer read 63.4 ps after the mean at SS, against 58.8. Hanging the split
# buffers from the leaf buffer's input instead loaded the tree's upper nets, which put the free registers 56 ps
# later on average and took setup at global route from -26.5 to -56.7 ps (run R29's first attempt).
source [file dirname [file normalize [info script]]]/port_skew.tcl
set port_registers [port_skew_registers clk]
port_skew_report "after the tree" $port_registers
puts "port skew: [port_skew_mend $port_registers 30 40 10] port registers moved"
estimate_parasitics -placement
port_skew_report "after the mend" $port_registers

# Slew first: the enables of slice 7's counter clock gates lie about 370 um from their driver, and with the leaves
# split here a NAND2x2 drove them at 1.5 ns of slew, which repair_timing could not buffer (-86 ps at SS).
repair_design_helper
repair_timing_helper

# Hold endpoints that repair_timing leaves under the margin get a delay buffer each. In run R25 it stopped at
# +6.6 ps on slice 0's egress_pull, a port wired straight to the slice, and that path took two more ECO rounds.
source $::env(TOP_COMMON_DIR)/eco_steps.tcl
puts "hold mend: [eco_mend_hold $::env(HOLD_SLACK_MARGIN) BUFx2_ASAP7_75t_R 30 cts_hold_mend 1] delay buffers"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
clock_groups_report "after repair"
port_skew_report "after repair" $port_registers
slice_clocks_check_edges
report_worst_slack -max
report_tns
report_worst_slack -min
