source flow/partition/settings.tcl
set stage_in pdn
source flow/common/open.tcl

source flow/common/scan_swap.tcl
if {$clock_gate_test_port ne ""} {
  source flow/common/clock_gate_test.tcl
}

set stage_out scan
source flow/common/save.tcl
