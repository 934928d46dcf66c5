# ASYNCHRONOUS RESETS
set reset_bound [get_property [get_clocks clk] period]

# rst_n and rst_temp_n are asynchronous to both clocks. Assertion reaches the
# flops directly and release passes the reset synchronizers, so the ports keep
# a bound of one core period and no hold check.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_n rst_temp_n}]
# As above: the reset inputs have no clock to hold against.
set_false_path -hold -from [get_ports {rst_n rst_temp_n}]
