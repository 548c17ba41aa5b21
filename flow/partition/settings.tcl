source flow/settings/asap7.tcl

# DESIGN
set design decoder_partition
set netlist_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]/decoder_partition/synth
set mode_sdc constraints/decoder_partition.func.sdc
set driver_sdc constraints/drivers.sdc
set clock_ports {clk}
set hard_blocks {}

# FLOORPLAN
set core_utilization 0.54
set core_margin 2.16
set core_step 0.54

# MACROS
set row_store_master fakeram_256x64
set syndrome_master fakeregfile_128x64
set macro_halo {2.16 2.16}
set macro_stack_gap 0.096
set pin_band_share 0.22

# PINS
set pin_layers {bottom M5}
set pin_span {bottom 1.0}
set pin_min_pitch_tracks 3
set pin_groups {
  bottom {
    part_id rst ing_valid ing_cycle ing_block ing_owner ing_index ing_beat ing_data
    seq_pass_start seq_pass_id seq_pair_slot seq_pair_valid seq_flush
    clk
    msg_rx_valid msg_rx_data msg_rx_credit msg_tx_valid msg_tx_data msg_tx_credit
    egr_valid egr_data
    stat_read stat_corrected stat_failed stat_symbols stat_stall stat_late stat_skip stat_drop stat_wbq_level
    scan_en test_mode scan_in scan_out
  }
}

# POWER
set supply_pin_layer M6
set rail_pitch 0.54
set m5_strap {0.12 0.072 5.4 0.3}
set m6_strap {0.288 0.096 5.4 0.513}

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6

# PLACEMENT
set place_density 0.62
set port_register_skip {clk scan_en test_mode scan_in scan_out}
set detail_max_displacement 40

# SPARE CELLS
# Clusters for later metal-only changes, as a share of the placed standard cells
# (0: none). The kit has no two-input multiplexer, so an AO22 stands in for it.
set spare_share 0
set spare_masters {
  NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L
  AO22x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_prefix spare
set spare_keepout 3.0

# SCAN
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains {clk 4}
set scan_column_width 6.0
set scan_no_chain_end {*.first_stage* {*_sync.stages\[0\]*}}
# Clock gates whose test enable is joined to this port in the scan stage;
# empty leaves them as synthesis wrote them.
set clock_gate_test_port {}
set clock_gate_masters {^ICGx}

# CORNERS
set corner_tags {slow SS typical TT fast FF}
set repair_corners {slow fast}

# PORT BUFFERS
set port_buffer BUFx4_ASAP7_75t_L

# CLOCK TREE
# The skew and sink slew bounds reach the tree builder by the tool options.
set cts_buffer BUFx12_ASAP7_75t_L
set cts_max_skew 30
set cts_max_sink_slew 80
# Scan chains reordered by clock leaf once the tree stands (0: off).
set scan_reorder 0
set setup_margin 15
set hold_margin 8
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# SRAM clock pins behind clock gates of their own, fed from the register tree
set macro_clock_gates 0
set macro_gate_cell ICGx4DC_ASAP7_75t_L
# Test ports freed from case analysis for one repair after the tree
set cts_repair_ports {}

# GLOBAL ROUTE
set pin_edge_layer M5
set pin_edge_margin 0.1
set layer_adjustments {M2-M6 0.1}
set route_setup_margin 10
set route_hold_margin 3
set groute_setup_floor -20

# DETAILED ROUTE
# M1 stays with the cells: a routed M1 jog at a pin widens M1 over the
# cell's V0 and breaks the rule that the two are equally wide.
set route_bottom_layer M2
set route_top_layer M6
set eco_hold_margin 10

# FINISH
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set report_corners {slow typical fast}
set extraction_rules $platform_dir/rcx_patterns.rules
set extraction_models {slow 0 typical 0 fast 0}

# RELEASE VARIANT
# A later release's layout overrides some of the settings above in a file
# of its own (FLOW_VARIANT r11: release 1.1).
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
  source [file dirname [info script]]/settings_$::env(FLOW_VARIANT).tcl
}
