set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(SLICE_CORNER)
set views $::env(SLICE_VIEWS_DIR)
file mkdir $views

# libraries of one corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(SLICE_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLICE_LIBS) {
  read_liberty $lib
}
read_db $::env(SLICE_ODB)

# The view SDC has no driving cell, because write_timing_model would add the
# clock port's driver to every arc and the top would then read hold as better.
read_sdc $::env(SLICE_VIEWS_SDC)
set_clock_latency -source 0 [all_clocks]

# The top drives each slice's clock pin from a buffer beside it and holds the
# pin's slew within this edge, so the views' insertion delay and setup and hold
# times are written with it rather than with an ideal edge.
set_input_transition [dict get $::env(SLICE_CLOCK_EDGE) $corner] [get_ports clk]

# A database from before the clock tree keeps an ideal clock, because its bare
# clock net would put tens of nanoseconds into every arc.
if {$::env(SLICE_CLOCK_TREE)} {
  set_propagated_clock [all_clocks]
} else {
  # The bare clock net would give the clock pin the load of every register in
  # the slice (3.3 pF), which the top's tree then drives. The pin drives one
  # buffer instead, as the root of the slice's own tree will.
  insert_buffer -net clk -buffer_cell BUFx24_ASAP7_75t_R -buffer_name clock_root
}

# parasitics
source $platform/setRC.tcl
if {[info exists ::env(SLICE_SPEF)] && $::env(SLICE_SPEF) ne ""} {
  read_spef $::env(SLICE_SPEF)
} else {
  estimate_parasitics -placement
}

# One corner a session: with several loaded the fast view takes the slow
# clock-to-output and hides hold misses at the top.
set view $views/wfq_slice_$corner.lib
write_timing_model -library_name wfq_slice_$corner $view

# The top's 5% cell derate reaches the model's delay arcs but not its setup and hold times, which are checks, and
# write_timing_model leaves the derates out of them too: in run R29 the top read hold at slice 6's egress_pull with
# the plain hold time of 135.5 ps at FF, while flat timing, with the derate on the slice's own clock tree (late)
# and input path (early), read that path 9.5 ps worse (+9.2 ps on the views, -0.3 ps flat). Each data input's
# setup and hold times therefore grow by what the slice's own derates (5% on cells and nets, 10% on the macros,
# which have a typical view only) take from the worst slack of the paths that start at it, for each edge. Every
# delay arc stays as written, without them, since the top derates those.
set data_inputs [get_ports -filter "direction == input && name != clk"]
set_input_delay 0 -clock core_clk $data_inputs

# worst setup (max) and hold (min) slack of the paths from each data input, for a rising and a falling edge at
# it; none where no path starts
proc view_input_slacks {ports} {
  set slacks [dict create]
  foreach port $ports {
    foreach edge {rise fall} {
      foreach side {max min} {
        set slack [get_property $port slack_${side}_$edge]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
          dict set slacks [get_full_name $port] $edge $side $slack
        }
      }
    }
  }
  return $slacks
}

set plain_slacks [view_input_slacks $data_inputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach name {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  set masters [get_lib_cells -quiet */$name]
  if {[llength $masters]} {
    set_timing_derate -early 0.90 -cell_delay $masters
    set_timing_derate -late 1.10 -cell_delay $masters
  }
}
set derated_slacks [view_input_slacks $data_inputs]

set file [open $view]
set lines [split [read $file] "\n"]
close $file
set edited {}
set pin ""
set check ""
set added 0
set worst 0.0
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set check ""
  } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> kind]} {
    set check [expr {$kind eq "setup" ? "max" : "min"}]
  } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
    set constraint_edge $edge
  } elseif {$check ne "" && [regexp {^(\s*values\(")([-0-9.]+)("\);.*)$} $line -> lead value tail]} {
    if {![dict exists $plain_slacks $pin $constraint_edge $check] || ![dict exists $derated_slacks $pin $constraint_edge $check]} {
      error "slice views: $pin has a $check check for a $constraint_edge edge but no path from it"
    }
    set grow [expr {[dict get $plain_slacks $pin $constraint_edge $check] - [dict get $derated_slacks $pin $constraint_edge $check]}]
    if {$grow < 0} {
      error "slice views: the derates made $pin's $check slack for a $constraint_edge edge better by [expr {-$grow}] ps"
    }
    set line [format "%s%.5f%s" $lead [expr {$value + $grow}] $tail]
    incr added
    set worst [expr {max($worst, $grow)}]
  } elseif {[regexp {timing_type : } $line]} {
    set check ""
  }
  lappend edited $line
}
if {$added == 0} {
  error "slice views: no setup or hold time found in $view"
}
set file [open $view w]
puts -nonewline $file [join $edited "\n"]
close $file
puts [format "slice views: %d setup and hold times grown by the slice's derates, at most %.1f ps" $added $worst]

# Before its tree the slice has no insertion delay, but the model would count the
# stand-in root buffer driving every register (about 1 ns), and the top's tree
# builder would then clock every other sink that much later.
if {!$::env(SLICE_CLOCK_TREE)} {
  set file [open $view]
  set text [read $file]
  close $file
  regsub -all {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*} $text {\10.00000} text
  regsub -all {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("[^"]*"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*} $text {\10.00000} text
  set file [open $view w]
  puts -nonewline $file $text
  close $file
}

# The model's setup and hold times are scalars, taken with a sharp edge at each data pin. A weak driver at the
# end of a long top wire gives no slew limit there, and the slow edge then slows the slice's first cell: in run
# R27 a top BUFx3 drove 71 fF and 9.8 kohm into a scan input of slice 3, whose first buffer then took 789 ps in
# flat timing (-95.9 ps of setup), while the top alone read +2.1 ps. Each data input gets a slew limit, so that
# the top's repair and sign-off's electrical check hold the edge there near the one the model was taken with.
set limit [dict get $::env(SLICE_DATA_SLEW) $corner]
set file [open $view]
set text [read $file]
close $file
set count [regsub -all {(\n(\s*)(?:pin|bus)\("(?!clk")[^"]*"\) \{\n\s*direction : input;)} $text "\\1\n\\2  max_transition : $limit;" text]
if {$count == 0} {
  error "slice views: no data input found in $view"
}
set file [open $view w]
puts -nonewline $file $text
close $file
puts "slice views: $count data inputs limited to $limit ps of slew"

# the slice owns M1 to M6 over its whole area
if {$corner eq "SS"} {
  set abstract $views/wfq_slice.lef
  write_abstract_lef -bloat_occupied_layers $abstract

  # The bloated M5 obstruction covers the north and south pins, which leaves the
  # top's router no access point. It is cut back 0.2 um from both edges, so the
  # pins are reached on M5 from outside while M4 and M6 stay closed.
  set file [open $abstract]
  set lines [split [read $file] "\n"]
  close $file
  set height 0
  set in_obstruction 0
  set layer ""
  set edited {}
  foreach line $lines {
    if {[regexp {^\s*SIZE\s+\S+\s+BY\s+([0-9.]+)} $line -> value]} {
      set height $value
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$in_obstruction && $layer eq "M5" &&
              [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> lead x1 y1 x2 y2]} {
      set y1 [expr {max($y1, 0.2)}]
      set y2 [expr {min($y2, $height - 0.2)}]
      set line [format "%s%s %.3f %s %.3f ;" $lead $x1 $y1 $x2 $y2]
    }
    lappend edited $line
  }
  set file [open $abstract w]
  puts -nonewline $file [join $edited "\n"]
  close $file
}
