source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [file normalize [info script]]]/../common/eco_steps.tcl

eco_load $::env(ECO_SOURCE)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# patch from eco_patch.py
global_route -start_incremental
source $::env(ECO_PATCH_TCL)
puts "eco patch: [llength $patch_cells] cells added, [llength $patch_removed] removed"

# new flops as scan flops
foreach entry $patch_flops {
  lassign $entry name twin_name
  set flop [$block findInst $name]
  set twin [$block findInst $twin_name]
  if {$twin eq "NULL"} {
    error "eco patch: no twin $twin_name for $name"
  }
  if {![regexp {^DFF([HL])QNx\d+_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> edge flavour]} {
    error "eco patch: $name is a [[$flop getMaster] getName], not a plain flop"
  }
  set nets {}
  foreach pin {D QN} {
    dict set nets $pin [[$flop findITerm $pin] getNet]
  }
  odb::dbInst_destroy $flop
  set flop [odb::dbInst_create $block [$db findMaster SDF${edge}x1_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  # The twin's clock net and scan-enable leaf take the flop, and the chain goes on through it right after the twin.
  # (On the scan_en port's own net, ahead of the scan-enable tree, the flop missed hold by 39 ps at SS in run R31.)
  [$flop findITerm CLK] connect [[$twin findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$twin findITerm SE] getNet]
  set twin_out [[$twin findITerm QN] getNet]
  set flop_out [[$flop findITerm QN] getNet]
  set next ""
  foreach iterm [$twin_out getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      set next $iterm
    }
  }
  if {$next ne ""} {
    $next disconnect
    $next connect $flop_out
    lappend patch_nets [$twin_out getName]
  } else {
    set port ""
    foreach bterm [$twin_out getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        set port $bterm
      }
    }
    if {$port eq ""} {
      error "eco patch: $twin_name ends no scan link"
    }
    $port disconnect
    $port connect $flop_out
  }
  [$flop findITerm SI] connect $twin_out
  lappend patch_nets [$flop_out getName] [$twin_out getName]
  puts "eco patch: $name is a scan flop after $twin_name, on clock net [[[$twin findITerm CLK] getNet] getName]"
}

# Each new cell starts at the mean of the placed cells and ports on its nets, three times over, so that chains of
# new cells settle between their ends. Nets of more than 16 pins (the clock leaf, scan_en) would pull a cell to
# their middle and are left out.
set new_cells {}
foreach name $patch_cells {
  lappend new_cells [$block findInst $name]
}
for {set round 0} {$round < 3} {incr round} {
  foreach inst $new_cells {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getITermCount] > 16} {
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
foreach inst $new_cells {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    error "eco patch: [$inst getName] has no placed neighbour"
  }
}

# Each new cell takes the nearest run of fill cells, within ten rows of its start point, that is wide enough for
# it and two sites more on either side. Only the fill cells that it covers are taken out, every other cell stays,
# and the slivers left after legalising are filled again. A new cell that abuts an old one can take the access
# point of the old cell's pin, and the router then stops on DRT-1231.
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
set fill_removed {}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best ""
  dict for {row_y entries} $fills {
    if {abs($row_y - $y) > 10 * $height} {
      continue
    }
    # runs of abutting fill cells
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
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $place $row_y]
          }
        }
      }
      set run_start $fill_min
      set run_end $fill_max
    }
  }
  if {$best eq ""} {
    error "eco patch: no room for [$inst getName] within ten rows"
  }
  lassign $best cost place row_y
  set kept {}
  foreach entry [dict get $fills $row_y] {
    lassign $entry fill_min fill_max fill_name
    if {$fill_max > $place && $fill_min < $place + $width} {
      lappend fill_removed $fill_name
      odb::dbInst_destroy [$block findInst $fill_name]
    } else {
      lappend kept $entry
    }
  }
  dict set fills $row_y $kept
  $inst setOrient [lindex [dict get $rows $row_y] 0]
  $inst setLocation $place $row_y
}
puts "eco patch: [llength $fill_removed] fill cells taken out under the new cells"
eco_legalise $new_cells
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts [format "eco patch: %s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# nets that lost or gained a pin, and those of the new cells
set touched [dict create]
foreach name $patch_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched $name $net
  }
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set released [eco_release $touched]
puts "eco patch: [dict size $touched] nets touched, $released lost their wires"
set report [open $::env(REPORTS_DIR)/6_0_patch_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $report $name
}
close $report

# The touched nets alone are routed again (eco_route.tcl); markers that the router leaves are repaired by the next
# stage (eco_repair.tcl), which reads this route's DRC report.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_patch.rpt
source [file dirname [file normalize [info script]]]/eco_route.tcl
set released_nets $touched
eco_patch_route $::env(REPORTS_DIR)/6_0_patch_drc.rpt
eco_finish
