source flow/top/settings.tcl
set stage_in macros
source flow/common/open.tcl

source flow/common/pins.tcl

set stage_out pins
source flow/common/save.tcl
