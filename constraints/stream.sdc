# INPUT STREAM, WEST EDGE
set outside [at_mean_arrival clk]
set stream_in [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]

set_input_delay {*}$outside -max 5.0 $stream_in
set_input_delay {*}$outside -min 0.0 $stream_in
set_output_delay {*}$outside -max 5.0 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]

# OUTPUT STREAM, EAST EDGE
set stream_out [get_ports {m_axis_tdata[*] m_axis_tuser m_axis_tlast m_axis_tvalid}]

set_output_delay {*}$outside -max 6.25 $stream_out
set_output_delay {*}$outside -min 0.0 $stream_out
set_input_delay {*}$outside -max 6.25 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]
