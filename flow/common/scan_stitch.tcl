set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set driver $net_iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next NULL
    foreach input {CLK A} {
      set next [$inst findITerm $input]
      if {$next ne "NULL"} {
        break
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [$inst getBlock] "scan_[$inst getId]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# A scan output that was tied off leaves its driver behind: remove buffers and
# tie cells that drive nothing, back to the first net with other loads.
proc remove_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || ![regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]]} {
        return
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set next [$input getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

proc link_input {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# FLOPS BY DOMAIN
set flops_by_domain [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm SI] eq "NULL"} {
    continue
  }
  set domain [clock_root [$inst findITerm CLK]]
  if {$domain eq ""} {
    error "scan flop [$inst getName] has no clock port behind it"
  }
  lassign [$inst getLocation] x y
  dict lappend flops_by_domain $domain [list $x $y $inst]
}

# BLOCKS ON A DOMAIN
set scan_blocks_of [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master findMTerm "${scan_in_port}\[0\]"] eq "NULL"} {
    continue
  }
  set domain [clock_root [$inst findITerm [lindex $clock_ports 0]]]
  dict lappend scan_blocks_of $domain [$inst getName]
}

set chain_index 0
set chain_report {}
foreach {domain chain_count} $scan_chains {
  if {![dict exists $flops_by_domain $domain]} {
    error "no scan flops on clock $domain"
  }
  set flops [lsort -integer -index 0 [dict get $flops_by_domain $domain]]
  dict unset flops_by_domain $domain

  # Chain k of a domain with hardened blocks starts with the k-th block by
  # name and its inner chains in series, then takes the stripe nearest to it.
  set heads [lrepeat $chain_count {}]
  set stripe_of_chain {}
  for {set k 0} {$k < $chain_count} {incr k} {
    lappend stripe_of_chain $k
  }
  if {[dict exists $scan_blocks_of $domain]} {
    set names [lsort -dictionary [dict get $scan_blocks_of $domain]]
    if {[llength $names] != $chain_count} {
      error "clock $domain: [llength $names] blocks for $chain_count chains"
    }
    set by_place {}
    foreach name $names {
      lassign [[$block findInst $name] getLocation] x y
      lappend by_place [list $x $y $name]
    }
    set by_place [lsort -integer -index 1 $by_place]
    set by_place [lsort -integer -index 0 $by_place]
    set stripe_of_chain {}
    for {set k 0} {$k < $chain_count} {incr k} {
      set heads [lreplace $heads $k $k [lindex $names $k]]
      lappend stripe_of_chain [lsearch -exact -index 2 $by_place [lindex $names $k]]
    }
  }

  # SERPENTINE ORDER PER STRIPE
  # Stripes run west to east, one per chain, and an even number of columns
  # is walked up and down, so a chain starts and ends at the south.
  set total [llength $flops]
  set stripes {}
  for {set s 0} {$s < $chain_count} {incr s} {
    set first [expr {$s * $total / $chain_count}]
    set last [expr {($s + 1) * $total / $chain_count - 1}]
    set stripe [lrange $flops $first $last]
    set x_low [lindex $stripe 0 0]
    set x_high [lindex $stripe end 0]
    set columns [expr {2 * max(1, round(($x_high - $x_low) / ($scan_column_width * $dbu) / 2.0))}]
    set column_width [expr {max(1.0, double($x_high - $x_low + 1) / $columns)}]
    set walk {}
    for {set c 0} {$c < $columns} {incr c} {
      set column {}
      foreach flop $stripe {
        if {min($columns - 1, int(([lindex $flop 0] - $x_low) / $column_width)) == $c} {
          lappend column $flop
        }
      }
      if {$c % 2 == 0} {
        lappend walk {*}[lsort -integer -index 1 $column]
      } else {
        lappend walk {*}[lsort -integer -decreasing -index 1 $column]
      }
    }
    lappend stripes $walk
  }

  # STITCH
  for {set k 0} {$k < $chain_count} {incr k} {
    set walk [lindex $stripes [lindex $stripe_of_chain $k]]
    set cells {}
    foreach flop $walk {
      lappend cells [lindex $flop 2]
    }

    # A synchronizer's first stage must not drive a scan output.
    set tail_index [expr {[llength $cells] - 1}]
    while {$tail_index >= 0} {
      set tail_name [string map {\\ {}} [[lindex $cells $tail_index] getName]]
      set held 0
      foreach pattern $scan_no_chain_end {
        if {[string match $pattern $tail_name]} {
          set held 1
        }
      }
      if {!$held} {
        break
      }
      incr tail_index -1
    }
    if {$tail_index < 0} {
      error "chain $chain_index: no flop may end it"
    }
    if {$tail_index != [llength $cells] - 1} {
      set moved [lindex $cells $tail_index]
      set cells [linsert [lreplace $cells $tail_index $tail_index] end $moved]
    }

    set port_in [$block findBTerm "${scan_in_port}\[$chain_index\]"]
    set port_out [$block findBTerm "${scan_out_port}\[$chain_index\]"]
    if {$port_in eq "NULL" || $port_out eq "NULL"} {
      error "chain $chain_index has no scan ports"
    }
    set net [$port_in getNet]
    set length 0

    set head [lindex $heads $k]
    if {$head ne ""} {
      set head_inst [$block findInst $head]
      set inner 0
      while {[set inner_in [$head_inst findITerm "${scan_in_port}\[$inner\]"]] ne "NULL"} {
        link_input $inner_in $net
        set net [output_net [$head_inst findITerm "${scan_out_port}\[$inner\]"]]
        incr inner
      }
    }

    foreach inst $cells {
      link_input [$inst findITerm SI] $net
      set net [output_net [$inst findITerm QN]]
      incr length
    }

    set old_net [$port_out getNet]
    $port_out disconnect
    remove_dangling $old_net
    $port_out connect $net

    lappend chain_report [format "chain %d: clock %s, %s%d flops, ends at %s" $chain_index $domain \
      [expr {$head eq "" ? "" : "$head, "}] $length [[lindex $cells end] getName]]
    incr chain_index
  }
}

if {[dict size $flops_by_domain] > 0} {
  error "scan flops on clocks without chains: [dict keys $flops_by_domain]"
}
puts [join $chain_report \n]
