source flow/common.tcl
source flow/scan_free.tcl
source flow/scan_enable.tcl

# Both corners are loaded for repair, each with the SRAMs' typical view,
# which the SDC derates.
set fast_lib $kit_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
define_corners slow fast
foreach corner {slow fast} lib [list $slow_lib $fast_lib] {
  read_liberty -corner $corner $lib
  foreach master $sram_masters {
    read_liberty -corner $corner $sram_dir/$master.lib
  }
}

read_db build/place/depth_cal.odb
read_constraints
free_scan_controls
set_layers
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
set start [clock seconds]

# CLOCK TREE
# The trunks run on met4 and met5, so wires are estimated on met4.
set_wire_rc -clock -layer met4
set_padding
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -apply_ndr none

# ROOTS AT THE PORT
# The clk pin sits on the die's lower edge, 1.1 mm from the tree's centre,
# and the port's buf_2 took 1 ns to charge that wire. The buffers on the port
# net are moved beside the pin so that they drive the long wire instead.
set port_box [[$block findBTerm clk] getBBox]
set core [$block getCoreArea]
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  [$iterm getInst] setLocation [$port_box xMin] [$core yMin]
}
detailed_placement
set cells_tree [llength [$block getInsts]]
puts "clock buffers added: [expr {$cells_tree - $cells_before}]"

# PORT BUDGETS
# The input and output delays count from the registers' mean clock arrival,
# so the SDC is read again once the tree exists.
set ::clock_tree_built 1
read_constraints
free_scan_controls
set_wire_rc -clock -layer met4
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# DESIGN REPAIR
# The scan enable reaches every scan flop and gets its own tree first.
build_scan_enable_tree
repair_design

# TIMING REPAIR
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.1
puts "repair cells added: [expr {[llength [$block getInsts]] - $cells_tree}]"

# DETAILED PLACEMENT
set_padding
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
puts "clock tree stage runtime: [expr {[clock seconds] - $start}] s"

# CHECKS
write_db build/cts/unchecked.odb
check_constraints
check_supplies
file rename -force build/cts/unchecked.odb build/cts/depth_cal.odb

# REPORTS
estimate_parasitics -placement
set report_file build/cts/timing.rpt
report_clock_skew -setup -scenes slow > $report_file
report_clock_skew -hold -scenes fast >> $report_file
report_clock_latency -clocks clk >> $report_file
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 3 >> $report_file
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 3 >> $report_file
  puts "worst slack at $corner:"
  report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner
  report_clock_skew -hold -scenes $corner
  report_clock_latency -clocks clk -scenes $corner
}
report_design_area
