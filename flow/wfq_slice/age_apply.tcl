source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [file normalize [info script]]]/../common/eco_steps.tcl
source [file dirname [file normalize [info script]]]/eco_route.tcl

eco_load $::env(ECO_SOURCE)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

# patch from eco_age_patch.py
global_route -start_incremental
source $::env(AGE_PATCH_EDITS)
puts "age patch: [llength $patch_cells] cells added, [llength $patch_removed] gates and [llength $patch_removed_flops] registers removed"

# loads of a net that only carry the chain: SI pins, scan_out ports, and buffers (hold repair) that lead only to them
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $iterm
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      set below [chain_loads $output]
      if {[llength $below] && [llength $below] == [expr {[$output getITermCount] - 1 + [$output getBTermCount]}]} {
        lappend loads $iterm
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads $bterm
    }
  }
  return $loads
}

proc scan_next {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  return ""
}

proc scan_port {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return $bterm
    }
  }
  return ""
}

# the chain link that leaves a net, directly or through hold buffers, moves to another net
proc scan_move_link {from to} {
  set links [chain_loads $from]
  if {[llength $links] == 1} {
    set link [lindex $links 0]
    $link disconnect
    $link connect $to
    return
  }
  # a hold buffer that the link shares with functional loads stays on them, and the scan input alone moves
  set link [chain_end $from]
  if {$link eq ""} {
    error "age patch: [$from getName] carries no scan link"
  }
  $link disconnect
  $link connect $to
}

# the scan input or scan_out port that a net reaches, directly or through buffers
proc chain_end {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set end [chain_end [[$inst findITerm Y] getNet]]
      if {$end ne ""} {
        return $end
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return $bterm
    }
  }
  return ""
}

# the flop whose scan input a net reaches, directly or through hold buffers
proc chain_next {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set next [chain_next [[$inst findITerm Y] getNet]]
      if {$next ne ""} {
        return $next
      }
    }
  }
  return ""
}

# removed registers: the chain closes over each, and outputs that live logic still reads take a tie cell
set extra_cells {}
foreach entry $patch_removed_flops {
  lassign $entry name value
  set flop [patch_inst $name]
  set scan_in [[$flop findITerm SI] getNet]
  set out [[$flop findITerm QN] getNet]
  scan_move_link $out $scan_in
  lappend patch_nets [$scan_in getName] [$out getName]
  odb::dbInst_destroy $flop
}
set tie_count 0
foreach entry $patch_held_nets {
  lassign $entry name value
  set net [patch_net $name]
  # a hold buffer of the chain, moved above, was the only reader
  set readers [llength [lsearch -all -inline -exact [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
  if {$readers == 0} {
    if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
      odb::dbNet_destroy $net
    }
    continue
  }
  incr tie_count
  set master [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
  set tie [odb::dbInst_create $block [$db findMaster $master] eco_age_tie_$tie_count]
  [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
  lappend patch_cells eco_age_tie_$tie_count
  lappend patch_nets $name
}
puts "age patch: [llength $patch_removed_flops] registers removed from their chains, $tie_count outputs held by tie cells"

# A net of the patch that carries the same write data to several flow-state banks gets a copy of its driving gate for
# each bank after the first, so that each bank's pins have a short net of their own, as in release 1.3. In run R37 one
# gate drove a write-data pin of all four banks, and the repaired net needed wire buffers and read -133 ps at SS.
set copy_count 0
foreach name [lsort -unique $patch_cells] {
  set inst [patch_inst $name]
  if {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|TIE)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    set banks [dict create]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock]} {
        dict lappend banks [$load getName] $iterm
      }
    }
    if {[dict size $banks] < 2} {
      continue
    }
    foreach bank [lrange [lsort [dict keys $banks]] 1 end] {
      incr copy_count
      set copy [odb::dbInst_create $block [$inst getMaster] eco_age_bank_copy_$copy_count]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
          lappend patch_nets [[$iterm getNet] getName]
        }
      }
      set copy_net [odb::dbNet_create $block eco_age_bank_copy_net_$copy_count]
      [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
      foreach iterm [dict get $banks $bank] {
        $iterm disconnect
        $iterm connect $copy_net
      }
      lappend patch_cells eco_age_bank_copy_$copy_count
      lappend patch_nets [$net getName] [$copy_net getName]
    }
  }
}
puts "age patch: $copy_count copies of gates that drove several flow-state banks"

