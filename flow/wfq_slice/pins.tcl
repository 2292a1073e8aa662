proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports -quiet $pattern] {
      lappend matched [get_name $port]
    }
    set matched [lsort -dictionary $matched]
    if {![llength $matched]} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr {double([$die dx]) / $dbu}]
set middle [expr {$width / 2}]

# north edge, west half: test, configuration and statistics from the band's column logic
set north_west [port_names {scan_in* scan_out* scan_en test_mode cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_done cfg_error cfg_rdata* stat_*}]
set_io_pin_constraint -group -order -pin_names $north_west \
  -region top:[format %.2f 2.0]-[format %.2f [expr {$middle - 2.0}]]

# north edge, middle: clock and reset from the band
set_io_pin_constraint -group -order -pin_names [port_names {rst_n clk}] \
  -region top:[format %.2f [expr {$middle - 1.0}]]-[format %.2f [expr {$middle + 1.0}]]

# north edge, east half: ingress port, bits rising to the east
set north_east [port_names {ingress_valid ingress_ready ingress_desc*}]
set_io_pin_constraint -group -order -pin_names $north_east \
  -region top:[format %.2f [expr {$middle + 2.0}]]-[format %.2f [expr {$width - 2.0}]]

# south edge: egress pull port, spread under the descriptor banks' channel
set south [port_names {egress_pull egress_valid egress_desc*}]
set_io_pin_constraint -group -order -pin_names $south \
  -region bottom:[format %.2f 8.0]-[format %.2f [expr {$width - 8.0}]]
