set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc snap {value grid {offset 0}} {
  return [expr {$offset + round(($value - $offset) / $grid) * $grid}]
}

proc microns {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# slices in port order
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wfq_slice"} {
    if {![regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      error "floorplan: slice [$inst getName] has no port index"
    }
    lappend slices [list $index $inst]
  }
}
set slices [lsort -integer -index 0 $slices]
if {[llength $slices] != 8} {
  error "floorplan: found [llength $slices] slices, expected 8"
}
set master [[lindex $slices 0 1] getMaster]
set slice_width [expr {double([$master getWidth]) / $dbu}]
set slice_height [expr {double([$master getHeight]) / $dbu}]

# One row west to east, on the pitch that floorplan_size.tcl derived. Slice
# origins sit on a 0.432 um grid, the common multiple of the M5 pitch and the
# site width, so the slices' north and south pins land on the top's M5 tracks.
set pitch $::env(TOP_SLICE_PITCH_UM)
if {$pitch - $slice_width > 12.0 + 1e-6} {
  error "floorplan: a channel of [format %.3f [expr {$pitch - $slice_width}]] um is wider than 12 um"
}
set row_width [expr {7 * $pitch + $slice_width}]
set row_left [snap [expr {($core_left + $core_right - $row_width) / 2}] 0.432]
set slice_bottom [snap $::env(TOP_SLICE_SOUTH_UM) 0.432]
set slice_top [expr {$slice_bottom + $slice_height}]
if {$row_left < $core_left || $row_left + $row_width > $core_right} {
  error "floorplan: a row of $row_width um does not fit the core"
}
set column_left {}
foreach entry $slices {
  lassign $entry index inst
  set x [expr {$row_left + $index * $pitch}]
  lappend column_left $x
  place_macro -macro_name [$inst getName] -location [list $x $slice_bottom] -orientation R0
  $inst setPlacementStatus FIRM
}
set band_height [expr {$core_top - $::env(TOP_BAND_BOTTOM_UM)}]
puts "floorplan: slices of [format %.3f $slice_width] x [format %.3f $slice_height] um, pitch $pitch um"
puts "floorplan: band of [format %.2f $band_height] um above a drop strip of $::env(TOP_DROP_UM) um from y = [format %.2f $slice_top]"

# The channels and the margins beside the row take only buffers (repair,
# hold, egress port buffers), so the top's own logic stays in the band.
set gaps [list [list $core_left [lindex $column_left 0]]]
for {set s 0} {$s < 7} {incr s} {
  lappend gaps [list [expr {[lindex $column_left $s] + $slice_width}] [lindex $column_left [expr {$s + 1}]]]
}
lappend gaps [list [expr {[lindex $column_left 7] + $slice_width}] $core_right]
foreach gap $gaps {
  lassign $gap left right
  set blockage [odb::dbBlockage_create $block [microns $left] [microns $core_bottom] [microns $right] [microns $slice_top]]
  $blockage setSoft
}

# pins
proc place_port {name layer x y} {
  set horizontal [expr {$layer eq "M4"}]
  set size [expr {$horizontal ? {0.2 0.024} : {0.024 0.2}}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports -quiet $pattern] {
      lappend matched [get_name $port]
    }
    if {![llength $matched]} {
      error "floorplan: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# egress pins straight below the slice's own pins
foreach entry $slices {
  lassign $entry index inst
  set left [lindex $column_left $index]
  foreach mterm [[$inst getMaster] getMTerms] {
    set pin [$mterm getName]
    if {![string match egress_* $pin]} {
      continue
    }
    set box [$mterm getBBox]
    set x [expr {$left + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_port egress${index}[string range $pin 6 end] M5 [snap $x 0.048 0.012] 0
  }
}

# ingress pins spread over the column above each slice
foreach entry $slices {
  lassign $entry index inst
  set names [port_names [list ingress${index}_valid ingress${index}_ready ingress${index}_desc*]]
  set left [lindex $column_left $index]
  set step [expr {$slice_width / ([llength $names] + 1)}]
  set x $left
  foreach name $names {
    set x [expr {$x + $step}]
    place_port $name M5 [snap $x 0.048 0.012] $die_height
  }
}

# core clock and reset at the middle of the north edge
set middle [expr {$die_width / 2}]
place_port clk M5 [snap [expr {$middle - 0.48}] 0.048 0.012] $die_height
place_port rst_n M5 [snap [expr {$middle + 0.48}] 0.048 0.012] $die_height

# fabric side on the west edge and test on the east edge, both beside the band
proc spread {names layer x bottom top} {
  set step [expr {($top - $bottom) / ([llength $names] + 1)}]
  set y $bottom
  foreach name $names {
    set y [expr {$y + $step}]
    place_port $name $layer $x [snap $y 0.048 0.012]
  }
}
set west [port_names {hclk hresetn ahb_hsel ahb_hready ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_haddr* ahb_hwdata* ahb_hreadyout ahb_hresp ahb_hrdata*}]
spread $west M4 0 $slice_top $core_top
set east [port_names {scan_en test_mode scan_in* scan_out*}]
spread $east M4 $die_width $slice_top $core_top
