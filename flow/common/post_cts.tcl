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

# each SRAM clock pin joins the nearest leaf of its own clock's tree
if {[info exists macro_clock_pins]} {
  foreach entry $macro_clock_pins {
    lassign $entry inst_name pin net_name
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set root [$block findNet $net_name]
    lassign [$iterm getAvgXY] found x y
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
      set best $root
    }
    $iterm connect $best
    puts "macro clocks: $inst_name/$pin on [$best getName]"
  }
}

# port budgets follow the built tree, so the SDC is read again before timing repair
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
