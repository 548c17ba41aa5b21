set keep {}
set across 0
set passed {}
foreach {key value} $argv {
  switch -- $key {
    -keep { set keep $value }
    -across { set across $value }
    default { lappend passed $key $value }
  }
}

# HIERARCHY
# With -across every module is kept and the design is optimised over the
# borders first, so the grouped cells are those of the flat build.
if {$across} {
  set_keep_hierarchy -all -across
} elseif {[llength $keep] > 0} {
  set_keep_hierarchy {*}$keep
} else {
  error "synth_units.tcl: -keep or -across 1 is required"
}

# RELEASE SCRIPT
set argv $passed
source [file join [file dirname [info script]] synth.tcl]
