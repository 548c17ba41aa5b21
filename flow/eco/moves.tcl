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

proc eco_move_pins {block moves} {
  foreach move $moves {
    lassign $move cell pin from to
    set iterm [eco_iterm $block $cell $pin]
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
