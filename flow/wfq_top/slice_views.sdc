create_clock -name core_clk -period 1176 [get_ports clk]

# The macros have a typical view only and the top derates the slice by 5%,
# so the macros get the other 5% here to reach their 10% in the top's timing.
foreach name {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  set masters [get_lib_cells -quiet */$name]
  if {[llength $masters]} {
    set_timing_derate -early 0.95 -cell_delay $masters
    set_timing_derate -late 1.05 -cell_delay $masters
  }
}
