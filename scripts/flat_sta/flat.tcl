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
read_sdc $::env(FLAT_SDC)
if {[info exists ::env(FLAT_EXTRA_SDC)]} {
  read_sdc $::env(FLAT_EXTRA_SDC)
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set report [open $::env(FLAT_REPORT) w]
puts $report "slices [llength $slices]"
foreach side {max min} {
  puts $report [format "%s wns %.1f tns %.1f violations %d" $side [worst_slack -$side] \
    [total_negative_slack -$side] [sta::endpoint_violation_count $side]]
}
close $report

report_parasitic_annotation
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
