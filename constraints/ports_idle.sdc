# FUNCTIONAL PORTS IN SHIFT MODE
set idle_bound [get_property [get_clocks clk] period]
set idle_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid m_axis_tready temp_req temp_data[*]}]
set idle_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tuser m_axis_tlast m_axis_tvalid temp_ack}]

# The stream and temperature ports carry no data while the chains shift and
# have no budget in this mode, so their paths keep only a bound of one shift
# period.
set_max_delay $idle_bound -ignore_clock_latency -from $idle_inputs
# As above, for the outputs.
set_max_delay $idle_bound -ignore_clock_latency -to $idle_outputs
