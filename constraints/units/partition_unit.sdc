# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# UNIT PORTS (clk)
# Every port is timed, about a register and a short wire from its neighbour,
# because synthesis keeps the enable multiplexer of an untimed enable and
# would then put in none of the clock gates that the partition has.
set_input_delay -clock clk 200 [all_inputs -no_clocks]
set_output_delay -clock clk 200 [all_outputs]
