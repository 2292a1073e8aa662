# edits of eco_patch.py
source $::env(SCRUB_PATCH_EDITS)

# The patch reads the reset from the first net that carries it, the rst_n port's own net. Loads there slow the
# input buffer of the whole reset tree, so the new cells take the reset from a buffer of their own, fed from the
# tree's net whose driver is nearest to them.
set reset_port_net [$block findNet rst_n]
set new_names [dict create]
foreach name $patch_cells {
  dict set new_names $name 1
}
set reset_loads {}
foreach iterm [$reset_port_net getITerms] {
  if {[dict exists $new_names [[$iterm getInst] getName]]} {
    lappend reset_loads $iterm
  }
}
puts "scrub edits: [llength $reset_loads] pins of new cells on the rst_n port's net"

if {[llength $reset_loads]} {
  # placed neighbours of the loads
  set x 0
  set y 0
  set count 0
  foreach iterm $reset_loads {
    foreach other_iterm [[$iterm getInst] getITerms] {
      set net [$other_iterm getNet]
      if {$net eq "NULL" || $net eq $reset_port_net || [$net isSpecial] || [$net getITermCount] > 16} {
        continue
      }
      foreach neighbour [$net getITerms] {
        set inst [$neighbour getInst]
        if {[dict exists $new_names [$inst getName]] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
          continue
        }
        lassign [$inst getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
        incr count
      }
    }
  }
  if {$count == 0} {
    error "scrub edits: the reset loads have no placed neighbour"
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]

  # nets of the reset tree, through buffers from the port
  set tree {}
  set pending [list $reset_port_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $new_names [$inst getName]] || ![$iterm isInputSignal] ||
          ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [lsearch -exact $tree $output] < 0} {
        lappend tree $output
        lappend pending $output
      }
    }
  }
  set best ""
  foreach net $tree {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $net [[$iterm getInst] getName]]
        }
      }
    }
  }
  if {$best eq ""} {
    error "scrub edits: no buffer drives the reset tree"
  }
  lassign $best distance tap_net tap_driver
  set dbu [$block getDbUnitsPerMicron]

  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] eco_scrub_reset_buffer]
  set reset_net [odb::dbNet_create $block eco_scrub_reset_net]
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm Y] connect $reset_net
  foreach iterm $reset_loads {
    $iterm disconnect
    $iterm connect $reset_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend patch_cells eco_scrub_reset_buffer
  lappend patch_nets [$tap_net getName] eco_scrub_reset_net
  puts [format "scrub edits: eco_scrub_reset_buffer on %s (driven by %s, %.1f um from the loads' neighbours at (%.2f, %.2f))" \
    [$tap_net getName] $tap_driver [expr {double($distance) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
