set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(SLICE_CORNER)
set views $::env(SLICE_VIEWS_DIR)
file mkdir $views

# libraries of one corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(SLICE_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLICE_LIBS) {
  read_liberty $lib
}
read_db $::env(SLICE_ODB)

# The view SDC has no driving cell, because write_timing_model would add the
# clock port's driver to every arc and the top would then read hold as better.
read_sdc $::env(SLICE_VIEWS_SDC)
set_clock_latency -source 0 [all_clocks]

# A database from before the clock tree keeps an ideal clock, because its bare
# clock net would put tens of nanoseconds into every arc.
if {$::env(SLICE_CLOCK_TREE)} {
  set_propagated_clock [all_clocks]
}

# parasitics
source $platform/setRC.tcl
if {[info exists ::env(SLICE_SPEF)] && $::env(SLICE_SPEF) ne ""} {
  read_spef $::env(SLICE_SPEF)
} else {
  estimate_parasitics -placement
}

# One corner a session: with several loaded the fast view takes the slow
# clock-to-output and hides hold misses at the top.
write_timing_model -library_name wfq_slice_$corner $views/wfq_slice_$corner.lib

# the slice owns M1 to M6 over its whole area
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/wfq_slice.lef
}
