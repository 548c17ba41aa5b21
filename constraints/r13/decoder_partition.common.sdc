# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM models have one typical view, so their delays take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# LOADS
set_load 4 [all_outputs]

# SPINE INTERFACE (clk)
# Release 1.3 keeps release 1.0's split of each spine path between a top
# register one column stage away and a register inside the partition, at the
# 0.8 ns period: 480 ps outside (spine wire and its repeaters) and 320 ps
# inside (pin to the first or from the last register).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set spine_inputs [get_ports {rst part_id ing_* seq_* msg_tx_credit msg_rx_valid msg_rx_data}]
set spine_outputs [get_ports {egr_* msg_tx_valid msg_tx_data msg_rx_credit stat_*}]
set_input_delay {*}$outside -max 480 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 480 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs
