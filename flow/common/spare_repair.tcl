source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [file normalize [info script]]]/eco_steps.tcl
source [file dirname [file normalize [info script]]]/../wfq_slice/eco_route.tcl

read_db $::env(RESULTS_DIR)/6_1_fill.odb
read_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The scratch route checks its wires against the held nets only in part (corner and end-of-line spacing went
# unseen in run R33), so the merged layout is checked around each group with every net as it is.
set report $::env(REPORTS_DIR)/6_0_spare_check.rpt
set file [open $report w]
close $file
set margin [expr {5 * $dbu}]
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp "^$::env(SPARE_PREFIX)(g\\d+)_" [$inst getName] -> group]} {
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
dict for {group box} $groups {
  lassign $box x1 y1 x2 y2
  drt::check_drc -output_file $::env(REPORTS_DIR)/6_0_spare_check_$group.rpt \
    -box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
  exec cat $::env(REPORTS_DIR)/6_0_spare_check_$group.rpt >> $report
}

# Only markers that name a spare or its net are taken: the check also lists faults between old nets that the
# router's own report and sign-off's routing check of release 1.1 do not count.
set file [open $report]
set blocks [regexp -all -inline {violation type:[^\n]*\n[^\n]*srcs:[^\n]*\n[^\n]*bbox[^\n]*\n} [read $file]]
close $file
set spare_report $::env(REPORTS_DIR)/6_0_spare_check_spares.rpt
set file [open $spare_report w]
set kept 0
foreach block $blocks {
  if {[string match "*net:$::env(SPARE_PREFIX)*" $block] || [string match "*inst:$::env(SPARE_PREFIX)*" $block]} {
    puts -nonewline $file $block
    incr kept
  }
}
close $file
lassign [eco_patch_markers $spare_report] nets boxes
puts "spare repair: [llength $blocks] markers around [dict size $groups] groups, $kept of them on a spare's net,\
  naming [dict size $nets] signal nets"

# The router takes a released net up again from its guides: the old nets keep those of the layout's global route, and
# the merge gives the tie nets and the held nets routed again those of the scratch route (in run R33, before it did,
# 23 tie nets came out open).
proc spare_release {nets} {
  set released [eco_release $nets]
  eco_patch_note_nets $nets
  return $released
}

# nets of the markers routed again
set released_nets [dict create]
set file [open $::env(REPORTS_DIR)/6_0_patch_nets.txt w]
close $file
if {[llength $boxes] > 0} {
  set released [spare_release $nets]
  puts "spare repair: [dict size $nets] nets of the markers routed again ($released had wires)"
  set report $::env(REPORTS_DIR)/6_0_spare_repair_drc.rpt
  set left [eco_patch_route $report]

  # markers that the route leaves: the nets of every cell within 1 um, then 5 um, of one are routed again too
  foreach radius {1 5} {
    if {$left == 0} {
      break
    }
    lassign [eco_patch_markers $report] nets boxes
    set reach [expr {$radius * $dbu}]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      foreach marker $boxes {
        lassign $marker x1 y1 x2 y2
        if {[$box xMax] + $reach >= $x1 && [$box xMin] - $reach <= $x2 &&
            [$box yMax] + $reach >= $y1 && [$box yMin] - $reach <= $y2} {
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
              dict set nets [$net getName] $net
            }
          }
          break
        }
      }
    }
    set released [spare_release $nets]
    puts "spare repair: radius $radius um: [dict size $nets] nets, $released lost their wires"
    set report $::env(REPORTS_DIR)/6_0_spare_repair_${radius}_drc.rpt
    set left [eco_patch_route $report]
  }
  if {$left > 0} {
    error "spare repair: $left markers left ([file tail $report])"
  }
}
file copy -force $::env(REPORTS_DIR)/6_0_patch_nets.txt $::env(RESULTS_DIR)/6_0_spare_repair_nets.txt
eco_finish
