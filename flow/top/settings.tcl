source flow/settings/asap7.tcl

# DESIGN
set design staircase_decoder
set netlist_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]/staircase_decoder/synth
set mode_sdc constraints/staircase_decoder.func.sdc
set driver_sdc constraints/drivers.sdc
set clock_ports {clk mgmt_clk}
set hard_blocks {decoder_partition}

# FLOORPLAN
# Two rows of three partitions face the spine; channels and the margin to
# the die edge stay under 12 um.
set partition_master decoder_partition
set partition_columns 3
set spine_height 34.56
set channel_width 10.8
set edge_width 10.8
set channel_limit 12.0
set core_margin 2.16

# MACROS
set macro_halo {2.16 2.16}
set grid_halo 1.08                 ;# inside the row cut, so the spine's edge rails get vias

# PINS
set pin_layers {left M4 right M4}
set pin_span {left 0.2 right 0.2}
set pin_min_pitch_tracks 3
set pin_groups {
  left {
    reg_rdata reg_ack reg_wdata reg_addr reg_write reg_req mgmt_rst_n mgmt_clk
    clk rst_n in_start in_valid in_data
    test_mode scan_en scan_in
  }
  right {
    out_start out_valid out_data scan_out
  }
}

# POWER
# Signals stay on M1 to M7, so the grid above the rails is M8 and M9, with
# M7 straps over the partitions alone. The IR analysis draws each
# partition's current from its M6 stripes at the partition's centre line,
# so a VSS and VDD pair of M7 straps (offset from the partition's edge) and
# of M9 straps (a seventh of the 139.968 um column pitch, so the pattern
# repeats at every column) straddle that line. The cut pitches keep the via
# arrays at the spacing that the rule deck asks for, which is wider than the
# technology LEF's.
set supply_pin_layer M9
set rail_pitch 0.54
set m7_strap {0.544 0.544 10.8 9.986}
set m8_strap {1.6 3.8 10.8 5.0}
set m9_strap {1.6 1.6 19.996 11.588}
set m6_m7_cut_pitch {0.078 0.078}
set m7_m8_cut_pitch {0.114 0.114}
set m8_m9_cut_pitch 0.114
set rail_stack_cut_pitch {0.34 0.114}
# The rails' via stacks keep M5 and M7 at minimum width, since a pad as wide
# as the M9 strap breaks those layers' maximum width across their direction.
set rail_stack_narrow_layers {M5 M7}

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7

# PLACEMENT
set place_density 0.55
set detail_max_displacement 40

# SCAN
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains {clk 6 mgmt_clk 1}
set scan_column_width 6.0
set scan_no_chain_end {*.first_stage* {*_sync.stages\[0\]*}}
# Scan chains reordered by clock leaf once the tree stands (0: off).
set scan_reorder 0

# CORNERS
set corner_tags {slow SS typical TT fast FF}
set repair_corners {slow fast}

# PARTITION VIEWS
# From the clock tree on, the partitions are read from their final views,
# one Liberty file a corner, in this folder of the partition's run.
set hard_block_views final

# PORT BUFFERS
set port_buffer BUFx4_ASAP7_75t_L

# CLOCK TREE
# The skew and sink slew bounds reach the tree builder by the tool options.
set cts_buffer BUFx12_ASAP7_75t_L
set cts_max_skew 30
set cts_max_sink_slew 80
# Non-default rules on the root nets alone. The tree runs long chains to
# match the partitions' inner latency, and double-spaced wires on them
# overflowed the spine's centre.
set cts_ndr root_only
set setup_margin 15
set hold_margin 8
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# GLOBAL ROUTE
# No reserve on any layer. The grid's via stacks under every M9 strap take
# tracks from the spine's strap columns, and with a reserve of 0.2 the
# columns at the die's centre came one track over.
set layer_adjustments {M2-M7 0}
set route_setup_margin 10
# Hold is repaired to the same margin as after extraction, so that the
# buffers go in ahead of detailed routing and not as an ECO on its wires.
set route_hold_margin 10
set groute_setup_floor -20

# DETAILED ROUTE
# M1 stays with the cells: a routed M1 jog at a pin widens M1 over the
# cell's V0 and breaks the rule that the two are equally wide.
set route_bottom_layer M2
set route_top_layer M7
set eco_hold_margin 10

# FINISH
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set report_corners {slow typical fast}
set extraction_rules $platform_dir/rcx_patterns.rules
set extraction_models {slow 0 typical 0 fast 0}
# The platform gives the strap layers no resistance, which the grid
# analysis refuses. These are the extraction rules' values.
set strap_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# RELEASE VARIANT
# A later release's layout overrides some of the settings above in a file
# of its own (FLOW_VARIANT r11: release 1.1).
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
  source [file dirname [info script]]/settings_$::env(FLOW_VARIANT).tcl
}