# new flops as scan flops
proc scan_flop {name} {
  set block [ord::get_db_block]
  set flop [patch_inst $name]
  if {![regexp {^DFF([HL])QNx\d+_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> edge flavour]} {
    error "age patch: $name is a [[$flop getMaster] getName], not a plain flop"
  }
  set nets {}
  foreach pin {D QN} {
    dict set nets $pin [[$flop findITerm $pin] getNet]
  }
  odb::dbInst_destroy $flop
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDF${edge}x1_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  if {[[$flop findITerm QN] getNet] eq "NULL"} {
    [$flop findITerm QN] connect [odb::dbNet_create $block ${name}_scan]
  }
  return $flop
}

# a flop after another in its chain, on the other's clock and scan-enable nets
proc scan_after {flop twin} {
  global patch_nets
  [$flop findITerm CLK] connect [[$twin findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$twin findITerm SE] getNet]
  set twin_out [[$twin findITerm QN] getNet]
  set flop_out [[$flop findITerm QN] getNet]
  scan_move_link $twin_out $flop_out
  [$flop findITerm SI] connect $twin_out
  lappend patch_nets [$twin_out getName] [$flop_out getName]
}

set age_flops {}
foreach entry $patch_flops {
  lassign $entry name twin_name
  set flop [scan_flop $name]
  if {[regexp {^u_enqueue/age_(low|high)\\\[(\d+)\\\]} $name -> bit flow]} {
    lappend age_flops [list $flow $bit $flop]
    continue
  }
  if {$twin_name eq ""} {
    # stage1_aged sits beside stage1_fresh, which it travels with
    set twin_name [lindex [lsearch -inline -all -glob [lmap inst [$block getInsts] {$inst getName}] {u_enqueue/stage1_fresh*}] 0]
  }
  set twin [patch_inst $twin_name]
  scan_after $flop $twin
  puts "age patch: $name is a scan flop after $twin_name"
}
puts "age patch: [llength $age_flops] age flops"

# Free space: runs of abutting fill cells by row. A new cell takes the nearest run, within the given rows of its start
# point, that is wide enough for it and two sites more on either side, and only the fill that it covers is taken out.
set fill_masters $::env(FILL_CELLS)
set rows [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  dict set rows $row_y [list [$row getOrient] [[$row getSite] getWidth]]
}
set fills [dict create]
foreach other [$block getInsts] {
  if {[[$other getMaster] getName] in $fill_masters} {
    set box [$other getBBox]
    dict lappend fills [$box yMin] [list [$box xMin] [$box xMax] [$other getName]]
  }
}
dict for {row_y entries} $fills {
  dict set fills $row_y [lsort -integer -index 0 $entries]
}
set fill_removed 0

# Cell area in bins of 5 um, so that new cells keep each bin at most 70% full where the enqueue's own logic is dense.
set bin_size [expr {5 * $dbu}]
set bin_limit [expr {0.70 * $bin_size * $bin_size}]
set bin_used [dict create]
foreach other [$block getInsts] {
  set master [$other getMaster]
  if {[$master isBlock] || [$master getName] in $fill_masters} {
    continue
  }
  lassign [$other getLocation] other_x other_y
  dict incr bin_used "[expr {$other_x / $bin_size}],[expr {$other_y / $bin_size}]" \
    [expr {[$master getWidth] * [$master getHeight]}]
}

proc take_fill {inst x y reach {dense 0}} {
  global fills rows fill_removed bin_size bin_limit bin_used
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set area [expr {$width * $height}]
  set best ""
  dict for {row_y entries} $fills {
    if {abs($row_y - $y) > $reach * $height} {
      continue
    }
    set run_start ""
    set run_end ""
    foreach entry [concat $entries [list {-1 -1 end}]] {
      lassign $entry fill_min fill_max fill_name
      if {$run_start ne "" && $fill_min == $run_end} {
        set run_end $fill_max
        continue
      }
      if {$run_start ne ""} {
        set site [lindex [dict get $rows $row_y] 1]
        set low [expr {$run_start + 2 * $site}]
        set high [expr {$run_end - 2 * $site - $width}]
        if {$high >= $low} {
          set want [expr {min(max($x, $low), $high)}]
          set place [expr {$low + (($want - $low) / $site) * $site}]
          set cost [expr {abs($place - $x) + abs($row_y - $y)}]
          set key "[expr {$place / $bin_size}],[expr {$row_y / $bin_size}]"
          set used [expr {[dict exists $bin_used $key] ? [dict get $bin_used $key] : 0}]
          if {($dense || $used + $area <= $bin_limit) && ($best eq "" || $cost < [lindex $best 0])} {
            set best [list $cost $place $row_y]
          }
        }
      }
      set run_start $fill_min
      set run_end $fill_max
    }
  }
  if {$best eq "" && $reach < 400} {
    return [take_fill $inst $x $y 400 $dense]
  }
  if {$best eq "" && !$dense} {
    return [take_fill $inst $x $y $reach 1]
  }
  if {$best eq ""} {
    error "age patch: no room for [$inst getName] within $reach rows"
  }
  lassign $best cost place row_y
  set kept {}
  foreach entry [dict get $fills $row_y] {
    lassign $entry fill_min fill_max fill_name
    if {$fill_max > $place && $fill_min < $place + $width} {
      incr fill_removed
      odb::dbInst_destroy [$block findInst $fill_name]
    } else {
      lappend kept $entry
    }
  }
  dict set fills $row_y $kept
  dict incr bin_used "[expr {$place / $bin_size}],[expr {$row_y / $bin_size}]" $area
  $inst setOrient [lindex [dict get $rows $row_y] 0]
  $inst setLocation $place $row_y
  $inst setPlacementStatus PLACED
}

# Age flops over the free areas around the enqueue: the band above it and the strips beside the flow-state banks.
# Each area takes a run of flows in proportion to its size, laid out in a grid with the two flops of a flow side by
# side.
set areas {}
set total_area 0
foreach text [split $::env(AGE_AREAS) ";"] {
  lassign [lmap value [string trim $text] {expr {round($value * $dbu)}}] x1 y1 x2 y2
  lappend areas [list $x1 $y1 $x2 $y2]
  set total_area [expr {$total_area + double($x2 - $x1) * ($y2 - $y1)}]
}
set flop_width [[$db findMaster SDFHx1_ASAP7_75t_R] getWidth]
set age_flops [lsort -integer -index 0 $age_flops]
set flow_count [expr {[llength $age_flops] / 2}]
set first 0
set area_index 0
foreach area $areas {
  lassign $area x1 y1 x2 y2
  incr area_index
  if {$area_index == [llength $areas]} {
    set count [expr {$flow_count - $first}]
  } else {
    set count [expr {round($flow_count * double($x2 - $x1) * ($y2 - $y1) / $total_area)}]
  }
  set columns [expr {max(1, int(($x2 - $x1) / (2.5 * $flop_width)))}]
  set grid_rows [expr {($count + $columns - 1) / $columns}]
  set pitch_x [expr {($x2 - $x1) / $columns}]
  set pitch_y [expr {($y2 - $y1) / $grid_rows}]
  foreach entry $age_flops {
    lassign $entry flow bit flop
    if {$flow < $first || $flow >= $first + $count} {
      continue
    }
    set index [expr {$flow - $first}]
    set x [expr {$x1 + ($index % $columns) * $pitch_x + ($bit eq "high" ? $flop_width : 0)}]
    set y [expr {$y1 + ($index / $columns) * $pitch_y}]
    take_fill $flop $x $y 6
  }
  puts [format "age patch: flows %d to %d over (%.1f, %.1f) - (%.1f, %.1f), %d across" $first \
    [expr {$first + $count - 1}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] \
    [expr {double($y2) / $dbu}] $columns]
  incr first $count
}

proc nearest_area {x y} {
  global areas
  set best ""
  foreach area $areas {
    lassign $area x1 y1 x2 y2
    set near_x [expr {min(max($x, $x1), $x2)}]
    set near_y [expr {min(max($y, $y1), $y2)}]
    set distance [expr {abs($near_x - $x) + abs($near_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $near_x $near_y]
    }
  }
  return [lrange $best 1 2]
}

# Clock: a leaf buffer for each 16 flows (32 flops), and a branch buffer for each four leaves on the net that feeds
# the buffer above the nearest leaf buffer of the existing tree, so that the new flops sit as deep as the old ones.
proc inst_centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

set old_leaf_drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend old_leaf_drivers [$iterm getInst]
    }
  }
}
set groups [dict create]
foreach entry $age_flops {
  lassign $entry flow bit flop
  dict lappend groups [format %02d [expr {$flow / 16}]] $flop
}
set leaves [dict create]
set leaf_count 0
foreach key [lsort [dict keys $groups]] {
  set members [dict get $groups $key]
  incr leaf_count
  set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_R] eco_age_clock_leaf_$leaf_count]
  set net [odb::dbNet_create $block eco_age_clock_leaf_net_$leaf_count]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach flop $members {
    [$flop findITerm CLK] connect $net
  }
  lassign [inst_centre $members] x y
  take_fill $buffer $x $y 10
  lappend extra_cells $buffer
  dict lappend leaves [expr {[scan $key %d] / 4}] $buffer
  lappend patch_nets [$net getName]
}
set branch_count 0
foreach key [lsort [dict keys $leaves]] {
  set members [dict get $leaves $key]
  incr branch_count
  lassign [inst_centre $members] x y
  set best ""
  foreach driver $old_leaf_drivers {
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $driver]
    }
  }
  # The branch takes the input net of the buffer that drives the old leaf buffer, so that the new flops sit as many
  # stages below it as the old ones: run R36 fed the old leaf's input net, and the new flops were clocked one stage
  # later, 60 to 80 ps at FF.
  set feed [[[lindex $best 1] findITerm A] getNet]
  set parent ""
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal]} {
      set parent [$iterm getInst]
    }
  }
  if {$parent ne "" && [regexp {^BUF} [[$parent getMaster] getName]]} {
    set feed [[$parent findITerm A] getNet]
  } else {
    puts "age patch: [$feed getName] has no buffer as its driver, the branch takes it"
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_R] eco_age_clock_branch_$branch_count]
  set net [odb::dbNet_create $block eco_age_clock_branch_net_$branch_count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach leaf $members {
    [$leaf findITerm A] connect $net
  }
  take_fill $buffer $x $y 10
  lappend extra_cells $buffer
  lappend patch_nets [$net getName] [$feed getName]
  puts "age patch: eco_age_clock_branch_$branch_count on [$feed getName] drives [llength $members] leaves"
}

