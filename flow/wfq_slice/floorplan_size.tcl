# outline from the synthesized cells and the macros
set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster SDFHx1_ASAP7_75t_R]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight]}]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  # the scan swap after floorplan grows every plain flop to SDFHx1, so count that area now
  if {[string match DFFHQN* [$master getName]]} {
    set area [expr {double($scan_area) / ($dbu * $dbu)}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}

set site_width 0.054
set row_height 0.27
set margin 1.08
set utilization [expr {$::env(SLICE_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# The top holds eight slices in a row with 12 um channels and 9 um at each end, and is twice as wide as it is
# tall with a 55 um band and margin above and below the slices: 8 w + 7 x 12 + 18 = 2 (A / w + 55), which gives
# 4 w^2 - 4 w - A = 0.
set slice_width [expr {(1.0 + sqrt(1.0 + $core_area)) / 2.0}]
set die_width [expr {ceil($slice_width / $site_width) * $site_width}]
set core_width [expr {$die_width - 2 * $margin}]

# an even row count keeps the rail pairs of the grid whole
set rows [expr {2 * int(ceil($core_area / $core_width / $row_height / 2))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "slice outline: cells %.1f um2 (%d flops at scan size), macros %.1f um2, core %.1f um2 at %.0f%%" \
  $cell_area $flop_count $macro_area $core_area [expr {100 * $utilization}]]
puts [format "slice outline: die %s, core %s, %d rows" $::env(DIE_AREA) $::env(CORE_AREA) $rows]
