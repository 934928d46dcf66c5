# PIN PLACEMENT
# Stream pins are centred on the central band, the input on the west edge
# and the output on the east edge, in bus order. Clock, reset, temperature
# and scan pins are on the south edge, clk at its middle and the
# temperature interface toward the east.
set pin_spacing 4
set horizontal_pitch 0.68
set vertical_pitch 0.46
set die [$block getDieArea]
set die_width [to_um [$die xMax]]

proc port_names {pattern} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    error "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

proc centred_window {count pitch centre} {
  global pin_spacing
  set half [expr {($count * $pin_spacing * $pitch) / 2 + 5}]
  return "[expr {$centre - $half}]-[expr {$centre + $half}]"
}

set band_centre [expr {([snap_y $south_y] + $grid_height + [snap_y $north_y]) / 2}]
set stream_in [concat [port_names s_axis_tdata*] [port_names s_axis_tuser*] \
  s_axis_tlast s_axis_tvalid s_axis_tready]
set stream_out [concat [port_names m_axis_tdata*] m_axis_tuser m_axis_tlast \
  m_axis_tvalid m_axis_tready]
set_io_pin_constraint -group -order -pin_names $stream_in \
  -region left:[centred_window [llength $stream_in] $horizontal_pitch $band_centre]
set_io_pin_constraint -group -order -pin_names $stream_out \
  -region right:[centred_window [llength $stream_out] $horizontal_pitch $band_centre]

set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names clk -region bottom:[centred_window 1 $vertical_pitch $middle]
set_io_pin_constraint -pin_names rst_n -region bottom:[centred_window 4 $vertical_pitch [expr {$middle - 20}]]

set temp_pins [concat clk_temp rst_temp_n temp_req [port_names temp_data*] temp_ack]
set_io_pin_constraint -group -order -pin_names $temp_pins \
  -region bottom:[expr {0.80 * $die_width}]-[expr {0.95 * $die_width}]

set scan_pins [concat scan_en scan_mode [port_names scan_in*] [port_names scan_out*]]
set_io_pin_constraint -group -order -pin_names $scan_pins \
  -region bottom:[expr {0.25 * $die_width}]-[expr {0.45 * $die_width}]

place_pins -hor_layers met3 -ver_layers met2 -min_distance $pin_spacing -min_distance_in_tracks
