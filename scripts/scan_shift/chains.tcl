read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# netlist without the physical-only cells
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc is_inverter {master_name} {
  return [regexp {^(INV|CKINV)} $master_name]
}

proc is_buffer {master_name} {
  return [regexp {^(BUF|HB)} $master_name]
}

# Chain sinks reachable from a net through buffers and inverters: SI pins of scan flops,
# scan inputs of hardened blocks and scan output ports. Each sink comes with the inverters
# passed on the way.
proc chain_sinks {net} {
  set sinks {}
  set pending [list [list $net 0]]
  set seen [dict create]
  while {[llength $pending]} {
    lassign [lindex $pending 0] current inversions
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$current getId]]} {
      continue
    }
    dict set seen [$current getId] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend sinks [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst] && $pin eq "SI"} {
        lappend sinks [list flop $inst $inversions]
      } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend sinks [list block $inst $index $inversions]
      } elseif {[is_buffer $master_name] || [is_inverter $master_name]} {
        set step [expr {[is_inverter $master_name] ? 1 : 0}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$inversions + $step}]]
          }
        }
      }
    }
  }
  return $sinks
}

# every scan flop, to find those that no chain reaches, with the spare flops apart
set spare_prefix [expr {[info exists ::env(SCAN_SPARE_PREFIX)] ? $::env(SCAN_SPARE_PREFIX) : ""}]
set unvisited [dict create]
set spare_flops [dict create]
set plain_flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && $spare_prefix ne "" && [string first $spare_prefix [$inst getName]] == 0} {
    dict set spare_flops [$inst getName] 1
  } elseif {[is_scan_flop $inst]} {
    dict set unvisited [$inst getName] 1
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} [[$inst getMaster] getName]]} {
    lappend plain_flops "[$inst getName] ([[$inst getMaster] getName])"
  }
}
set scan_flop_count [dict size $unvisited]

set report [open $::env(SCAN_CHAINS_REPORT) w]
puts $report "scan_flops $scan_flop_count"
puts $report "spare_flops [dict size $spare_flops]"
foreach entry $plain_flops {
  puts $report "plain_flop $entry"
}

# chains by port index
set indices {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend indices $index
  }
}
set indices [lsort -integer $indices]

foreach index $indices {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops 0
  set inversions 0
  set blocks {}
  set first -
  set last -
  set ending ""
  while {$ending eq ""} {
    if {$net eq "NULL"} {
      set ending "open: no net"
      break
    }
    set sinks [chain_sinks $net]
    if {[llength $sinks] == 0} {
      set ending "open: [$net getName] reaches no SI pin or scan port"
      break
    }
    if {[llength $sinks] > 1} {
      set ending "fork: [$net getName] reaches [llength $sinks] chain pins"
      break
    }
    set sink [lindex $sinks 0]
    switch [lindex $sink 0] {
      port {
        lassign $sink kind port passed
        incr inversions $passed
        set ending "port $port"
      }
      flop {
        lassign $sink kind inst passed
        set name [$inst getName]
        if {[dict exists $spare_flops $name]} {
          set ending "spare: $name is on the chain"
          break
        }
        if {![dict exists $unvisited $name]} {
          set ending "loop: $name is reached twice"
          break
        }
        dict unset unvisited $name
        incr inversions [expr {$passed + 1}]
        incr flops
        if {$first eq "-"} {
          set first $name
        }
        set last $name
        set net [[$inst findITerm QN] getNet]
      }
      block {
        lassign $sink kind inst block_index passed
        incr inversions $passed
        lappend blocks "[$inst getName]:$block_index"
        set net [[$inst findITerm "scan_out\[$block_index\]"] getNet]
      }
    }
  }
  puts $report [format "chain %d flops %d inversions %d blocks {%s} end {%s} first {%s} last {%s}" \
    $index $flops $inversions [join $blocks " "] $ending $first $last]
}

foreach name [dict keys $unvisited] {
  puts $report "unchained $name"
}
close $report
