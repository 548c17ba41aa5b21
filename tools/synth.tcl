set options [dict create -macro_libs {} -blackbox {} -params {} -threads 8 -clock_gating 0]
foreach {key value} $argv {
  if {$key ni {-top -out -rtl -sdc -libs -macro_libs -blackbox -params -threads -clock_gating}} {
    error "synth.tcl: unknown option $key"
  }
  dict set options $key $value
}
foreach key {-top -out -rtl -sdc -libs} {
  if {![dict exists $options $key]} { error "synth.tcl: $key is required" }
}
set top [dict get $options -top]
set out [dict get $options -out]
file mkdir $out

set_thread_count [dict get $options -threads]

# LIBRARIES
# The first file sets the time unit (ps), so the macros' Liberty (ns) comes last.
foreach lib [concat [dict get $options -libs] [dict get $options -macro_libs]] {
  read_liberty $lib
}

# Only flops that layout can swap for SDFH or SDFL are mapped. DFFHQx4 and
# DFFLQx4 have no scan twin, and DFFASRHQNx1 would need a reset mux. Scan
# flops and clock gates come from layout and the RTL, and the x1p and xp
# sizes stay barred for pin access, as on the platform.
set_dont_use {
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* ICG* DHL* DLL*
  *x1p*_ASAP7* *xp*_ASAP7*
}
# RVT serves only cells that the RTL instantiates by name.
set_dont_use -quiet {*_ASAP7_75t_R}

# CLOCK GATES
# With -clock_gating 1, registers that share an enable get an integrated
# clock gate in place of their enable multiplexers. The x5 RVT gate is the
# one of least area per register, and the simulation models name it.
set clock_gating [dict get $options -clock_gating]
set clock_gate_cell ICGx5_ASAP7_75t_R
if {$clock_gating} {
  unset_dont_use $clock_gate_cell
}

# DESIGN
set read_options [list -top $top -ignore_assertions]
foreach module [dict get $options -blackbox] {
  lappend read_options -blackbox $module
}
foreach assignment [dict get $options -params] {
  lappend read_options -parameter $assignment
}
read_rtl {*}$read_options {*}[dict get $options -rtl]

# Registers pair one to one with the RTL for equivalence and the sign-off
# comparison, so none is merged, dropped as constant or stored inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

if {$clock_gating} {
  set_clock_gating -cells $clock_gate_cell
}

# CONSTRAINTS
foreach sdc [dict get $options -sdc] {
  read_sdc -read_dir /opt/signoff $sdc
}

# BUILD
file delete -force $out/stages
synthesize -stages $out/stages

# RESULTS
write_netlist $out/$top.v
if {$clock_gating} {
  file delete -force $out/hints
  write_hints $out/hints
}
write_register_record $out/$top.registers.tsv
report_results > $out/$top.results.rpt
report_checks -path_count 20 -digits 1 > $out/$top.timing.rpt
report_estimate -path_count 4 > $out/$top.estimate.rpt
report_cell_usage > $out/$top.cells.rpt
report_self_check > $out/$top.self_check.rpt