# Scan: the age flops in four segments of 256 in the order of their flows, each put into one chain after that chain's
# flop nearest to the segment's start.
set chains {}
foreach k {0 1 2 3} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set chain {}
  while {1} {
    set inst [chain_next $net]
    if {$inst eq ""} {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm QN] getNet]
  }
  lappend chains $chain
  puts "age patch: chain $k has [llength $chain] flops"
}
set ordered {}
foreach entry $age_flops {
  lassign $entry flow bit flop
  lappend ordered [list [expr {$flow * 2 + ($bit eq "high")}] $flop]
}
set ordered [lmap entry [lsort -integer -index 0 $ordered] {lindex $entry 1}]
set segment_size [expr {([llength $ordered] + 3) / 4}]
foreach k {0 1 2 3} {
  set segment [lrange $ordered [expr {$k * $segment_size}] [expr {($k + 1) * $segment_size - 1}]]
  lassign [[lindex $segment 0] getLocation] x y
  set best ""
  foreach inst [lindex $chains $k] {
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  set after [lindex $best 1]
  set after_out [[$after findITerm QN] getNet]
  set last_out [[[lindex $segment end] findITerm QN] getNet]
  scan_move_link $after_out $last_out
  set previous $after_out
  foreach flop $segment {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    lappend patch_nets [$previous getName]
  }
  lappend patch_nets [$after_out getName]
  puts [format "age patch: segment %d (%d flops) after %s, %.1f um from its start" $k [llength $segment] \
    [$after getName] [expr {double([lindex $best 0]) / $dbu}]]
}

# Each other new cell starts at the mean of the placed cells and ports on its nets, three times over, so that chains
# of new cells settle between their ends. Nets of more than 16 pins would pull a cell to their middle and are left out.
set age_names [dict create]
foreach entry $age_flops {
  dict set age_names [[lindex $entry 2] getName] 1
}
set new_cells {}
foreach name $patch_cells {
  set inst [patch_inst $name]
  if {![dict exists $age_names $name] && [$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend new_cells $inst
  }
}
# A cell whose every net is large or new (the crossing flag's gate) takes the mean over its large nets in a last round.
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_cells {
    if {$round == 3 && [$inst getPlacementStatus] ni {NONE UNPLACED}} {
      continue
    }
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" ||
          ([$net getITermCount] > 16 && $round < 3)} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || [$other_inst getPlacementStatus] in {NONE UNPLACED}} {
          continue
        }
        lassign [$other_inst getLocation] other_x other_y
        incr x $other_x
        incr y $other_y
        incr count
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] exists bterm_x bterm_y
        if {$exists} {
          incr x $bterm_x
          incr y $bterm_y
          incr count
        }
      }
    }
    if {$count} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}
