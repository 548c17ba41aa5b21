# Release 1.3: the top at 0.8 ns (1.25 GHz) on release 1.3's partitions,
# laid out anew. It keeps release 1.1's layout settings and changes those
# below.
source [file dirname [info script]]/settings_r11.tcl

# CONSTRAINTS
set mode_sdc constraints/r13/staircase_decoder.func.sdc
