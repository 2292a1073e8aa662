# Drivers are sized and long nets buffered on the global route's wires before detailed routing. The placement
# estimate read them short: in run R20 an INVx1 drove 80 um of wire to a slice's ingress pin and a BUFx3 300 um to
# a scan input, both within the limit on the estimate and up to 0.37 ns against 0.32 once routed, and two ECO rounds
# sized them up.
set ::env(SLEW_MARGIN) 20
repair_design_helper

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_tns
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
