read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]
puts $out "dbu [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
# cells named by PICTURE_MARK (glob patterns) are drawn again on top, two microns wider on each side
set marks {}
if {[info exists ::env(PICTURE_MARK)]} {
  set marks $::env(PICTURE_MARK)
}
set halo [expr {2 * [$block getDbUnitsPerMicron]}]
set marked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  foreach pattern $marks {
    if {[string match $pattern [$inst getName]]} {
      puts $out "marked [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}]\
 [expr {[$box yMax] + $halo}]"
      incr marked
      break
    }
  }
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  } elseif {[regexp {^(SDF|DFF|ICG)} [$master getName]]} {
    set kind flop
  } else {
    set kind logic
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
close $out
if {[llength $marks]} {
  puts "layout boxes: $marked cells marked"
}
