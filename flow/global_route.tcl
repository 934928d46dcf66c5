source flow/common.tcl
source flow/scan_free.tcl

set fast_lib $kit_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
define_corners slow fast
foreach corner {slow fast} lib [list $slow_lib $fast_lib] {
  read_liberty -corner $corner $lib
  foreach master $sram_masters {
    read_liberty -corner $corner $sram_dir/$master.lib
  }
}

read_db build/cts/depth_cal.odb
set ::clock_tree_built 1
read_constraints
free_scan_controls
set_wire_rc -clock -layer met4
set_propagated_clock [all_clocks]
set_layers
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]

set start [clock seconds]

# GLOBAL ROUTE
# Capacity is reserved mostly on the lower layers, where pin access and the
# rails crowd the tracks.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
foreach layer {met3 met4 met5} {
  set_global_routing_layer_adjustment $layer 0.1
}
global_route -congestion_iterations 30 -congestion_report_file build/grt/congestion.rpt -verbose
puts "global route runtime: [expr {[clock seconds] - $start}] s"

# HOLD AT GLOBAL ROUTE
# The margin left after the tree is used up by routed wire at the fast
# corner, so hold is repaired again on global-route parasitics.
estimate_parasitics -global_routing
puts "before repair:"
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_timing -hold -hold_margin 0.05
set_padding
detailed_placement
global_route -end_incremental -congestion_report_file build/grt/congestion_repair.rpt

# ANTENNAS
# Diodes go in on the global routes, with a margin, so that detailed routing
# starts with few violations; the route stage checks the real wires again.
repair_antennas -iterations 5 -ratio_margin 30
global_connect
write_db build/grt/depth_cal.odb

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
set report_file build/grt/timing.rpt
file delete $report_file
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 3 >> $report_file
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 3 >> $report_file
  puts "worst slack at $corner:"
  report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
