# Stitch the scan flops into SCAN_CHAINS chains by location, scan_in[i] -> ... -> scan_out[i]. Chains keep to one clock
# and one edge, and none ends on a synchronizer's first stage.
global scan_block
set scan_block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set first_stage_pattern *stage1_q*
if {[info exists ::env(SCAN_FIRST_STAGE)]} {
  set first_stage_pattern $::env(SCAN_FIRST_STAGE)
}

# the port that a clock pin's tree starts from, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver_inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver_inst findITerm A] getNet]
    } else {
      return "[$driver_inst getName]/[[$driver getMTerm] getName]"
    }
  }
  return [expr {$net eq "NULL" ? "undriven" : [$net getName]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ports whose net a chain end takes over
proc port_net {name} {
  global scan_block
  set bterm [$scan_block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  return $bterm
}

# group flops by clock root and edge
set domains {}
foreach inst [$scan_block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x} $master -> edge]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  dict lappend domains "$root $edge" $inst
}
if {![dict size $domains]} {
  error "scan stitch: no scan flops"
}
if {[dict size $domains] > $chain_count} {
  error "scan stitch: [dict size $domains] clock domains for $chain_count chains"
}

# chains per domain, in proportion to its flops, one at least
set total 0
dict for {key flops} $domains {
  incr total [llength $flops]
}
set shares {}
set given 0
dict for {key flops} $domains {
  set share [expr {max(1, int(floor(double($chain_count) * [llength $flops] / $total)))}]
  dict set shares $key $share
  incr given $share
}
set largest ""
dict for {key flops} $domains {
  if {$largest eq "" || [llength $flops] > [llength [dict get $domains $largest]]} {
    set largest $key
  }
}
dict incr shares $largest [expr {$chain_count - $given}]

# Within a domain, cut the flops into equal strips by x. Each strip runs down its west half and back up its east
# half, so the chain starts and ends near the north edge, where the scan ports stand.
set chains {}
dict for {key flops} $domains {
  set share [dict get $shares $key]
  set by_x {}
  foreach inst $flops {
    lassign [centre $inst] x y
    lappend by_x [list $x $y $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set size [expr {int(ceil(double([llength $by_x]) / $share))}]
  for {set strip 0} {$strip < $share} {incr strip} {
    set members [lrange $by_x [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
    set half [expr {[llength $members] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 1 [lrange $members $half end]]
    set order {}
    foreach entry [concat $down $up] {
      lappend order [lindex $entry 2]
    }
    # a synchronizer's first stage must not end a chain: move it to the front
    set turns 0
    while {[incr turns] < [llength $order] && [string match $first_stage_pattern [[lindex $order end] getName]]} {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }
    lappend chains [list $key $order]
  }
}

# connect scan_in[i] -> SI ... QN -> SI ... -> scan_out[i]
set index 0
foreach chain $chains {
  lassign $chain key order
  set scan_in [port_net "scan_in\[$index\]"]
  set scan_out [port_net "scan_out\[$index\]"]

  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $scan_block "scan_in_$index"]
    $scan_in connect $previous
  }
  foreach inst $order {
    set serial [$inst findITerm SI]
    if {[$serial getNet] ne "NULL"} {
      $serial disconnect
    }
    $serial connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $scan_block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }

  # the RTL ties scan_out low; its tie cell goes when the chain takes the port
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    if {[$old_net getBTermCount] == 0} {
      set loads 0
      foreach iterm [$old_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      set driver [$old_net getFirstOutput]
      if {$loads == 0} {
        if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$driver getInst]
        }
        odb::dbNet_destroy $old_net
      }
    }
  }
  $scan_out connect $previous

  puts [format "scan stitch: chain %d (%s) has %d flops, first %s, last %s" $index $key [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr index
}
