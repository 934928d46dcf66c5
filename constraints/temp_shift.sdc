# TEMPERATURE INTERFACE IN SHIFT MODE
# While the chains shift, scan_en selects SI on every scan flop, so the D
# pins that take the crossings between clk_temp and clk (the reading
# register and the request synchronizer's first stage) capture nothing. They
# keep no hold check in this mode; the lockup latch's path into clk stays
# timed.
set_false_path -hold -from [get_cells {u_temp_if/hold*}] -to [get_pins {u_temp_if/reading*/D}]
# As above, for the request into its synchronizer.
set_false_path -hold -from [get_cells {u_temp_if/request*}] -to [get_pins {u_temp_if/u_sync_request/meta*/D}]
