# finished layout and its parasitics at both corners
proc eco_load {source} {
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
}

# location and master of every cell, to find what a repair changed
proc eco_placement {} {
  set placement [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placement [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $placement
}

proc eco_changed {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Only new and resized cells are legalised; every other cell is locked where it stands.
proc eco_legalise {changed} {
  set names [dict create]
  foreach inst $changed {
    dict set names [$inst getName] 1
  }
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![dict exists $names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
}

# signal nets on the given cells and on every cell within a micron of them, as a dict of name and net
proc eco_nets_around {insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bucket_size [expr {$dbu * 5}]
  set buckets [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend buckets "[expr {[$box xMin] / $bucket_size}],[expr {[$box yMin] / $bucket_size}]" $inst
  }
  set touched [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set column [expr {[$box xMin] / $bucket_size}]
    set row [expr {[$box yMin] / $bucket_size}]
    dict set touched [$inst getName] $inst
    for {set i -1} {$i <= 1} {incr i} {
      for {set j -1} {$j <= 1} {incr j} {
        set key "[expr {$column + $i}],[expr {$row + $j}]"
        if {![dict exists $buckets $key]} {
          continue
        }
        foreach other [dict get $buckets $key] {
          set other_box [$other getBBox]
          if {[$other_box xMax] + $dbu >= [$box xMin] && [$other_box xMin] - $dbu <= [$box xMax] &&
              [$other_box yMax] + $dbu >= [$box yMin] && [$other_box yMin] - $dbu <= [$box yMax] &&
              ![[$other getMaster] isBlock]} {
            dict set touched [$other getName] $other
          }
        }
      }
    }
  }
  set nets [dict create]
  foreach inst [dict values $touched] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

proc eco_signal_nets {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# the given nets lose their wires, so that the router builds them again from the global route's guides
proc eco_release {nets} {
  set released 0
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr released
    }
  }
  return $released
}

proc eco_route {} {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1
}

proc eco_finish {} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
}

# Hold endpoints that repair_timing leaves under the margin (RSZ-0064) get one delay buffer each, placed at the
# net's driver, so that the buffer drives the driver's wire and the endpoint's input slew stays as it was. An
# endpoint whose setup slack is under the margin plus setup_cost is left as it is and named in the log. The
# endpoints are listed before any change, because an edit of the netlist frees the timer's paths, and setup is
# read in a loop of its own, since a search for it frees the hold paths too. Up to three passes run while an
# endpoint stays under the margin. With estimate set, wires are estimated from the placement after each pass;
# else a new net has no parasitics until it is routed. Returns the number of buffers.
proc eco_mend_hold {margin buffer_cell setup_cost prefix estimate} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set total 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set found {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
      lappend found [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    set endpoints {}
    foreach entry $found {
      lassign $entry name hold
      lappend endpoints [list $name $hold [get_property [get_pins $name] slack_max]]
    }
    set mended 0
    foreach entry $endpoints {
      lassign $entry name hold setup
      if {$setup < $margin + $setup_cost} {
        puts "hold mend: pass $pass: $name hold [format %.1f $hold] ps left as it is, setup only [format %.1f $setup] ps"
        continue
      }
      set net [get_nets -of_objects [get_pins $name]]
      set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {[llength $drivers] == 1} {
        set location [[sta::sta_to_db_inst [get_cells -of_objects $drivers]] getLocation]
      } else {
        # a top-level port drives the net
        lassign [[$block findBTerm [get_name [get_ports -of_objects $net]]] getFirstPinLocation] exists x y
        set location [list $x $y]
      }
      set x [expr {[lindex $location 0] / double($dbu)}]
      set y [expr {[lindex $location 1] / double($dbu)}]
      incr mended
      insert_buffer -buffer_cell $buffer_cell -load_pins [list $name] -location [list $x $y] \
        -buffer_name ${prefix}_${pass}_$mended -net_name ${prefix}_net_${pass}_$mended
      puts "hold mend: pass $pass: $name hold [format %.1f $hold] ps, setup [format %.1f $setup] ps: $buffer_cell at ([format %.2f $x], [format %.2f $y])"
    }
    puts "hold mend: pass $pass: [llength $endpoints] hold endpoints under $margin ps, $mended mended"
    incr total $mended
    if {$estimate} {
      estimate_parasitics -placement
    }
    if {$mended == 0} {
      break
    }
  }
  foreach path [find_timing_paths -path_delay min -group_path_count 20 -endpoint_path_count 1 -slack_max $margin] {
    puts "hold mend: left under the margin: [get_full_name [get_property $path endpoint]] hold [format %.1f [get_property $path slack]] ps"
  }
  return $total
}
