source flow/settings/asap7.tcl

# DESIGN
set design staircase_decoder
set netlist_dir build/staircase_decoder/synth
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
# Signals stay on M1 to M7, so the grid above the rails is M8 and M9 alone.
set supply_pin_layer M9
set rail_pitch 0.54
set m8_strap {1.6 1.6 21.6 5.0}
set m9_strap {1.6 1.6 21.6 5.0}
set m8_m9_cut_pitch 0.114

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
