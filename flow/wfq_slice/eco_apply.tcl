# Functional ECO on the finished slice: the odb script from eco_patch.py adds the new logic and removes what it
# leaves dead, every new flop becomes a scan flop in its twin's chain and on its twin's clock net, and only the new
# cells are placed and only the touched nets routed again. Reads ECO_SOURCE (the finished layout) and ECO_PATCH_TCL.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [file normalize [info script]]]/../common/eco_steps.tcl

eco_load $::env(ECO_SOURCE)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}
set before_patch [eco_placement]
set patch_prefix $::env(ECO_PATCH_PREFIX)

global_route -start_incremental
source $::env(ECO_PATCH_TCL)
puts "eco patch: [llength $patch_cells] cells added, [llength $patch_removed] removed"

# new flops as scan flops
set scan_enable [[$block findBTerm scan_en] getNet]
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
  [$flop findITerm SE] connect $scan_enable

  # The twin's clock net takes the flop, and the chain goes on through it right after the twin.
  [$flop findITerm CLK] connect [[$twin findITerm CLK] getNet]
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

# Each new cell starts at the mean of the pins of placed cells and ports on its nets, twice, so that chains of new
# cells settle between their ends; the legaliser then moves only new cells.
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
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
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

# Fill cells within two microns of a new cell, in its row and the rows beside it, make room for it; every other fill
# cell stays, and the gaps left after legalising are filled again.
set fill_masters $::env(FILL_CELLS)
set reach [expr {2 * $dbu}]
set fill_removed {}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  foreach other [$block getInsts] {
    if {[[$other getMaster] getName] ni $fill_masters} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMax] > $x - $reach && [$box xMin] < $x + $width + $reach &&
        [$box yMax] > $y - $height && [$box yMin] < $y + 2 * $height} {
      lappend fill_removed [$other getName]
      odb::dbInst_destroy $other
    }
  }
}
puts "eco patch: [llength $fill_removed] fill cells taken out around the new cells"
eco_legalise $new_cells

# Setup and hold of the new logic are repaired on wires estimated from the placement, with every start cell held
# and every net that the patch does not touch, so that only new cells are sized and only touched nets buffered.
estimate_parasitics -placement
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set touched_names [dict create]
foreach name $patch_nets {
  dict set touched_names $name 1
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched_names [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set ::env(SETUP_SLACK_MARGIN) 0
repair_timing_helper -setup
repair_timing_helper -hold
foreach object $held {
  $object setDoNotTouch 0
}
set new_cells [eco_changed $before_patch]
eco_legalise $new_cells
estimate_parasitics -placement
foreach side {max min} {
  foreach path [find_timing_paths -through [get_pins ${patch_prefix}_*/*] -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    puts "eco patch: $side path through new cells, slack [format %.1f [get_property $path slack]] ps to\
[get_full_name [get_property $path endpoint]]"
  }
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

eco_route
eco_finish
