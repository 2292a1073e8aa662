# Detailed route of a functional ECO with the other nets' wires kept, shared by the ECO's route (eco_apply.tcl) and
# its DRC repair (eco_repair.tcl).
#
# With kept wires the router runs its first passes in its incremental mode, and in this OpenROAD that can stop on
# DRT-1231 ("Pin ... does not have access point") at a pin of a net that kept its wires (run R31: on
# u_store/g_bank[1].u_queue/entry_word[48]/SE, far from the new cells; in a trial on release 1.0's base layout on
# u_enqueue/stage2_desc[46]/SI, 7 um from the nearest new cell; the timing ECOs of runs R13 and R19 stopped the same
# way). The router's source raises that error where none of a pin's access points lies in a worker's box, and in
# its incremental mode a worker also takes up the pins of kept nets (read from the source, not traced in a run). On
# such a stop the nets of the named pin's cell lose their wires too (its clock net only if that is the pin's net) and
# the route is tried again, up to ECO_PATCH_ROUNDS times (default 3); after that, or on any other stop, the stage
# fails.

# nets that lose their wires are written to the report of nets routed again, once each
proc eco_patch_note_nets {nets} {
  global released_nets
  set report [open $::env(REPORTS_DIR)/6_0_patch_nets.txt a]
  foreach name [lsort [dict keys $nets]] {
    if {![dict exists $released_nets $name]} {
      puts $report $name
      dict set released_nets $name [dict get $nets $name]
    }
  }
  close $report
}

# the signal nets named in a router DRC report (clock nets keep their wires), and the boxes of its markers in
# database units
proc eco_patch_markers {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets [dict create]
  set boxes {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          set net [$block findNet $name]
          if {$net eq "NULL"} {
            error "eco patch: the DRC report names net $name, which the layout lacks"
          }
          if {![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
            dict set nets [$net getName] $net
          }
        }
      }
    } elseif {[regexp {^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    }
  }
  close $file
  return [list $nets $boxes]
}

# Routes with the nets released so far, and returns the number of markers that the router leaves.
proc eco_patch_route {drc_report} {
  global released_nets
  set block [ord::get_db_block]
  set rounds [expr {[info exists ::env(ECO_PATCH_ROUNDS)] ? $::env(ECO_PATCH_ROUNDS) : 3}]
  for {set round 0} {1} {incr round} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pin ""
    regexp {Pin (\S+) does not have access point} $output -> pin
    set cell [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$round >= $rounds || $pin eq "" || $cell eq "NULL"} {
      error "eco patch: detailed route stopped ($message, pin '$pin') after $round rounds"
    }
    set pin_net [[$cell findITerm [string range $pin [expr {[string last / $pin] + 1}] end]] getNet]
    set nets [dict create]
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && ([$net getSigType] ne "CLOCK" || $net eq $pin_net)} {
        dict set nets [$net getName] $net
      }
    }
    set released [eco_release $nets]
    eco_patch_note_nets $nets
    puts "eco patch: detailed route stopped on $pin ($message); the [dict size $nets] nets of its cell lose their wires ($released had wires) and the route is tried again"
  }
  set markers [llength [lindex [eco_patch_markers $drc_report] 1]]
  puts "eco patch: routed with [dict size $released_nets] nets routed again, $markers markers left"
  return $markers
}
