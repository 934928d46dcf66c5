source flow/common.tcl

read_db build/grt/depth_cal.odb
set block [ord::get_db_block]
if {![grt::have_routes]} {
  error "the global-route database has no routes"
}
set start [clock seconds]

# DETAILED ROUTE
# The router's range reaches met5 for the clock trunks that global routing put
# there. Signals keep to met1 to met4 by their guides.
set_routing_layers -signal met1-met5 -clock met4-met5
set route_args [list -output_drc build/route/drc.rpt -output_maze build/route/maze.log \
  -save_guide_updates -verbose 1 -drc_report_iter_step 10]
detailed_route {*}$route_args
puts "detailed route runtime: [expr {[clock seconds] - $start}] s"
write_db build/route/detailed.odb
