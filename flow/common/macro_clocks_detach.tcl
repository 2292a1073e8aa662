# The tree builder puts the SRAMs on a macro tree of their own, which clocks them well before the registers. Take
# their clock pins off the clock net here; post_cts.tcl hangs each one on the register tree next to it.
global macro_clock_pins
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {clk rclk wclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend macro_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "macro clocks: [llength $macro_clock_pins] macro clock pins taken off the tree"
