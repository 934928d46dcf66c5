# SHIFT CLOCKS
# The tester drives both clocks at the shift rate and in phase, so a chain
# that passes from clk_temp flops into clk flops is timed as a synchronous
# path through its lockup latch.
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.375 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name clk_temp -period 40.0 [get_ports clk_temp]
set_clock_uncertainty -setup 0.375 [get_clocks clk_temp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_temp]

# TEST CONTROLS
# Every scan flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]
# Test mode holds the clock gates open and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]
