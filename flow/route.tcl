source flow/common.tcl
source flow/trunks.tcl

read_db build/grt/depth_cal.odb
set block [ord::get_db_block]
if {![grt::have_routes]} {
  error "the global-route database has no routes"
}
set start [clock seconds]

# CLOCK TRUNKS
set trunks [trunk_nets]
set faults [route_trunks $trunks 1.6 5.0 [list -output_drc build/route/trunks_drc.rpt -droute_end_iter 30 -verbose 1]]
puts "clock trunks with wire below met4 beyond pin access: $faults of [llength $trunks]"
puts "trunk routing runtime: [expr {[clock seconds] - $start}] s"

# SIGNALS
route_signals $trunks [list -output_drc build/route/drc.rpt -output_maze build/route/maze.log \
  -save_guide_updates -verbose 1 -drc_report_iter_step 10]
puts "detailed route runtime: [expr {[clock seconds] - $start}] s"
write_db build/route/detailed.odb
