read_db $::env(SPARE_CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)
set_thread_count $::env(SPARE_CHECK_THREADS)

# group outlines
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp "^${prefix}(g\\d+)_" [$inst getName] -> group]} {
    set box [$inst getBBox]
    if {[dict exists $groups $group]} {
      lassign [dict get $groups $group] x1 y1 x2 y2
      dict set groups $group [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
        [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    } else {
      dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
if {[dict size $groups] == 0} {
  puts "spare check: failure, no cell named ${prefix}*"
  exit 1
}

# The scratch route sees the held nets only as special wires, against which the router leaves corner and end-of-line
# spacing unchecked, so the merged layout is checked around each group with every net as it is.
set report $::env(SPARE_CHECK_REPORT)
set file [open $report w]
close $file
set margin [expr {5 * $dbu}]
dict for {group box} $groups {
  lassign $box x1 y1 x2 y2
  set part [file rootname $report]_$group.rpt
  drt::check_drc -output_file $part \
    -box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
  if {![file exists $part]} {
    puts "spare check: failure, the check of $group wrote no report"
    exit 1
  }
  exec cat $part >> $report
  file delete $part
}

# Only markers on a spare or its net count: the check also lists faults between old nets that sign-off's routing
# check of the start layout does not count.
set file [open $report]
set markers [regexp -all -inline {violation type:[^\n]*\n[^\n]*srcs:[^\n]*\n[^\n]*bbox[^\n]*\n} [read $file]]
close $file
set file [open $::env(SPARE_CHECK_NETS)]
set routed [split [string trim [read $file]]]
close $file
set file [open $::env(SPARE_CHECK_RELEASE)]
set released [split [string trim [read $file]]]
close $file

proc routable {net} {
  expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

set kept 0
set held [dict create]
set near {}
foreach marker $markers {
  if {![string match "*net:$prefix*" $marker] && ![string match "*inst:$prefix*" $marker]} {
    continue
  }
  incr kept
  set named 0
  regexp {srcs:([^\n]*)} $marker -> sources
  foreach source [regexp -all -inline {\S+} $sources] {
    if {![regexp {^net:(.+)$} $source -> name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      puts "spare check: failure, the report names net $name, which the layout lacks"
      exit 1
    }
    set name [$net getName]
    if {![routable $net]} {
      continue
    }
    if {$name ni $routed && $name ni $released} {
      dict set held $name 1
      incr named
    }
  }
  if {$named == 0} {
    regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $marker -> x1 y1 x2 y2
    lappend near [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] \
      [expr {round($y2 * $dbu)}]]
  }
}

# A marker that names no held net still to route, such as an end-of-line keep-out of a tie wire against a held wire
# that the report leaves unnamed, gives the router room instead: the held nets of every cell within 1 um of it are
# routed again too.
set reach [expr {1 * $dbu}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach marker $near {
    lassign $marker x1 y1 x2 y2
    if {[$box xMax] + $reach >= $x1 && [$box xMin] - $reach <= $x2 &&
        [$box yMax] + $reach >= $y1 && [$box yMin] - $reach <= $y2} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[routable $net] && [$net getName] ni $routed && [$net getName] ni $released} {
          dict set held [$net getName] 1
        }
      }
      break
    }
  }
}
puts "spare check: [llength $markers] markers around [dict size $groups] groups, $kept of them on a spare or its\
  net, [llength $near] naming no held net still to route, [dict size $held] held nets to route again"

if {$kept == 0} {
  exit 0
}
if {[dict size $held] == 0} {
  puts "spare check: failure, no held net lies at the markers on spares"
  exit 1
}
set file [open $::env(SPARE_CHECK_RELEASE) a]
foreach name [lsort [dict keys $held]] {
  puts $file $name
}
close $file
exit 3
