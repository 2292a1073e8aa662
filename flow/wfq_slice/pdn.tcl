# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid: rails on M1 and M2, straps on M5 and M6, supply pins on M6 for the top's M7 straps
define_pdn_grid -name slice_grid -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid slice_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid slice_grid -layers {M1 M2}
add_pdn_connect -grid slice_grid -layers {M2 M5}
add_pdn_connect -grid slice_grid -layers {M5 M6}

# The macros' supply pins are M4 bars across their whole width. M5 straps over each macro meet them and carry
# the supply up to the slice's M6 straps.
define_pdn_grid -name macro_grid -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid macro_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macro_grid -layers {M4 M5}
add_pdn_connect -grid macro_grid -layers {M5 M6}
