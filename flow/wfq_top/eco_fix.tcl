source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# the first ECO's layout and its parasitics at both corners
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
report_worst_slack -min

set block [ord::get_db_block]

# the nets on a cell and on every cell within a micron of it
proc eco_nets_around {block insts} {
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

# Drivers of pins over the slew limit are sized up in place. In run R20 an INVx1 drove 80 um of wire to a
# slice's ingress pin and a BUFx3 300 um to a scan input, and placement estimates had read their slew within
# the limit. Only inverters and buffers are expected here, and anything else stops the stage.
proc eco_size_slew_drivers {block} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins $pin_name]
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    }
    dict set drivers [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(INV|BUF)x[0-9a-z]+_ASAP7_75t_([RL])$} $master -> kind vt]} {
      error "eco: slew driver $name is a $master, neither an inverter nor a buffer"
    }
    set target [expr {$kind eq "INV" ? "INVx3_ASAP7_75t_$vt" : "BUFx6f_ASAP7_75t_$vt"}]
    puts "eco: $name $master -> $target"
    replace_cell $name $target
  }
  return [dict size $drivers]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
puts "eco: [eco_size_slew_drivers $block] slew drivers sized up"

# Hold is repaired to 12 ps on the extracted wires. Run R20's three misses (-8 ps at FF) sat behind clock
# leaves split by the first ECO, whose new wires had no parasitics when its hold repair ran. After run R21's
# repair to 5 ps, flat timing read -4.8 ps at FF on 7 paths between the top and the slices, where timing on the
# slices' views read at least +2.3 ps.
set ::env(HOLD_SLACK_MARGIN) 12
repair_timing_helper -hold

set changed_insts {}
set changed_names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    lappend changed_insts $inst
    dict set changed_names $name 1
  }
}

# only new and resized cells are legalised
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

# Every signal net loses its wires unless ECO_FIX_REROUTE_ALL = 0, which releases only the nets on the changed
# cells and on their neighbours. Run R21's first attempt released those 271 nets, and the router stopped on a pin
# without access point (DRT-1231) on a net that had kept its wires.
set nets [eco_nets_around $block $changed_insts]
if {![info exists ::env(ECO_FIX_REROUTE_ALL)] || $::env(ECO_FIX_REROUTE_ALL)} {
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
set released 0
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr released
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
