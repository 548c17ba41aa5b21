source flow/top/settings.tcl
set stage_in pdn
source flow/common/open.tcl

source flow/common/scan_swap.tcl

set stage_out scan
source flow/common/save.tcl
