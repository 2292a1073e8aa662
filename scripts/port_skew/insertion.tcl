suppress_message STA 1212
foreach library $::env(SKEW_LIBERTY) {
  read_liberty $library
}
read_db $::env(SKEW_ODB)
if {$::env(SKEW_SPEF) ne ""} {
  read_spef $::env(SKEW_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]

set report [open $::env(SKEW_REPORT) w]

proc clock_name {pin} {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    return none
  }
  return [get_name [lindex $clocks 0]]
}

# registers clocked straight from a port, which no tree drives
set direct 0
# spare flops (prefix of flow/*/spares.txt) hold their clock pin low and are left out
set clock_pins {}
set spare_flops 0
foreach pin [all_registers -clock_pins] {
  if {[string match eco_spare_* [get_full_name $pin]] && [clock_name $pin] eq "none"} {
    incr spare_flops
  } else {
    lappend clock_pins $pin
  }
}
foreach pin $clock_pins {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL" && [$net getBTermCount] > 0} {
    incr direct
  }
}
puts $report "tree [llength $clock_pins] $direct"

# every register, by clock
set sums {}
foreach pin $clock_pins {
  set clock [clock_name $pin]
  set insertion [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  dict update sums $clock entry {
    lassign [expr {[info exists entry] ? $entry : {0 0.0}}] count total
    set entry [list [incr count] [expr {$total + $insertion}]]
  }
}
dict for {clock entry} $sums {
  lassign $entry count total
  puts $report [format "clock %s %d %.2f" $clock $count [expr {$total / $count}]]
}

# registers one timing path from each port group, on either side
foreach {group patterns} $::env(SKEW_GROUPS) {
  set ports [get_ports -quiet $patterns]
  set registers {}
  if {[llength $ports]} {
    set inputs [get_ports -quiet $patterns -filter "direction == input"]
    set outputs [get_ports -quiet $patterns -filter "direction == output"]
    set ends {}
    if {[llength $inputs]} {
      foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend ends [get_property $end endpoint]
      }
    }
    if {[llength $outputs]} {
      foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 \
          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend ends [get_property $end startpoint]
      }
    }
    foreach pin $ends {
      if {[catch {get_cells -quiet -of_objects $pin} cell] || ![llength $cell]} {
        continue
      }
      set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {![llength $clock_pin] || ![get_property $clock_pin is_register_clock]} {
        continue
      }
      dict set registers [get_full_name $cell] $clock_pin
    }
  }
  if {![dict size $registers]} {
    puts $report "group $group none"
  }
  dict for {name clock_pin} $registers {
    puts $report [format "register %s %s %.2f %.2f {%s}" $group [clock_name $clock_pin] \
      [get_property $clock_pin arrival_min_rise] [get_property $clock_pin arrival_max_rise] $name]
  }
}
close $report
