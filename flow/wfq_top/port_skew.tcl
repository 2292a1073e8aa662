# Clock arrival at the port registers: the top's registers on paths from or to its ports, which sign-off holds
# within 5% of the period (58.8 ps) of their mean arrival at every corner. Sourced by the top's clock-tree stage
# after clock_groups.tcl, with the SDC read and parasitics estimated.
#
# In run R27 two registers of slice 4's ingress sat on a leaf whose parent branch ran 130 um and whose far loads
# had been split onto a clock buffer of their own; they read 63.4 ps after the mean at SS. The mend hangs each
# port register that stands too far from the mean onto the clock net of a nearby register of the same clock
# branch (the same clock gate, or the free tree) whose arrival is nearest the mean.

# Registers (instance names) of one clock whose data pins (D, SI) an input port reaches, or that reach an output
# port, through combinational logic only, as in functional mode: scan_en and test_mode are held at 0 while the set
# is found (the flow's SDC leaves them free). A slice is a block: paths into and out of it end at its pins.
proc port_skew_registers {root} {
  set block [ord::get_db_block]
  set held {}
  foreach name {scan_en test_mode} {
    set port [get_ports -quiet $name]
    if {$port ne ""} {
      set_case_analysis 0 $port
      lappend held $port
    }
  }
  set registers [dict create]
  set inputs [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat -trace_arcs enabled]
  set outputs [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled]
  foreach {pins names} [list $inputs {D SI} $outputs {CLK}] {
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set inst [$iterm getInst]
      if {[lsearch -exact $names [[$iterm getMTerm] getName]] < 0 || [[$inst getMaster] isBlock]
          || [regexp {^ICG} [[$inst getMaster] getName]]} {
        continue
      }
      set clock [$inst findITerm CLK]
      if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [lindex [clock_groups_trace [$clock getNet]] 0] ne $root} {
        continue
      }
      dict set registers [$inst getName] 1
    }
  }
  foreach port $held {
    unset_case_analysis $port
  }
  return [dict keys $registers]
}

# {count mean low high worst_name} of the rising arrival (ps, slow corner) at the registers' clock pins
proc port_skew_stats {names} {
  set block [ord::get_db_block]
  set values {}
  set worst ""
  set worst_distance -1
  set sum 0.0
  foreach name $names {
    set iterm [[$block findInst $name] findITerm CLK]
    set value [clock_groups_arrival $iterm]
    if {$value eq ""} {
      continue
    }
    lappend values [list $name $value]
    set sum [expr {$sum + $value}]
  }
  if {![llength $values]} {
    error "port skew: no arrival at any port register"
  }
  set mean [expr {$sum / [llength $values]}]
  set low 1e30
  set high -1e30
  foreach entry $values {
    lassign $entry name value
    set low [expr {min($low, $value)}]
    set high [expr {max($high, $value)}]
    if {abs($value - $mean) > $worst_distance} {
      set worst_distance [expr {abs($value - $mean)}]
      set worst $name
    }
  }
  return [list [llength $values] $mean $low $high $worst]
}

proc port_skew_report {title names} {
  lassign [port_skew_stats $names] count mean low high worst
  puts [format "port skew (%s): %d port registers, arrival %.1f to %.1f ps, mean %.1f, furthest %s at %+.1f ps" \
    $title $count $low $high $mean $worst [expr {max($high - $mean, $mean - $low)}]]
  return [expr {max($high - $mean, $mean - $low)}]
}

# Moves port registers more than $limit ps from the mean onto the clock net of a register of the same branch
# within $radius um whose arrival is nearest the mean, when that gains at least $gain ps. A net takes at most two
# moved registers and 20 loads in all, and the moves onto a net are undone if its clock slew then exceeds the
# worst register clock slew of the tree before the mend. Returns the count moved.
proc port_skew_mend {names limit radius gain} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [port_skew_stats $names] count mean

  # every register clock pin on a buffered clock net, with its location, branch and arrival
  set sinks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [regexp {^ICG} [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set arrival [clock_groups_arrival $iterm]
    if {$arrival eq ""} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $x $y $net {*}[clock_groups_trace $net] $arrival]
  }

  set clock_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend clock_nets $net
    }
  }
  set slew_cap [port_skew_worst_slew $clock_nets]
  set moves {}
  set added [dict create]
  foreach name $names {
    set inst [$block findInst $name]
    set iterm [$inst findITerm CLK]
    set arrival [clock_groups_arrival $iterm]
    if {$arrival eq "" || abs($arrival - $mean) <= $limit} {
      continue
    }
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      puts "port skew: $name at [format %+.1f [expr {$arrival - $mean}]] ps hangs on no clock buffer; left as it is"
      continue
    }
    lassign [clock_groups_trace $net] root branch
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance [expr {abs($arrival - $mean)}]
    foreach sink $sinks {
      lassign $sink sink_x sink_y sink_net sink_root sink_branch sink_arrival
      if {$sink_net eq $net || $sink_branch ne $branch || $sink_root ne $root} {
        continue
      }
      set sink_name [$sink_net getName]
      if {([dict exists $added $sink_name] && [dict get $added $sink_name] >= 2) || [llength [$sink_net getITerms]] > 20} {
        continue
      }
      if {abs($sink_x - $x) > $radius * $dbu || abs($sink_y - $y) > $radius * $dbu} {
        continue
      }
      if {abs($sink_arrival - $mean) < $best_distance} {
        set best $sink_net
        set best_distance [expr {abs($sink_arrival - $mean)}]
      }
    }
    if {$best eq "" || abs($arrival - $mean) - $best_distance < $gain} {
      puts [format "port skew: %s at %+.1f ps: no clock net within %d um gains %d ps; left as it is" \
        $name [expr {$arrival - $mean}] $radius $gain]
      continue
    }
    $iterm disconnect
    $iterm connect $best
    dict incr added [$best getName]
    lappend moves [list $iterm $net $best]
    puts [format "port skew: %s at %+.1f ps moved from %s to %s, where a neighbour reads %.1f ps from the mean" \
      $name [expr {$arrival - $mean}] [$net getName] [$best getName] $best_distance]
  }
  estimate_parasitics -placement
  set targets [dict create]
  foreach move $moves {
    dict set targets [[lindex $move 2] getName] [lindex $move 2]
  }
  set undone 0
  dict for {name net} $targets {
    set slew [port_skew_worst_slew [list $net]]
    if {$slew <= $slew_cap} {
      continue
    }
    foreach move $moves {
      lassign $move iterm old new
      if {$new eq $net} {
        $iterm disconnect
        $iterm connect $old
        incr undone
      }
    }
    puts [format "port skew: clock slew on %s would be %.1f ps against %.1f ps before the mend; its moves undone" \
      $name $slew $slew_cap]
  }
  return [expr {[llength $moves] - $undone}]
}

# worst slow-corner clock slew (ps) at the register clock pins of the given nets
proc port_skew_worst_slew {nets} {
  set worst 0.0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set pin [get_pins -quiet [[$iterm getInst] getName]/CLK]
      if {$pin ne ""} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
  }
  return $worst
}
