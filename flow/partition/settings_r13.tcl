# Release 1.3: release 1.2's partition at 0.8 ns (1.25 GHz), laid out anew.
# It keeps release 1.1's layout settings and changes those below.
source [file dirname [info script]]/settings_r11.tcl

# CONSTRAINTS
set mode_sdc constraints/r13/decoder_partition.func.sdc

# FLOORPLAN
# Release 1.1's outline (126.36 um die) holds release 1.3's synthesis at
# 54.5% of its core, inside the floorplan check's band, so it is kept with
# its pin places and order.
set kept_core_side 122.04