# The ages' own logic, every new gate reached from an age flop through nets of new cells alone, starts inside the
# areas, so that it stays out of the crowded enqueue.
set new_inst_names [dict create]
foreach name $patch_cells {
  dict set new_inst_names $name 1
}
set age_logic [dict create]
set pending [lmap entry $age_flops {lindex $entry 2}]
while {[llength $pending]} {
  set inst [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {SI SE}} {
      continue
    }
    set others {}
    set all_new 1
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {![dict exists $new_inst_names [$other_inst getName]]} {
        set all_new 0
        break
      }
      lappend others $other_inst
    }
    if {!$all_new || [$net getBTermCount]} {
      continue
    }
    foreach other_inst $others {
      set name [$other_inst getName]
      if {![dict exists $age_names $name] && ![dict exists $age_logic $name] &&
          ![regexp {^(DFF|SDF)} [[$other_inst getMaster] getName]]} {
        dict set age_logic $name 1
        lappend pending $other_inst
      }
    }
  }
}
puts "age patch: [dict size $age_logic] gates of the ages' own logic"

foreach inst $new_cells {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    set pins [lmap iterm [$inst getITerms] {
      set net [$iterm getNet]
      expr {$net eq "NULL" ? "-" : "[$net getName]:[$net getITermCount]"}
    }]
    error "age patch: [$inst getName] has no placed neighbour (nets $pins)"
  }
  lassign [$inst getLocation] x y
  if {[dict exists $age_logic [$inst getName]]} {
    lassign [nearest_area $x $y] x y
  }
  take_fill $inst $x $y 40
}

