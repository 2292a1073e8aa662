# the kit's output-pin timing groups, which the timer drops
suppress_msg 1212
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design wfq_top

# parasitics
read_spef $::env(FLAT_TOP_SPEF)
set slices [get_cells -filter "ref_name == wfq_slice" *]
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
}

# constraints of the top, in the mode's own branch
set ::env(SIGNOFF_MODE) $::env(FLAT_MODE)
set ::clock_tree_built $::env(FLAT_CLOCK_TREE)
# The ports count from the mean clock arrival at the top's own registers, as in sign-off, where the slices are
# blocks. The SDC's reference reads the registers through sta::all_registers, which is narrowed to cells outside
# the slices while the SDC is read. The mean over every register of the flat netlist came 12 ps later at FF
# (run R23's layout) and read hold from egress0_pull 13 ps better than the reference of sign-off.
set ::flat_slice_names [lmap slice $slices {get_full_name $slice}]
rename ::sta::all_registers ::sta::flat_all_registers
proc ::sta::all_registers {args} {
  set kept {}
  foreach object [::sta::flat_all_registers {*}$args] {
    set name [get_full_name $object]
    set inside 0
    foreach slice $::flat_slice_names {
      if {[string first "$slice/" $name] == 0} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend kept $object
    }
  }
  return $kept
}
read_sdc $::env(FLAT_SDC)
set port_reference {}
foreach clock {core_clk hclk} {
  lappend port_reference $clock [mean_clock_arrival $clock]
}
rename ::sta::all_registers {}
rename ::sta::flat_all_registers ::sta::all_registers
if {[info exists ::env(FLAT_EXTRA_SDC)]} {
  read_sdc $::env(FLAT_EXTRA_SDC)
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set report [open $::env(FLAT_REPORT) w]
puts $report "slices [llength $slices]"
foreach {clock arrival} $port_reference {
  puts $report [format "port reference %s %.1f ps, mean over every register %.1f ps" $clock $arrival \
    [mean_clock_arrival $clock]]
}
foreach side {max min} {
  puts $report [format "%s wns %.1f tns %.1f violations %d" $side [worst_slack -$side] \
    [total_negative_slack -$side] [sta::endpoint_violation_count $side]]
}
close $report

report_parasitic_annotation
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
