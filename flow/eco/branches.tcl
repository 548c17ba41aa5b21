source flow/partition/settings.tcl
set_thread_count 8
set eco_dir $::env(BUILD_DIR)/$design/eco

# SCRATCH DATABASE
# Read from the DEF: the router stops on the database that the other tool
# wrote.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $eco_dir/pins.def
source $eco_dir/scratch.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# HELD WIRING
# Every net becomes special, which the router leaves alone. Inside the
# window its shapes stay as special wiring, and elsewhere they go, since no
# branch reaches there.
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}
set held_shapes 0
foreach item $eco_held {
  lassign $item name shapes
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in the scratch"
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    lassign $shape layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
    incr held_shapes
  }
}
puts "eco: $held_shapes shapes held in the window $eco_window"

# BRANCH NETS
# Each runs from the M2 of the moved pins' access vias to the nearest shape
# of the net that they join.
proc eco_end_pin {net name layer box} {
  if {$layer eq "iterm"} {
    set iterm [[[ord::get_db_block] findInst [lindex $box 0]] findITerm [lindex $box 1]]
    $iterm disconnect
    $iterm connect $net
    return
  }
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] {*}$box
  $bpin setPlacementStatus FIRM
}

foreach branch $eco_branches {
  lassign $branch name net_name ends target_layer target_box
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  set number 0
  foreach end $ends {
    eco_end_pin $net ${name}_end_$number [lindex $end 0] [lrange $end 1 end]
    incr number
  }
  eco_end_pin $net ${name}_target $target_layer $target_box
}

# NEW NETS
# A net that a spare drives keeps only its driver's pin. The pins that it
# gains are reached at their access vias, drawn as pins on M2.
foreach route $eco_routes {
  lassign $route net_name driver_cell driver_pin ends
  set net [$block findNet $net_name]
  $net clearSpecial
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  [[$block findInst $driver_cell] findITerm $driver_pin] connect $net
  set number 0
  foreach end $ends {
    eco_end_pin $net ${net_name}_end_$number [lindex $end 0] [lrange $end 1 end]
    incr number
  }
}

# ROUTE
set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -output_drc $eco_dir/branches.drc.rpt -bottom_routing_layer M2 -top_routing_layer M4 -verbose 1
write_def $eco_dir/branches.def
