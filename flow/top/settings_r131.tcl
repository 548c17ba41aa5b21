# Release 1.3.1: the top at 0.8 ns on release 1.3.1's partitions. It keeps
# release 1.1's layout settings and release 1.3's constraints.
source [file dirname [info script]]/settings_r11.tcl

# CONSTRAINTS
set mode_sdc constraints/r13/staircase_decoder.func.sdc
