# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk mgmt_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk mgmt_clk}]

# TEST PORTS
# Shift mode holds scan shift on and the clock gates open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] staircase_decoder.common.sdc]

# SCAN CHAINS 0 TO 5 (clk)
set outside [at_mean_arrival clk]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$outside -max 2000 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max 2000 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out

# SCAN CHAIN 6 (mgmt_clk)
set outside [at_mean_arrival mgmt_clk]
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[6]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[6]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[6]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[6]}]