# Nets that the patch gave many loads get a tree of buffers over the new loads, 16 loads a buffer by location, fed
# from the net itself or, for the rst_n port's net, from the reset tree's buffer nearest to them.
proc buffer_loads {net loads prefix} {
  global patch_nets extra_cells row_height
  set block [ord::get_db_block]
  set band [expr {10 * $row_height}]
  set db [ord::get_db]
  set level 0
  set source $net
  while {[llength $loads] > 16} {
    incr level
    set sorted [lsort -integer -index 2 [lmap iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      list $iterm $x [expr {$y / $band * 1000000 + (($y / $band) % 2 ? 1000000 - $x : $x)}]
    }]]
    set buffers {}
    set count 0
    for {set start 0} {$start < [llength $sorted]} {incr start 16} {
      incr count
      set group [lmap entry [lrange $sorted $start [expr {$start + 15}]] {lindex $entry 0}]
      set name ${prefix}_${level}_$count
      set buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_R] $name]
      set output [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm Y] connect $output
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $output
      }
      lassign [inst_centre [lmap iterm $group {$iterm getInst}]] x y
      take_fill $buffer $x $y 20
      [$buffer findITerm A] connect $source
      lappend buffers [$buffer findITerm A]
      lappend extra_cells $buffer
      lappend patch_nets [$output getName]
    }
    set loads $buffers
  }
  return $level
}

