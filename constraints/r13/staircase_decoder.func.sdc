# CLOCKS
# Release 1.3: clk at 1.25 GHz.
create_clock -name clk -period 800 [get_ports clk]
create_clock -name mgmt_clk -period 5000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk mgmt_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk mgmt_clk}]

# TEST PORTS
# Functional mode holds scan shift off and lets the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
# The scan inputs are held low in functional use and are timed in shift mode.
set_case_analysis 0 [get_ports scan_in*]

source [file join [file dirname [info script]] staircase_decoder.common.sdc]

# SCAN CHAINS 0 TO 5 (clk)
# The last flop of each chain drives its scan output in every mode.
set outside [at_mean_arrival clk]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$outside -max 400 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out

# SCAN CHAIN 6 (mgmt_clk)
set outside [at_mean_arrival mgmt_clk]
set_output_delay {*}$outside -max 2500 [get_ports {scan_out[6]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[6]}]
