# SCAN PORTS IN FUNCTIONAL MODE
set idle_bound [get_property [get_clocks clk] period]

# The scan ports carry no data in functional mode and have no budget there,
# so their paths keep only a bound of one core period.
set_max_delay $idle_bound -ignore_clock_latency -from [get_ports {scan_in[*]}]
# As above, for the scan outputs.
set_max_delay $idle_bound -ignore_clock_latency -to [get_ports {scan_out[*]}]
