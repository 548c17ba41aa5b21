# CLOCKS
# Release 1.3: clk at 1.25 GHz.
create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# TEST PORTS
# Functional mode holds scan shift off and lets the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
# The scan inputs are held low in functional use and are timed in shift mode.
set_case_analysis 0 [get_ports scan_in*]

source [file join [file dirname [info script]] decoder_partition.common.sdc]

# SCAN CHAINS (clk)
# The last flop of each chain drives its scan output in every mode.
set outside [at_mean_arrival clk]
set_output_delay {*}$outside -max 480 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
