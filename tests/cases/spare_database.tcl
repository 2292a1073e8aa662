# copies of a final layout with a spare plan's groups at the middles of its tiles: as planned (written with the plan
# and its group count), with one spare more and with the scan input of one spare flop open
# The spares overlap the layout's own cells, which no spare check looks at.
read_db $::env(SPARE_CASE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# plan
set region {}
set keepout 0
set members {}
set plan_lines {}
set file [open $::env(SPARE_CASE_PLAN)]
foreach line [split [string trimright [read $file]] "\n"] {
  set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  switch -- [lindex $words 0] {
    prefix { set prefix [lindex $words 1] }
    pitch { lassign [lrange $words 1 2] pitch_x pitch_y }
    region { set region [lrange $words 1 4] }
    keepout { set keepout [lindex $words 1] }
    tie - cell - flop { lappend members [lrange $words 0 2] }
  }
  if {[lindex $words 0] ne "groups"} {
    lappend plan_lines $line
  }
}
close $file

# tiles clear of the macros' keep-out
if {$region eq ""} {
  set core [$block getCoreArea]
  set region [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
}
lassign $region region_x1 region_y1 region_x2 region_y2
set columns [expr {max(1, int(($region_x2 - $region_x1) / $pitch_x))}]
set rows [expr {max(1, int(($region_y2 - $region_y1) / $pitch_y))}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# A group is laid out in lines of cells up to 6 um long, one row height apart.
set line_length [expr {round(6 * $dbu)}]
set margin [expr {round(($keepout + 6) * $dbu)}]
set points {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round(($region_x1 + ($column + 0.5) * ($region_x2 - $region_x1) / $columns) * $dbu)}]
    set y [expr {round(($region_y1 + ($row + 0.5) * ($region_y2 - $region_y1) / $rows) * $dbu)}]
    set clear 1
    foreach box $macros {
      lassign $box x1 y1 x2 y2
      if {$x > $x1 - $margin && $x < $x2 + $margin && $y > $y1 - $margin && $y < $y2 + $margin} {
        set clear 0
      }
    }
    if {$clear} {
      lappend points [list $x $y]
    }
  }
}

proc add_spare {name master_name kind net x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare case: no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set wanted [expr {$kind eq "tie" ? "OUTPUT" : "INPUT"}]
    if {[$mterm getIoType] eq $wanted} {
      [$inst findITerm [$mterm getName]] connect $net
    }
  }
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [$master getWidth]
}

# groups
set row_box [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
set group 0
foreach point $points {
  lassign $point x y
  set name [format "%sg%02d" $prefix $group]
  set ties [list [odb::dbNet_create $block ${name}_tie0] [odb::dbNet_create $block ${name}_tie1]]
  set tie_index 0
  set offset 0
  set line 0
  foreach member $members {
    lassign $member kind master_name count
    set short [string tolower [regsub {_ASAP7_75t_\w+$} $master_name ""]]
    for {set k 0} {$k < $count} {incr k} {
      if {$kind eq "tie"} {
        set net [lindex $ties $tie_index]
        incr tie_index
      } else {
        set net [lindex $ties [expr {$kind eq "flop" ? 1 : 0}]]
      }
      incr offset [add_spare ${name}_${short}_$k $master_name $kind $net [expr {$x + $offset}] \
        [expr {$y + $line * $row_height}]]
      if {$offset > $line_length} {
        set offset 0
        incr line
      }
    }
  }
  incr group
}
puts "spare case: $group groups of [llength $members] masters on $columns x $rows tiles"
write_db $::env(SPARE_CASE_OUTPUT)
set file [open $::env(SPARE_CASE_PLAN_OUTPUT) w]
puts $file [join $plan_lines "\n"]
puts $file "groups $group"
close $file

# one spare more, a further copy of the first logic cell of the plan in group 0
foreach member $members {
  lassign $member kind master_name count
  if {$kind eq "cell"} {
    set short [string tolower [regsub {_ASAP7_75t_\w+$} $master_name ""]]
    set extra [format "%sg00_%s_%d" $prefix $short $count]
    lassign [lindex $points 0] x y
    add_spare $extra $master_name cell [$block findNet ${prefix}g00_tie0] $x [expr {$y - round(2 * $dbu)}]
    puts "spare case: $extra added"
    break
  }
}
write_db $::env(SPARE_CASE_EXTRA_OUTPUT)
odb::dbInst_destroy [$block findInst $extra]

# the scan input of the first spare flop of group 0 left open
foreach member $members {
  lassign $member kind master_name count
  if {$kind eq "flop" && [string match SDF* $master_name]} {
    set flop [format "%sg00_%s_0" $prefix [string tolower [regsub {_ASAP7_75t_\w+$} $master_name ""]]]
    [[$block findInst $flop] findITerm SI] disconnect
    puts "spare case: $flop/SI disconnected"
    break
  }
}
write_db $::env(SPARE_CASE_OPEN_OUTPUT)
