# outline from the slice abstract and the band's track count
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]

set slice_master [$db findMaster wfq_slice]
if {$slice_master eq "NULL"} {
  error "floorplan size: no wfq_slice abstract is loaded"
}
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]

proc grid_floor {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc grid_ceil {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

set row_height 0.27
set margin 1.08
set slice_grid 0.432

# The pitch is rounded down to the slice grid, so a channel never exceeds its limit.
set channel $::env(TOP_SLICE_CHANNEL_UM)
set pitch [grid_floor [expr {$slice_width + $channel}] $slice_grid]
set row_width [expr {7 * $pitch + $slice_width}]
set die_width [grid_ceil [expr {$row_width + 2 * $::env(TOP_SIDE_UM)}] $slice_grid]

# band tracks
# The wires that cross the band's middle run east to west on M4 and M6 only, and
# they get a fixed share of those tracks so that the rest is left to local routing.
set tracks_per_um 0.0
foreach name {M4 M6} {
  set layer [$tech findLayer $name]
  set tracks_per_um [expr {$tracks_per_um + double($dbu) / [$layer getPitch]}]
}
set band_minimum [expr {$::env(TOP_BAND_WIRES) / ($::env(TOP_BAND_TRACK_SHARE) * $tracks_per_um)}]
set band_height [grid_ceil $band_minimum $row_height]

# height from the south margin, the slices, the drop strip and the band
set slice_bottom [grid_ceil $::env(TOP_SLICE_SOUTH_UM) $slice_grid]
set slice_top [expr {$slice_bottom + $slice_height}]
set band_bottom [expr {$slice_top + $::env(TOP_DROP_UM)}]
set rows [expr {int(ceil(($band_bottom + $band_height - $margin) / $row_height - 1e-6))}]
# an even row count keeps the rail pairs of the grid whole
set rows [expr {$rows + $rows % 2}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$die_width - $margin}] \
  [expr {$margin + $core_height}]]
set ::env(TOP_SLICE_PITCH_UM) $pitch
set ::env(TOP_BAND_BOTTOM_UM) $band_bottom

puts [format "floorplan size: slice %.3f x %.3f um, pitch %.3f um, channel %.3f um" \
  $slice_width $slice_height $pitch [expr {$pitch - $slice_width}]]
puts [format "floorplan size: band %.2f um for %d wires at %.0f%% of %.2f M4 and M6 tracks a um" \
  $band_height $::env(TOP_BAND_WIRES) [expr {100 * $::env(TOP_BAND_TRACK_SHARE)}] $tracks_per_um]
puts [format "floorplan size: die %s, core %s" $::env(DIE_AREA) $::env(CORE_AREA)]

# The outline must be about 2:1. A slice that misses it is reported, not stretched,
# because its own floorplan sets its height.
set ratio [expr {$die_width / $die_height}]
if {$ratio < 1.8 || $ratio > 2.2} {
  puts [format "floorplan size: warning, aspect ratio %.3f is outside 1.8 to 2.2" $ratio]
} else {
  puts [format "floorplan size: aspect ratio %.3f" $ratio]
}
