source flow/partition/settings.tcl
set timing_corners $repair_corners
set stage_in place
source flow/common/open.tcl
source flow/common/corner_timing.tcl
time_scan_inputs

# PORT BUFFERS
# buffer_ports leaves out the ports held constant by case analysis, so the
# test inputs get theirs one at a time.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] in $clock_ports} {
    continue
  }
  set net [get_nets -of_objects $port]
  set logic 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_buffer]} {
      set logic 1
    }
  }
  if {$logic} {
    insert_buffer -buffer_cell $port_buffer -net $net -buffer_name port_buffer -net_name port_net
  }
}
global_connect
detailed_placement -max_displacement $detail_max_displacement

# SRAM CLOCK PINS OFF THE TREE
# The tree builder puts the SRAMs on a macro tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off the port net here
# and hung on the register tree once it is built.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
      lappend macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}

# GATED SRAM CLOCKS OFF THE TREE
# A gated SRAM clock pin sits alone behind its own gate, and the tree builder
# leaves a net of one sink unbuffered. Each such gate is taken off the port
# net here and fed from the register tree once it is built.
set macro_gates [dict create]
if {$macro_clock_gates} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set gate NULL
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          set gate [$driver getInst]
        }
      }
      if {$gate eq "NULL" || [[$gate getMaster] findMTerm GCLK] eq "NULL"} {
        continue
      }
      dict lappend macro_gates [$gate getName] $iterm
    }
  }
  if {[dict size $macro_gates] == 0} {
    error "no gated SRAM clock pin found"
  }
  dict for {name pins} $macro_gates {
    set gate_clock [[$block findInst $name] findITerm CLK]
    if {[$gate_clock getNet] eq "NULL" || [llength [[$gate_clock getNet] getBTerms]] == 0} {
      error "clock gate $name of an SRAM is not on the clock port's net"
    }
    $gate_clock disconnect
  }
}

# TREE
clock_tree_synthesis -root_buf $cts_buffer -buf_list $cts_buffer {*}$cts_options

# SCAN CHAINS BY CLOCK LEAF
if {$scan_reorder} {
  source flow/common/scan_reorder.tcl
}

# SRAM CLOCKS ON THE REGISTER TREE
# Each SRAM gets a tree buffer of its own beside its clock pin, driven from
# the net that feeds the nearest leaf buffer, so it is clocked with the
# registers around it. Leaves behind a clock gate are passed over.
set leaves {}
foreach net [$block getNets] {
  set driver NULL
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SI] ne "NULL"} {
      incr registers
    }
  }
  if {$registers == 0 || $driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $cts_buffer} {
    continue
  }
  set feed [[[$driver getInst] findITerm A] getNet]
  set upper $feed
  set ungated 0
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$upper getBTerms]] > 0} {
      set ungated 1
      break
    }
    set upper_driver NULL
    foreach iterm [$upper getITerms] {
      if {[$iterm isOutputSignal]} {
        set upper_driver $iterm
      }
    }
    if {$upper_driver eq "NULL" || [[[$upper_driver getInst] getMaster] getName] ne $cts_buffer} {
      break
    }
    set upper [[[$upper_driver getInst] findITerm A] getNet]
  }
  if {$ungated} {
    lassign [[$driver getInst] getLocation] x y
    lappend leaves [list $x $y $feed]
  }
}
if {[llength $leaves] == 0} {
  error "no ungated leaf of the clock tree found"
}

proc nearest_leaf {leaves pin_x pin_y} {
  set best {}
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf x y feed
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  return [list [lindex $best 2] $best_distance]
}

set pins_by_macro [dict create]
foreach iterm $macro_clock_pins {
  dict lappend pins_by_macro [[$iterm getInst] getName] $iterm
}
set buffer_master [[ord::get_db] findMaster $cts_buffer]
set halo_x [expr {round([lindex $macro_halo 0] * $dbu)}]
set index 0
dict for {name pins} $pins_by_macro {
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  lassign [nearest_leaf $leaves $pin_x $pin_y] feed best_distance
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$index"]
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  set box [[[lindex $pins 0] getInst] getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set buffer_x [expr {[$box xMin] - $halo_x - [$buffer_master getWidth]}]
  } else {
    set buffer_x [expr {[$box xMax] + $halo_x}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s fed from %s, %.1f um away" $name [$feed getName] [expr {double($best_distance) / $dbu}]]
  incr index
}

# GATED SRAM CLOCKS ON THE REGISTER TREE
# Each gate takes the place of a leaf buffer: it is fed from the net above
# the nearest ungated leaf and drives its pins through a tree buffer beside
# the macro. The gate stands next to that buffer, away from the macro.
set gate_master [[ord::get_db] findMaster $macro_gate_cell]
set index 0
dict for {name pins} $macro_gates {
  set gate [$block findInst $name]
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  lassign [nearest_leaf $leaves $pin_x $pin_y] feed best_distance
  $gate swapMaster $gate_master
  [$gate findITerm CLK] connect $feed
  set gated_net [[$gate findITerm GCLK] getNet]
  $gated_net setSigType CLOCK
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_gate_$index"]
  set net [odb::dbNet_create $block "clknet_macro_gate_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  set box [[[lindex $pins 0] getInst] getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set buffer_x [expr {[$box xMin] - $halo_x - [$buffer_master getWidth]}]
    set gate_x [expr {$buffer_x - [$gate_master getWidth]}]
  } else {
    set buffer_x [expr {[$box xMax] + $halo_x}]
    set gate_x [expr {$buffer_x + [$buffer_master getWidth]}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  $gate setLocation $gate_x $pin_y
  $gate setPlacementStatus PLACED
  puts [format "clock: %s behind %s fed from %s, %.1f um away" [[[lindex $pins 0] getInst] getName] $name \
    [$feed getName] [expr {double($best_distance) / $dbu}]]
  incr index
}
global_connect

# TEST PORTS AFTER THE TREE
# A net that case analysis holds constant is estimated without its wire and
# so is never repaired, and the tree builder has moved the clock gates on
# test_mode. The named ports are freed for this one repair of slew and load.
# The constraints are read again below.
if {[llength $cts_repair_ports] > 0} {
  unset_case_analysis [get_ports $cts_repair_ports]
  estimate_parasitics -placement
  repair_design
}

# CONSTRAINTS AGAINST THE BUILT TREE
set ::clock_tree_built 1
read_constraints $driver_sdc $mode_sdc
set_propagated_clock [all_clocks]
time_scan_inputs
estimate_parasitics -placement
report_corner_timing $build_dir/cts.pre_repair.rpt

# REPAIR AT BOTH CORNERS
# The kit's delay cells are barred for synthesis with the other weak cells,
# and are freed here for hold repair alone.
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set_dont_use $dont_use
detailed_placement -max_displacement $detail_max_displacement
check_placement -verbose -report_file_name $build_dir/cts.placement.rpt

set stage_out cts
source flow/common/save.tcl

# REPORTS
estimate_parasitics -placement
report_corner_timing $build_dir/cts.timing.rpt
report_cts -out_file $build_dir/cts.tree.rpt
tee -file $build_dir/cts.timing.rpt -append -quiet {report_clock_skew -setup}
tee -file $build_dir/cts.timing.rpt -append -quiet {report_clock_skew -hold}
