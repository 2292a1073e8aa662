# The slices' clock pins at the top. The tree builder puts the slices and the top's clock gates on one macro
# tree and clocks it early by the slices' insertion delay, and then delays the register tree to match: in run
# R16 that gave the top 800 ps of latency, almost none of it shared between the gated and the free registers.
# The slices' clock pins therefore leave the clock net before the tree is built, and each slice then gets a
# buffer chain of its own from the clock port's net, its buffers at most 60 um apart north of the slices and the
# last one beside the pin. The top's own tree is then delayed at its root until no slice's registers (the pin's
# arrival plus the view's insertion delay) come more than 15 ps after the mean arrival at the top's registers, and
# each slice that comes earlier gets delay buffers beside its pin. The views are written with a given edge at the
# clock pin (TOP_SLICE_CLOCK_EDGE), and every pin is held within it. A tap inside the tree would move with the tree's delay (run R17's probe).
# Procedures only; cts_wire.tcl and cts_repair.tcl call them. Sourced inside a procedure, so state is global.

proc slice_clocks_detach {} {
  global slice_clock_pins
  set slice_clock_pins {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "wfq_slice"} {
      continue
    }
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "slice clocks: [$inst getName]/clk is not connected"
    }
    lappend slice_clock_pins [list [$inst getName] [$net getName]]
    $iterm disconnect
  }
  puts "slice clocks: [llength $slice_clock_pins] slice clock pins leave the clock net until the tree is built"
}

# the view's insertion delay at the slow corner (max_clock_tree_path, rising), in ps
proc slice_clocks_insertion {} {
  set view ""
  foreach lib $::env(SLOW_LIB_FILES) {
    if {[string match *wfq_slice*.lib $lib]} {
      set view $lib
    }
  }
  if {$view eq ""} {
    error "slice clocks: no slice view among the slow corner's libraries"
  }
  set file [open $view]
  set text [read $file]
  close $file
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
    error "slice clocks: no max_clock_tree_path in $view"
  }
  return $value
}

proc slice_clocks_pin_arrival {pin_name} {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if {$value eq "" || abs($value) > 1e20} {
    error "slice clocks: no arrival at $pin_name"
  }
  return $value
}

# tree nets of one clock root outside every clock gate, and the root net itself: {net arrival x y}
proc slice_clocks_candidates {root_name} {
  set block [ord::get_db_block]
  set result {}
  set root [$block findNet $root_name]
  foreach bterm [$root getBTerms] {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set arrival ""
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal]} {
        set value [slice_clocks_pin_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$arrival eq "" || $value < $arrival} {
          set arrival $value
        }
      }
    }
    if {$arrival ne ""} {
      lappend result [list $root $arrival $x $y]
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]] || [string match slice_clock_* [$inst getName]]} {
      continue
    }
    lassign [clock_groups_trace $net] root gate
    if {$root ne $root_name || $gate ne ""} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    lappend result [list $net [slice_clocks_pin_arrival [$inst getName]/Y] $x $y]
  }
  return $result
}

# a chain's delay over a distance in um: a buffer of about 22 ps a stage and the stage's wire (Elmore, M5)
proc slice_clocks_chain_delay {distance} {
  set stages [expr {max(1, int(ceil($distance / 90.0)))}]
  set length [expr {$distance / $stages}]
  return [expr {$stages * (22.0 + 0.0019 * $length * $length)}]
}