# Scan enable: the age flops' SE pins hang from a tree of their own, 16 pins a buffer by location (buffer_loads), fed
# by a buffer beside the scan_en input buffer from that buffer's own net, so that the new pins sit no deeper in the
# tree than the old ones. Run R37 gave each 64 flops one buffer on the nearest old scan-enable net: a row of the grid
# is some 54 um wide, and the routed nets read 91 fF and 725 ps of slew at SS.
set se_port_net [[$block findBTerm scan_en] getNet]
set se_root ""
foreach iterm [$se_port_net getITerms] {
  if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
    set se_root [[[$iterm getInst] findITerm Y] getNet]
    set se_input [$iterm getInst]
  }
}
if {$se_root eq ""} {
  error "age patch: no buffer reads the scan_en port"
}
set se_pins [lmap entry $age_flops {[lindex $entry 2] findITerm SE}]
set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_R] eco_age_scan_enable_root]
set se_net [odb::dbNet_create $block eco_age_scan_enable_root_net]
[$buffer findITerm A] connect $se_root
[$buffer findITerm Y] connect $se_net
foreach iterm $se_pins {
  $iterm connect $se_net
}
lassign [$se_input getLocation] x y
take_fill $buffer $x $y 10
lappend extra_cells $buffer
lappend patch_nets [$se_root getName] [$se_net getName]
set levels [buffer_loads $se_net $se_pins eco_age_scan_enable]
puts "age patch: [llength $se_pins] scan-enable pins under $levels levels of buffers from [$se_root getName]"

set new_names [dict create]
foreach name $patch_cells {
  dict set new_names $name 1
}

# Loads on the rst_n port's net slow the input buffer of the whole reset tree, so the new ones move to the net of the
# tree's buffer nearest to them.
set reset_net [$block findNet rst_n]
set reset_loads {}
foreach iterm [$reset_net getITerms] {
  if {[dict exists $new_names [[$iterm getInst] getName]]} {
    lappend reset_loads $iterm
  }
}
if {[llength $reset_loads]} {
  set tree {}
  set pending [list $reset_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $new_names [$inst getName]] || ![$iterm isInputSignal] ||
          ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [lsearch -exact $tree $output] < 0} {
        lappend tree $output
        lappend pending $output
      }
    }
  }
  lassign [inst_centre [lmap iterm $reset_loads {$iterm getInst}]] x y
  set best ""
  foreach net $tree {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $net]
        }
      }
    }
  }
  if {$best eq ""} {
    error "age patch: no buffer drives the reset tree"
  }
  set tap [lindex $best 1]
  foreach iterm $reset_loads {
    $iterm disconnect
    $iterm connect $tap
  }
  lappend patch_nets [$tap getName]
  puts [format "age patch: %d new reset pins on %s, %.1f um away" [llength $reset_loads] [$tap getName] \
    [expr {double([lindex $best 0]) / $dbu}]]
}

set buffered 0
set load_nets [dict create]
foreach name $patch_cells {
  foreach iterm [[patch_inst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal]} {
      dict set load_nets [$net getName] $net
    }
  }
}
foreach name [lsort [dict keys $load_nets]] {
  set net [dict get $load_nets $name]
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $new_names [[$iterm getInst] getName]] &&
        [[$iterm getMTerm] getName] ni {SI SE}} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= 16} {
    continue
  }
  incr buffered
  set levels [buffer_loads $net $loads eco_age_buffer_$buffered]
  puts "age patch: [llength $loads] new loads of $name under $levels levels of buffers"
}

# new and moved cells legalised, every other cell locked
set legalised $extra_cells
foreach name $patch_cells {
  lappend legalised [patch_inst $name]
}
puts "age patch: $fill_removed fill cells taken out under [llength $legalised] new cells"

