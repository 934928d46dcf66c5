# CORE CLOCK
create_clock -name clk -period 12.5 [get_ports clk]
set_clock_uncertainty -setup 0.375 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# TEMPERATURE INTERFACE CLOCK
create_clock -name clk_temp -period 100.0 [get_ports clk_temp]
set_clock_uncertainty -setup 0.375 [get_clocks clk_temp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_temp]

# TEST CONTROLS
# Functional mode, capture included, runs with the shift enable low.
set_case_analysis 0 [get_ports scan_en]
# Test mode is a static pin that is low in functional operation.
set_case_analysis 0 [get_ports scan_mode]

# CROSSINGS
# clk_temp and clk are asynchronous. The request and acknowledge pass
# two-flop synchronizers and the reading is qualified by the synchronized
# request, so each crossing keeps only a bound of one core period on its data
# path, with no clock latency.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_temp] -to [get_clocks clk]
# The acknowledge level back into clk_temp, bounded alike.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_temp]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_temp] -to [get_clocks clk]
# As above, for the acknowledge.
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_temp]
