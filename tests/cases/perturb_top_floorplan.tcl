# a placed top with slice 4 moved 6 um east and the pins of ingress2_valid and ingress5_valid swapped
read_db $::env(PERTURB_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^g_slice\\?\[4\\?\]\.u_slice$} [$inst getName]]} {
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 6 * $dbu}] $y
    $inst setPlacementStatus $status
    puts "moved [$inst getName]"
  }
}

proc pin_shape {name} {
  set bpin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  return [list $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc place_pin {name layer box} {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$box
  $bpin setPlacementStatus PLACED
}

set first [pin_shape ingress2_valid]
set second [pin_shape ingress5_valid]
place_pin ingress2_valid [lindex $second 1] [lrange $second 2 5]
place_pin ingress5_valid [lindex $first 1] [lrange $first 2 5]
puts "swapped ingress2_valid and ingress5_valid"
write_db $::env(PERTURB_OUTPUT)
