source flow/common.tcl
source flow/scan_free.tcl
source flow/scan_enable.tcl
source flow/clock_tree_build.tcl
source flow/macro_pin_flops.tcl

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

# REGISTERS BEHIND MACROS
# Before the tree, so that the moved registers join leaves at their new
# places. The halo is the floorplan's.
puts "registers moved out to their macro pins, buffers removed: [move_registers_behind_macros 10.0 2.0]"

set cells_before [llength [$block getInsts]]
set start [clock seconds]

# CLK TREE
# The tree is built here rather than by clock_tree_synthesis, which placed
# the clock gates at uneven depths and padded the small gated branches with
# delay buffers. Inverters carry the upper tree, because a clkinv_16 drives
# 0.3 pF in about half the time of a clkbuf_16. Sixteen taps at equal depth
# feed the clock gates. A stand-in buffer takes the place of a gate for the
# ungated flops and for each SRAM clock pin.
set tree_port_masters    {clkinv_16}
set tree_upper_masters   {clkinv_16 clkinv_16 clkinv_16 clkinv_16 clkinv_16}
set tree_stand_in_master clkbuf_4
set tree_middle_sizes    {0.025 clkinv_4 0.08 clkinv_8 1e3 clkinv_16}
set tree_leaf_sizes      {0.025 clkinv_4 0.08 clkinv_8 1e3 clkinv_16}
set tree_leaf_sinks      24
set tree_middle_leaves   8
set tree_part_leaves     6
set tree_leaf_load       0.12 ;# pF, estimated
set tree_ungated_sinks   30
# Ungated leaves toggle while the stream is stalled, so each of their
# splits costs idle power; but without the split, 160 clock pins (144 of
# them under ungated leaves) read over 135 ps at tt on placement parasitics,
# worst 199 ps, against sign-off's 150 ps. They keep the gated groups' limit.
set tree_ungated_load    0.12 ;# pF, estimated
set tree_wire_capacitance 2.15e-4 ;# pF per um of met3
set_padding
puts "clk sink groups: [build_clock_tree clk]"

# CLK BALANCING
# Arrivals come from the kit's default clock wire (met3). The gates move to
# their taps, the groups that end latest with their gates beside their flops
# move two inverters up, as many as lower the latest arrival most, and
# groups that end early
# get buffers below their gate until every group ends within the window
# below the latest.
set tree_advance_limit 24
set tree_pad_master clkbuf_4
set tree_pad_delay 0.28
# The ungated groups' chains (ungated_pad_masters): a clkbuf_1 into the
# next buffer reads about 0.2 ns at ss in the kit's Liberty.
set tree_ungated_pad_master clkbuf_1
set tree_ungated_pad_delay 0.22
set tree_window    0.3
set_propagated_clock [all_clocks]
set tree_order [group_arrivals]
puts "clk gates moved to their taps: [gates_to_taps]"
puts "clk groups moved up: [advance_groups $tree_order]"
puts "clk balancing (target, pads): [balance_clock_tree]"

# CLK_TEMP TREE
# The trunks run on met4 and met5, so wires are estimated on met4 from here.
set_wire_rc -clock -layer met4
set temp_nets [list [[$block findBTerm clk_temp] getNet]]
foreach iterm [[lindex $temp_nets 0] getITerms] {
  set gclk [[$iterm getInst] findITerm GCLK]
  if {$gclk ne "NULL"} {
    lappend temp_nets [$gclk getNet]
  }
}
set temp_names {}
foreach net $temp_nets {
  lappend temp_names [$net getName]
}
clock_tree_synthesis -clk_nets $temp_names -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -apply_ndr none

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
build_scan_mode_tree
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
