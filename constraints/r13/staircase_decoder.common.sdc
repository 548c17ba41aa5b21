# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# LOADS
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# STREAM INTERFACE (clk)
set outside [at_mean_arrival clk]
set stream_inputs [get_ports {in_valid in_start in_data}]
set stream_outputs [get_ports {out_valid out_start out_data}]
set_input_delay {*}$outside -max 450 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 400 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# REGISTER PORT (mgmt_clk)
set outside [at_mean_arrival mgmt_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr reg_wdata}]
set register_outputs [get_ports {reg_ack reg_rdata}]
set_input_delay {*}$outside -max 2500 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 2500 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# RESETS
# Both resets are asynchronous at the ports and enter only the first stage of
# their synchronizers. One core clock period bounds the wire, and the hold
# check is cut because the ports have no clock.
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_n mgmt_rst_n}]
set_false_path -hold -from [get_ports {rst_n mgmt_rst_n}]

# CROSSINGS (clk and mgmt_clk)
# Request and acknowledge cross through two-flop synchronizers, and address,
# write data and read data cross as held data behind them. One core clock
# period keeps every held bit ahead of the synchronized handshake, and the
# clocks have no phase relation for a hold check.
set_max_delay 800 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]
