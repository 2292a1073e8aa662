global macro_clock_pins
set block [ord::get_db_block]

# the clock net that a tree net hangs from, through the tree's buffers
proc tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|CKINV|INV)} $master]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# leaf nets of the register tree: driven by a tree buffer, loading register clock pins
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm isInputSignal]} {
      incr registers
    }
  }
  if {$registers} {
    lappend leaves [list $net [$driver getAvgXY]]
  }
}

# Each SRAM gets a buffer of its own beside its clock pins, driven from the net above the nearest leaf of its own
# clock's tree, so that it sits at a leaf's depth. Hung on a leaf net directly, the pins pushed the leaf's slew past
# the clock slew limit.
if {[info exists macro_clock_pins]} {
  set macros [dict create]
  foreach entry $macro_clock_pins {
    lassign $entry inst_name pin net_name
    dict lappend macros $inst_name [list $pin $net_name]
  }
  set count 0
  dict for {inst_name pins} $macros {
    set inst [$block findInst $inst_name]
    lassign [lindex $pins 0] first_pin net_name
    lassign [[$inst findITerm $first_pin] getAvgXY] found x y
    set root [$block findNet $net_name]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net location
      lassign $location found leaf_x leaf_y
      if {[tree_root $net] ne $root} {
        continue
      }
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      foreach entry $pins {
        lassign $entry pin net_name
        [$inst findITerm $pin] connect $root
      }
      puts "macro clocks: $inst_name on the root net [$root getName]"
      continue
    }
    set leaf_driver [[$best getFirstOutput] getInst]
    set parent [[$leaf_driver findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "macro_clock_buffer_$count"]
    set net [odb::dbNet_create $block "macro_clock_net_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach entry $pins {
      lassign $entry pin net_name
      [$inst findITerm $pin] connect $net
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    puts "macro clocks: $inst_name on [$net getName], beside the leaf [$best getName]"
    incr count
  }
  global_connect
  detailed_placement
}

# port budgets follow the built tree, so the SDC is read again before timing repair
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
