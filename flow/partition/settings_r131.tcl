# Release 1.3.1: release 1.3's partition with the own syndrome update and the
# frame arbiter mended, at 0.8 ns. It keeps release 1.1's layout settings and
# release 1.3's constraints. Its outline is derived again at 54%, since the
# mended correction unit no longer fits release 1.1's outline within the
# floorplan check's band.
source [file dirname [info script]]/settings_r11.tcl

# CONSTRAINTS
set mode_sdc constraints/r13/decoder_partition.func.sdc
