add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# band and channel rails
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.504

# M7 straps cross the slices and meet their M6 supply pins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7

# M8 and M9 mesh under the bumps, one strap of each rail every 10 um
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10 -offset 4.2
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.4 -pitch 10 -offset 4.2

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default V6 array breaks the via spacing rule, V8 the wire rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
# with the default V7 array pdngen does not finish on this grid
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.2
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices
define_pdn_grid -macro -cells wfq_slice -name slice -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
