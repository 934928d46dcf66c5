# SCAN ENABLE IN THE FLOW
# The functional SDC holds scan_en low by case analysis, which leaves the
# enable net, with a pin on every scan flop, unbuffered and the shift paths
# from Q to SI untimed. The flow times with scan_en free, so that repair
# buffers the enable and fixes hold on the shift paths; sign-off's modes hold
# it again. scan_mode stays low: it only opens the clock gates and bypasses
# the reset synchronizers, which changes no data path of the chains.
#
# scan_en gets the shift mode's budget against the functional clock: the
# shift SDC gives the tester 40% of a 40 ns period, which leaves 24 ns to the
# flops. The same 24 ns within a 12.5 ns period is an input delay of
# 16 - (40 - 12.5) = -11.5 ns. The early bound is the shift SDC's 0 ns.
proc free_scan_controls {} {
  set shift_period 40.0
  set shift_budget [expr {0.4 * $shift_period}]
  set period [get_property [get_clocks clk] period]
  set outside [at_mean_arrival clk]
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}$outside -max [expr {$shift_budget - ($shift_period - $period)}] [get_ports scan_en]
  set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
}
