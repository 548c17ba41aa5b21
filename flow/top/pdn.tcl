source flow/top/settings.tcl
set stage_in pins
source flow/common/open.tcl

# TAPS AND ROW CUTS AT THE PARTITIONS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
lassign $m9_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $rail_stack_cut_pitch \
  -min_width_layers $rail_stack_narrow_layers

# PARTITION GRID
# Each M6 supply stripe of a partition is a pin of its own, joined inside
# only through the partition's lower grid. M7 straps cross every stripe, so
# each gets vias every 10.8 um, and the M8 straps carry the current to M9.
# The M8 straps are kept to the partitions, because over the spine pdngen
# takes the space between them for unfed rail channels.
define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE -halo $grid_halo
lassign $m7_strap width spacing pitch offset
add_pdn_stripe -grid partitions -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $m8_strap width spacing pitch offset
add_pdn_stripe -grid partitions -layer M8 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch $m7_m8_cut_pitch
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

pdngen

set stage_out pdn
source flow/common/save.tcl
