set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Scan loads of a net, through buffers and inverters: for each scan input or
# scan output port reached, its kind, itself and the pin on the net that
# leads to it.
proc scan_loads {net} {
  global scan_in_port scan_out_port
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match "${scan_out_port}\\\[*" [$bterm getName]]} {
      lappend found [list port $bterm $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list flop $iterm $iterm]
    } elseif {[[$inst getMaster] isBlock] && [string match "${scan_in_port}\\\[*" $pin]} {
      lappend found [list block $iterm $iterm]
    } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        foreach load [scan_loads $output] {
          lappend found [list {*}[lrange $load 0 1] $iterm]
        }
      }
    }
  }
  return $found
}

# A buffer or inverter left driving nothing goes, back to the first net with
# other loads.
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set inst [$driver getInst]
    set next [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

proc no_chain_end {inst} {
  global scan_no_chain_end
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $scan_no_chain_end {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc scan_wire {flops} {
  global dbu
  set length 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    lassign [$from getLocation] x0 y0
    lassign [$to getLocation] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return [expr {double($length) / $dbu}]
}

proc leaf_changes {flops} {
  set changes 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    if {[clock_leaf $from] ne [clock_leaf $to]} {
      incr changes
    }
  }
  return $changes
}

# The cell that drives a flop's clock pin: a tree buffer, a clock gate, or
# the clock port itself.
proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return [$net getName]
  }
  return [[$driver getInst] getName]
}

# The cell that drives a tree cell's clock input, or "" at the port.
proc clock_parent {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    return ""
  }
  set input [$inst findITerm CLK]
  if {$input eq "NULL"} {
    set input [$inst findITerm A]
  }
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return ""
  }
  set driver [net_driver [$input getNet]]
  return [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
}

# Index of the item nearest to a point: a flop as {x y inst}, or a tree
# node by the mean place of the chain's flops below it.
proc nearest {items x y} {
  upvar sum_x sum_x sum_y sum_y count count
  set best 0
  set best_distance -1
  set index 0
  foreach item $items {
    if {[llength $item] == 3} {
      lassign $item item_x item_y
    } else {
      set item_x [expr {[dict get $sum_x $item] / [dict get $count $item]}]
      set item_y [expr {[dict get $sum_y $item] / [dict get $count $item]}]
    }
    set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# CHAINS AS STITCHED
set chain_index 0
set chains {}
while {[set port_in [$block findBTerm "${scan_in_port}\[$chain_index\]"]] ne "NULL"} {
  set port_out [$block findBTerm "${scan_out_port}\[$chain_index\]"]
  set flops {}
  set net [$port_in getNet]
  set head_net ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "scan reorder: chain $chain_index reaches [llength $loads] scan loads after [llength $flops] flops"
    }
    lassign [lindex $loads 0] kind load first_pin
    # A hardened block's chains lead the top's chain and stay as they are.
    if {$kind eq "block"} {
      if {[llength $flops] > 0} {
        error "scan reorder: chain $chain_index enters [[$load getInst] getName] after its flops"
      }
      set inner [regsub {.*\[([0-9]+)\]$} [[$load getMTerm] getName] {\1}]
      set net [[[$load getInst] findITerm "${scan_out_port}\[$inner\]"] getNet]
      continue
    }
    if {$kind eq "port"} {
      if {[$load getName] ne [$port_out getName]} {
        error "scan reorder: chain $chain_index ends at [$load getName]"
      }
      break
    }
    if {[[$load getInst] findITerm QN] eq "NULL"} {
      error "scan reorder: chain $chain_index runs into [[$load getInst] getName]"
    }
    if {$head_net eq ""} {
      set head_net [$load getNet]
    }
    lappend flops [$load getInst]
    set net [[[$load getInst] findITerm QN] getNet]
  }
  if {[llength $flops] == 0} {
    error "scan reorder: chain $chain_index holds no flop"
  }
  lappend chains [list $chain_index $head_net $first_pin $flops]
  incr chain_index
}
if {$chain_index == 0} {
  error "scan reorder: no chain at ${scan_in_port}\[0\]"
}

