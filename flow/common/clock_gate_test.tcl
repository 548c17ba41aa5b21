set block [ord::get_db_block]
set test_port [$block findBTerm $clock_gate_test_port]
if {$test_port eq "NULL" || [$test_port getNet] eq "NULL"} {
  error "no net on port $clock_gate_test_port"
}
set test_net [$test_port getNet]

# GATES OFF THE TEST NET
# Synthesis ties the test enable of the clock gates that it infers. Each is
# moved onto the test port's net, so that scan shift clocks every register.
set joined 0
set gates 0
set tie_nets {}
foreach inst [$block getInsts] {
  if {![regexp $clock_gate_masters [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  if {$test_pin eq "NULL"} {
    error "[$inst getName]: clock gate without SE"
  }
  incr gates
  set net [$test_pin getNet]
  if {$net eq $test_net} {
    continue
  }
  if {$net ne "NULL"} {
    $test_pin disconnect
    if {[lsearch -exact $tie_nets $net] < 0} {
      lappend tie_nets $net
    }
  }
  $test_pin connect $test_net
  incr joined
}

# TIE CELLS LEFT WITHOUT LOADS
set removed 0
foreach net $tie_nets {
  set ties {}
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr others
    }
  }
  if {$others == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
      incr removed
    }
    odb::dbNet_destroy $net
  }
}

puts "scan: $joined of $gates clock gates joined to $clock_gate_test_port, $removed tie cells removed"