# A new cell that abuts an old one can take the access point of the old cell's pin (DRT-1231 in the route), so new
# cells keep a site clear on either side while they are legalised.
foreach inst $legalised {
  dpl::set_padding_inst $inst 1 1
}
eco_legalise $legalised
foreach inst $legalised {
  dpl::set_padding_inst $inst 0 0
}

# Timing repair before the route (run R36 had none and missed setup by 379 ps at SS on the patch's unsized gates).
# Only nets that the patch made or changed may be buffered, and only the cells on them sized: every other net and
# cell is marked dont_touch, so that the rest of the old logic keeps its cells, places and wires. The resizer cannot
# buffer ahead of a dont_touch load (RSZ-3006), so old cells on those nets stay free; an old cell that the repair
# sizes is legalised with the new cells and listed in 6_0_patch_resized.txt, which the sign-off's [frozen] table
# names (run R37 gave such cells their own masters back, and the paths through them then read -124 to -160 ps at SS
# after the route). No buffer is removed. Wires are estimated from the placement for every net, since the new nets
# have no extraction. Setup is repaired to AGE_SETUP_MARGIN ps. Hold is left to the routed layout's extraction
# (age_timing.tcl): run R37's repair to 21 ps on estimated wires put delay buffers on paths that then missed setup
# by up to 133 ps after the route.
set free_nets [dict create]
foreach name $patch_nets {
  dict set free_nets $name 1
}
set free_cells [dict create]
foreach inst $legalised {
  dict set free_cells [$inst getName] 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set free_nets [$net getName] 1
    }
  }
}
set kept_cells 0
set old_masters [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $free_cells [$inst getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  set on_free 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $free_nets [$net getName]] && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
      set on_free 1
      break
    }
  }
  if {$on_free} {
    dict set old_masters [$inst getName] [$inst getMaster]
  } else {
    $inst setDoNotTouch 1
    incr kept_cells
  }
}
set kept_nets 0
foreach net [$block getNets] {
  if {![dict exists $free_nets [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    incr kept_nets
  }
}
puts "age repair: $kept_cells cells and $kept_nets nets kept as they are, [dict size $free_cells] cells, [dict size $old_masters] old cells on their nets and [dict size $free_nets] nets free"
# Pin swaps and gate clones connect a free cell to the nets of its inputs, which may be dont_touch (ODB-0373), so
# neither runs here.
set ::env(SKIP_BUFFER_REMOVAL) 1
set ::env(SKIP_PIN_SWAP) 1
set ::env(SKIP_GATE_CLONING) 1
estimate_parasitics -placement
puts "age repair: before, on placement estimates"
report_worst_slack -max
report_tns -max
report_worst_slack -min
set ::env(SETUP_SLACK_MARGIN) $::env(AGE_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_SLACK_MARGIN)
set before_repair [eco_placement]
# the repair may remove new buffers, so the cells are found again by name afterwards
set legalised_names [lmap inst $legalised {$inst getName}]
repair_design_helper
repair_timing_helper -setup
puts "age repair: after, on placement estimates"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap input_pins fanout}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap input_pins fanout}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set resized {}
dict for {name master} $old_masters {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "age repair: the repair removed the old cell $name"
  }
  if {[$inst getMaster] ne $master} {
    lappend resized $inst
    puts "age repair: $name [$master getName] -> [[$inst getMaster] getName]"
  }
}
puts "age repair: [llength $resized] old cells resized"
set repaired {}
foreach inst [eco_changed $before_repair] {
  if {[[$inst getMaster] getName] ni $fill_masters && ![dict exists $old_masters [$inst getName]]} {
    lappend repaired $inst
  }
}
puts "age repair: [llength $repaired] new cells"
set legalised {}
foreach name $legalised_names {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend legalised $inst
  }
}
set old_places [dict create]
if {[llength $repaired] || [llength $resized]} {
  set names [dict create]
  foreach inst $repaired {
    dict set names [$inst getName] 1
  }
  # a repaired cell takes free fill space near where the repair put it, and the cells of the patch that it shares
  # a row with may move again
  foreach inst $repaired {
    lassign [$inst getLocation] x y
    take_fill $inst $x $y 20
  }
  # A resized old cell grows into the fill beside it, keeping its left edge where it can, and is listed in
  # 6_0_patch_moved.txt if that moves it, for the sign-off's [frozen] table. One that the fill beside it cannot take
  # gets its own master back (in the first try of run R38 two buffers sized from BUFx6f to BUFx12f found no room within
  # the legaliser's reach, DPL-0036).
  set kept_resized {}
  foreach inst $resized {
    set box [$inst getBBox]
    set row_y [$box yMin]
    set entries [expr {[dict exists $fills $row_y] ? [dict get $fills $row_y] : {}}]
    set left [$box xMin]
    set right [expr {[$box xMin] + [[dict get $old_masters [$inst getName]] getWidth]}]
    set grown 1
    while {$grown} {
      set grown 0
      foreach entry $entries {
        lassign $entry fill_min fill_max fill_name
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
      puts "age repair: [$inst getName] keeps [[dict get $old_masters [$inst getName]] getName], no room for [[$inst getMaster] getName]"
      $inst swapMaster [dict get $old_masters [$inst getName]]
      continue
    }
    dict set old_places [$inst getName] [$inst getLocation]
    set place [expr {min([$box xMin], $right - $width)}]
    $inst setLocation $place $row_y
    set kept {}
    foreach entry $entries {
      lassign $entry fill_min fill_max fill_name
      if {$fill_max > $place && $fill_min < $place + $width} {
        incr fill_removed
        odb::dbInst_destroy [$block findInst $fill_name]
      } else {
        lappend kept $entry
      }
    }
    dict set names [$inst getName] 1
    lappend repaired $inst
    lappend kept_resized $inst
  }
  set resized $kept_resized
  foreach name $legalised_names {
    set inst [$block findInst $name]
    if {![dict exists $names $name] && $inst ne "NULL"} {
      lappend repaired $inst
    }
  }
  set legalised $repaired
  # resized old cells take no padding, so that one that fits stays where it is
  foreach inst $legalised {
    if {![dict exists $old_places [$inst getName]]} {
      dpl::set_padding_inst $inst 1 1
    }
  }
  eco_legalise $legalised
  foreach inst $legalised {
    dpl::set_padding_inst $inst 0 0
  }
}
set moved 0
set report [open $::env(REPORTS_DIR)/6_0_patch_moved.txt w]
dict for {name place} $old_places {
  if {[[$block findInst $name] getLocation] ne $place} {
    puts $report $name
    incr moved
  }
}
close $report
puts "age repair: $moved of the [llength $resized] resized old cells moved"

# nets that lost or gained a pin, and those of the new cells
set touched [dict create]
foreach name $patch_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched $name $net
  }
}
foreach inst $legalised {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set touched_count [dict size $touched]
# the stage's new and repaired cells, for the hold step on the routed layout (age_timing.tcl)
set report [open $::env(REPORTS_DIR)/6_0_patch_cells.txt w]
foreach name [lsort [lmap inst $legalised {$inst getName}]] {
  puts $report $name
}
close $report
# Every signal net loses its wires and is routed again from the global route's guides; clock nets keep theirs. Run
# R36 kept the wires of old nets beside the new cells, and its route left 1,021 markers between them and the new
# nets. Run R37 released the nets of every cell within 1 um of a new cell as well: its route left 288 markers in the
# enqueue's upper part and the band above it, its repair rounds stopped three times on DRT-1231 at new flops' pins
# and left 804, where routing every signal net again then left none; the slice's first ECO (run R13) had met the same
# stops until every net was routed again.
set near 0
dict for {name net} [eco_signal_nets] {
  if {![dict exists $touched $name] && [$net getSigType] ne "CLOCK"} {
    dict set touched $name $net
    incr near
  }
}
set released [eco_release $touched]
puts "age patch: $touched_count nets touched and $near other signal nets, $released lost their wires"
set report [open $::env(REPORTS_DIR)/6_0_patch_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $report $name
}
close $report

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_patch.rpt
set released_nets $touched
eco_patch_route $::env(REPORTS_DIR)/6_0_patch_drc.rpt
eco_finish