# the best tap for a wanted pin arrival: {net arrival x y}
proc slice_clocks_choose {root_name desired pin_x pin_y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set best_cost 0
  foreach candidate [slice_clocks_candidates $root_name] {
    lassign $candidate net arrival x y
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    set estimate [expr {$arrival + [slice_clocks_chain_delay $distance]}]
    set cost [expr {abs($estimate - $desired) + 0.02 * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  return $best
}

# A chain from the tap to the pin: up or down to the strip north of the slices, then along it. Returns the
# chain's instances.
proc slice_clocks_build {name tap iterm} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
  lassign $tap tap_net arrival tap_x tap_y
  lassign [$iterm getAvgXY] found pin_x pin_y
  set strip_y [expr {$pin_y + 3 * $dbu}]
  set points [list [list $tap_x $tap_y]]
  set vertical [expr {abs($tap_y - $strip_y)}]
  set horizontal [expr {abs($tap_x - $pin_x)}]
  set total [expr {double($vertical + $horizontal) / $dbu}]
  # The first stage stands beside the tap and the last beside the pin, so that the pin sees a sharp edge. In run R25
  # the last stage of slices 0 and 7 stood 62 um from the pin, and their clock roots saw 175 ps of input slew in flat
  # timing against 90 ps on the other slices.
  set stages [expr {max(2, int(ceil($total / 60.0)) + 1)}]
  set locations {}
  for {set k 0} {$k < $stages} {incr k} {
    set along [expr {$k * ($vertical + $horizontal) / double($stages - 1)}]
    if {$along <= $vertical} {
      set x $tap_x
      set y [expr {$tap_y + ($strip_y > $tap_y ? 1 : -1) * $along}]
    } else {
      set y $strip_y
      set x [expr {$tap_x + ($pin_x > $tap_x ? 1 : -1) * ($along - $vertical)}]
    }
    lappend locations [list [expr {int($x)}] [expr {int($y)}]]
  }
  set insts {}
  set input $tap_net
  set index 0
  foreach location $locations {
    set buffer [odb::dbInst_create $block $master "${name}_$index"]
    $buffer setLocation [expr {[lindex $location 0] - [$master getWidth] / 2}] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set output [odb::dbNet_create $block "${name}_net_$index"]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    set input $output
    lappend insts $buffer
    incr index
  }
  $iterm connect $input
  return $insts
}

proc slice_clocks_remove {insts iterm} {
  $iterm disconnect
  foreach inst $insts {
    set net [[$inst findITerm Y] getNet]
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# mean arrival at the top's registers (free and gated) of one clock root
proc slice_clocks_target {root_name} {
  clock_groups_collect
  set groups [dict get $::clock_groups $root_name]
  lassign [clock_groups_stats [concat [dict get $groups free] [dict get $groups gated]]] registers low target high
  return $target
}

proc slice_clocks_attach {} {
  global slice_clock_pins
  if {![info exists slice_clock_pins] || [llength $slice_clock_pins] == 0} {
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set insertion [slice_clocks_insertion]
  estimate_parasitics -placement

  # first pass: a chain for each slice from the tap that the estimate prefers
  set chains [dict create]
  set targets [dict create]
  set count 0
  foreach entry $slice_clock_pins {
    lassign $entry inst_name root_name
    if {![dict exists $targets $root_name]} {
      dict set targets $root_name [slice_clocks_target $root_name]
    }
    set target [dict get $targets $root_name]
    set iterm [[$block findInst $inst_name] findITerm clk]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set tap [lindex [slice_clocks_candidates $root_name] 0]
    if {$tap eq "" || [lindex $tap 0] ne [$block findNet $root_name]} {
      error "slice clocks: no tap on the clock port's net $root_name for $inst_name"
    }
    dict set chains $inst_name [list $count $tap [slice_clocks_build slice_clock_${count}_0 $tap $iterm] 0]
    incr count
  }
  estimate_parasitics -placement

  # The far slices are late even from the clock port: the top's own tree is then delayed at its root, behind
  # the slices' taps, by about 25 ps a buffer, until no slice is late by more than 15 ps.
  set delays 0
  foreach root_name [dict keys $targets] {
    set root [$block findNet $root_name]
    for {set round 0} {$round < 3} {incr round} {
      set target [slice_clocks_target $root_name]
      dict set targets $root_name $target
      set latest -1e9
      foreach entry $slice_clock_pins {
        lassign $entry inst_name slice_root
        if {$slice_root eq $root_name} {
          set error [expr {[slice_clocks_pin_arrival $inst_name/clk] + $insertion - $target}]
          set latest [expr {max($latest, $error)}]
        }
      }
      if {$latest <= 15.0} {
        break
      }
      set loads {}
      foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal] && ![string match slice_clock_* [[$iterm getInst] getName]]} {
          lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
      }
      lassign [[$block findInst [file dirname [lindex $loads 0]]] getLocation] x y
      set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      set needed [expr {int(ceil(($latest - 5.0) / 25.0))}]
      for {set k 0} {$k < $needed} {incr k} {
        incr delays
        insert_buffer -load_pins $loads -buffer_cell BUFx12f_ASAP7_75t_R -buffer_name top_clock_delay_$delays \
          -location $location
      }
      estimate_parasitics -placement
    }
  }
  puts "slice clocks: the top's tree is delayed by $delays buffers at its root"

  # second pass: a chain early by more than 15 ps gets buffers beside the pin, about 25 ps each
  foreach entry $slice_clock_pins {
    lassign $entry inst_name root_name
    set target [dict get $targets $root_name]
    lassign [dict get $chains $inst_name] count tap insts added
    set iterm [[$block findInst $inst_name] findITerm clk]
    lassign [$iterm getAvgXY] found pin_x pin_y
    for {set round 1} {$round < 6} {incr round} {
      set arrival [slice_clocks_pin_arrival $inst_name/clk]
      set error [expr {$arrival + $insertion - $target}]
      if {$error < -15.0} {
        set needed [expr {max(1, int(round(-$error / 25.0)))}]
        for {set k 0} {$k < $needed} {incr k} {
          incr added
          insert_buffer -net [[$iterm getNet] getName] -buffer_cell BUFx12f_ASAP7_75t_R \
            -buffer_name slice_clock_delay_${count}_$added \
            -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu + 4.0}]]
          [$iterm getNet] setSigType CLOCK
        }
      } else {
        break
      }
      estimate_parasitics -placement
    }
    set arrival [slice_clocks_pin_arrival $inst_name/clk]
    puts [format "slice clocks: %s from %s through %d buffers and %d delay buffers, pin %.1f ps, registers %.1f ps against the top's mean %.1f ps" \
      $inst_name [[lindex $tap 0] getName] [llength $insts] $added $arrival [expr {$arrival + $insertion}] $target]
  }
}

# The edge at each slice's clock pin, against the edge that the views were written with, at both corners
proc slice_clocks_check_edges {} {
  global slice_clock_pins
  set limits [dict create slow [dict get $::env(TOP_SLICE_CLOCK_EDGE) SS] fast [dict get $::env(TOP_SLICE_CLOCK_EDGE) FF]]
  set over {}
  foreach entry $slice_clock_pins {
    set pin [get_pins [lindex $entry 0]/clk]
    set line ""
    dict for {corner limit} $limits {
      sta::redirect_string_begin
      report_slews -corner $corner $pin
      set text [sta::redirect_string_end]
      if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
        error "slice clocks: no slew at [get_full_name $pin] ($corner)"
      }
      set slew [expr {max($rise, $fall)}]
      append line [format " %s %.1f ps (at most %s)" $corner $slew $limit]
      if {$slew > $limit} {
        lappend over [get_full_name $pin]
      }
    }
    puts "slice clocks: [get_full_name $pin] edge$line"
  }
  if {[llength $over]} {
    error "slice clocks: edge over the views' own at [join $over {, }]"
  }
}
