# TEMPERATURE HANDSHAKE, SOUTH EDGE
set outside [at_mean_arrival clk_temp]
set temp_budget [expr {0.4 * [get_property [get_clocks clk_temp] period]}]
set temp_in [get_ports {temp_req temp_data[*]}]

set_input_delay {*}$outside -max $temp_budget $temp_in
set_input_delay {*}$outside -min 0.0 $temp_in
set_output_delay {*}$outside -max $temp_budget [get_ports temp_ack]
set_output_delay {*}$outside -min 0.0 [get_ports temp_ack]