foreach chain $chains {
  lassign $chain index head_net tail_pin flops

  # ORDER BY THE TREE
  # The chain walks the clock tree depth first: the flops of one leaf in a
  # row, each next one the nearest left, and at every branch the nearest
  # subtree first. Leaves next to each other in the chain then share most of
  # their clock path, which the derates charge only where the paths part.
  # The stitched first and last flops stay at the ends, next to their ports,
  # and their branches are walked first and last.
  set head [lindex $flops 0]
  set tail [lindex $flops end]
  set members [dict create]
  set children [dict create]
  set sum_x [dict create]
  set sum_y [dict create]
  set count [dict create]
  foreach inst $flops {
    set leaf [clock_leaf $inst]
    if {$inst ne $tail} {
      dict lappend members $leaf $inst
    }
    lassign [$inst getLocation] x y
    set path {}
    set node $leaf
    for {set depth 0} {$depth < 64} {incr depth} {
      lappend path $node
      dict incr sum_x $node $x
      dict incr sum_y $node $y
      dict incr count $node
      set parent [clock_parent $node]
      if {![dict exists $children $parent] || $node ni [dict get $children $parent]} {
        dict lappend children $parent $node
      }
      if {$parent eq ""} {
        break
      }
      set node $parent
    }
    if {$inst eq $head} {
      set head_path $path
    }
    if {$inst eq $tail} {
      set tail_path $path
    }
  }
  set order {}
  set stack [list [dict get $children ""]]
  while {[llength $stack] > 0} {
    set pending [lindex $stack end]
    if {[llength $pending] == 0} {
      set stack [lrange $stack 0 end-1]
      continue
    }
    set choice -1
    if {[llength $order] == 0} {
      foreach node $pending {
        if {$node in $head_path} {
          set choice [lsearch -exact $pending $node]
        }
      }
    }
    if {$choice < 0} {
      set candidates {}
      foreach node $pending {
        if {$node ni $tail_path} {
          lappend candidates $node
        }
      }
      if {[llength $candidates] == 0} {
        set candidates $pending
      }
      lassign [[expr {[llength $order] ? [lindex $order end] : $head}] getLocation] last_x last_y
      set choice [lsearch -exact $pending [lindex $candidates [nearest $candidates $last_x $last_y]]]
    }
    set node [lindex $pending $choice]
    set stack [lreplace $stack end end [lreplace $pending $choice $choice]]
    if {[dict exists $members $node]} {
      set placed {}
      foreach inst [dict get $members $node] {
        if {$inst eq $head} {
          lappend order $head
        } else {
          lappend placed [list {*}[$inst getLocation] $inst]
        }
      }
      while {[llength $placed] > 0} {
        lassign [[expr {[llength $order] ? [lindex $order end] : $head}] getLocation] last_x last_y
        set best [nearest $placed $last_x $last_y]
        lappend order [lindex $placed $best 2]
        set placed [lreplace $placed $best $best]
      }
    }
    if {[dict exists $children $node]} {
      lappend stack [dict get $children $node]
    }
  }
  lappend order $tail

  # A synchronizer's first stage must not drive a scan output.
  set tail_index [expr {[llength $order] - 1}]
  while {$tail_index >= 0 && [no_chain_end [lindex $order $tail_index]]} {
    incr tail_index -1
  }
  if {$tail_index < 0} {
    error "scan reorder: chain $index: no flop may end it"
  }
  if {$tail_index != [llength $order] - 1} {
    set moved [lindex $order $tail_index]
    set order [linsert [lreplace $order $tail_index $tail_index] end $moved]
  }

  # RELINK
  # Each scan input moves onto its new predecessor's output net, and the pin
  # that led to the scan output moves onto the new last flop's.
  set before_changes [leaf_changes $flops]
  set before_wire [scan_wire $flops]
  set left {}
  set source $head_net
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    set old [$scan_input getNet]
    if {$old ne $source} {
      $scan_input disconnect
      $scan_input connect $source
      lappend left [$old getName]
    }
    set source [[$inst findITerm QN] getNet]
  }
  set old [$tail_pin getNet]
  if {$old ne $source} {
    $tail_pin disconnect
    $tail_pin connect $source
    lappend left [$old getName]
  }
  foreach name [lsort -unique $left] {
    remove_unloaded [$block findNet $name]
  }
  puts [format "scan reorder: chain %d, %d flops on %d clock leaves, %d leaf changes (%d before), %.0f um of scan wire (%.0f before)" \
    $index [llength $order] [dict size $members] [leaf_changes $order] $before_changes [scan_wire $order] $before_wire]
}
