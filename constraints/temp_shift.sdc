# TEMPERATURE READING IN SHIFT MODE
# While the chains shift, scan_en selects SI on every scan flop, so the
# reading register's D pins capture nothing. The crossing from the hold
# register keeps no hold check in this mode.
set_false_path -hold -from [get_cells {u_temp_if/hold*}] -to [get_pins {u_temp_if/reading*/D}]
