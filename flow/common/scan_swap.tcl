# Swap every plain flop for its scan twin. The flow's scan_replace crashes on ASAP7, and the kit's SDFH has no Q and
# no SE/SI on DFFHQN, so each flop is rebuilt under its own name with its clock, data and QN nets.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no scan_en port"
}
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_enable_net
}

# flops that stay plain, by instance name
set keep_patterns {}
if {[info exists ::env(SCAN_KEEP)]} {
  set keep_patterns $::env(SCAN_KEEP)
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx\d+_ASAP7_75t_(\w+)$} $master_name -> edge flavour]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set name [$inst getName]
  set keep 0
  foreach pattern $keep_patterns {
    if {[string match $pattern $name]} {
      set keep 1
    }
  }
  if {$keep} {
    lappend kept "$name ($master_name)"
    continue
  }

  set scan_master [$db findMaster SDF${edge}x1_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan swap: no SDF${edge}x1_ASAP7_75t_$flavour"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set origin [$inst getOrigin]
  set status [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_flop setOrigin {*}$origin
    $scan_flop setPlacementStatus $status
  }
  incr swapped
}

puts "scan swap: $swapped flops now scan flops"
foreach entry $kept {
  puts "scan swap: kept $entry"
}
