set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_net [[$block findBTerm $scan_enable] getNet]
set swap_map [dict create {*}$scan_swap]

# FLOPS
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> base flavor]} {
    continue
  }
  if {[dict exists $swap_map $base]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $base]} {
    error "[$inst getName]: $master_name has no scan twin"
  }
}

# SWAP
# swapMaster refuses a master with other pins, so each flop is rebuilt under
# its own name, of the same drive and flavor, with its connections copied.
set swapped 0
foreach inst $flops {
  set name [$inst getName]
  regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> base flavor
  set scan_master [$db findMaster [dict get $swap_map $base]_$flavor]
  if {$scan_master eq "NULL"} {
    error "no master [dict get $swap_map $base]_$flavor"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped for scan flops"
