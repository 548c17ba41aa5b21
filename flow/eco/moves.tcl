# PIN MOVES
# Each pin of the patch leaves its old net for the new one.
proc eco_iterm {block cell pin} {
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    error "eco: no instance $cell"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on $cell"
  }
  return $iterm
}

# SPARE OUTPUTS
# A used spare loses its dont_touch, which the database keeps against any
# reconnection, and its output drives a new net.
proc eco_connect_spares {block spares} {
  foreach spare $spares {
    lassign $spare cell pin net_name
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
      error "eco: no spare $cell"
    }
    $inst setDoNotTouch 0
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
      $net setSigType SIGNAL
    }
    set iterm [eco_iterm $block $cell $pin]
    if {[$iterm getNet] ne "NULL"} {
      error "eco: $cell/$pin already drives [[$iterm getNet] getName]"
    }
    $iterm connect $net
    puts "eco: spare $cell/$pin drives $net_name"
  }
}

proc eco_move_pins {block moves} {
  foreach move $moves {
    lassign $move cell pin from to
    set iterm [eco_iterm $block $cell $pin]
    [$iterm getInst] setDoNotTouch 0
    set old_net [$iterm getNet]
    if {$old_net eq "NULL" || [$old_net getName] ne $from} {
      error "eco: $cell/$pin is not on $from"
    }
    set new_net [$block findNet $to]
    if {$new_net eq "NULL"} {
      error "eco: no net $to"
    }
    $iterm disconnect
    $iterm connect $new_net
    puts "eco: $cell/$pin moved from $from to $to"
  }
}
