# the flow sources this inside a proc, and place_in_column reads these
global block dbu core_left core_right core_bottom core_top site_width row_height stack_gap hold_halo

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set site_width 0.054
set row_height 0.27
set stack_gap [expr {2 * $::env(MACRO_ROWS_HALO_Y)}]
set hold_halo $::env(HOLD_BUFFER_HALO)

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {![llength $found]} {
    error "macros: no instance of $master_name"
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# Pins sit on the macro's west edge (M4). The east column keeps R0 and the west column is mirrored, so every pin
# edge faces the logic channel. A soft blockage along that edge keeps the placer's cells off it and leaves room
# for the hold buffers at the macro inputs.
proc place_in_column {inst side bottom} {
  global core_left core_right core_bottom site_width row_height hold_halo dbu block
  lassign [size_of $inst] width height
  set y [snap $bottom $core_bottom $row_height]
  if {$side eq "west"} {
    set x $core_left
    set orientation MY
    set halo_left [expr {$x + $width}]
  } else {
    set x [expr {$core_left + floor(($core_right - $width - $core_left) / $site_width) * $site_width}]
    set orientation R0
    set halo_left [expr {$x - $hold_halo}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM

  set blockage [odb::dbBlockage_create $block \
    [expr {round($halo_left * $dbu)}] [expr {round($y * $dbu)}] \
    [expr {round(($halo_left + $hold_halo) * $dbu)}] [expr {round(($y + $height) * $dbu)}]]
  $blockage setSoft
  puts [format "macros: %s %s at (%.3f %.3f) %s" [$inst getName] $side $x $y $orientation]
}

# flow state: north third, beside the enqueue pipeline, two a side from the top edge down
set flow_banks [macros_of fakeregfile_128x64]
foreach inst $flow_banks index {0 1 2 3} {
  lassign [size_of $inst] width height
  set side [expr {$index < 2 ? "west" : "east"}]
  set level [expr {$index % 2}]
  set bottom [expr {$core_top - ($level + 1) * $height - $level * $stack_gap}]
  place_in_column $inst $side [expr {$bottom - $row_height}]
}

# descriptor banks: south third, around the arbiter and dequeue loop, two a side from the bottom edge up
set descriptor_banks [macros_of fakeram_256x64]
foreach inst $descriptor_banks index {0 1 2 3} {
  lassign [size_of $inst] width height
  set side [expr {$index < 2 ? "west" : "east"}]
  set level [expr {$index % 2}]
  place_in_column $inst $side [expr {$core_bottom + $level * ($height + $stack_gap)}]
}

# bin tables: middle, beside the bin manager; the fine level sits lowest, next to the dequeue
set bin_tables [macros_of fakeregfile_64x64]
lassign [size_of [lindex $bin_tables 0]] width height
set middle [expr {($core_bottom + $core_top) / 2}]
place_in_column [lindex $bin_tables 0] west [expr {$middle - $height - $stack_gap / 2}]
place_in_column [lindex $bin_tables 1] east [expr {$middle - $height / 2}]
place_in_column [lindex $bin_tables 2] west [expr {$middle + $stack_gap / 2}]

# the columns must fit the core height, with the stack gap between neighbours
set placed [concat $flow_banks $bin_tables $descriptor_banks]
foreach first $placed {
  set box [$first getBBox]
  if {[$box yMin] < [[$block getCoreArea] yMin] || [$box yMax] > [[$block getCoreArea] yMax]} {
    error "macros: [$first getName] leaves the core, the slice is too short for its macro columns"
  }
  foreach second $placed {
    if {$first eq $second} {
      continue
    }
    set other [$second getBBox]
    set gap [expr {round($stack_gap * $dbu) - 1}]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
        [$box yMin] < [$other yMax] + $gap && [$other yMin] < [$box yMax] + $gap} {
      error "macros: [$first getName] and [$second getName] overlap, the slice is too short for its macro columns"
    }
  }
}
