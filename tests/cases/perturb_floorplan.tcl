# a placed slice with one west macro turned back to R0 and its hold-buffer blockage removed
read_db $::env(PERTURB_INPUT)
set block [ord::get_db_block]
set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$blockage isSoft] && [$area yMin] == [$box yMin] && [$area xMin] == [$box xMax]} {
        odb::dbBlockage_destroy $blockage
      }
    }
    puts "perturbed [$inst getName]"
    break
  }
}
write_db $::env(PERTURB_OUTPUT)
