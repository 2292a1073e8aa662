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

# Detailed route with the kept nets' wires; returns the markers left.
# With kept wires the router's first passes run incrementally, and they can stop on DRT-1231 ("Pin ... does not
# have access point") at a pin of a kept net, far from the new cells (run R31: u_store/g_bank[1].u_queue/
# entry_word[48]/SE; the timing ECOs of runs R13 and R19 stopped the same way). On such a stop the nets of the
# named pin's cell lose their wires too, its clock net only if that is the pin's net, and the route is tried again,
# up to ECO_PATCH_ROUNDS times (default 3).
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
