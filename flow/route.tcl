source flow/common.tcl

read_db build/grt/depth_cal.odb
set block [ord::get_db_block]
if {![grt::have_routes]} {
  error "the global-route database has no routes"
}
set start [clock seconds]

# FILL
# Decap and filler cells go in before detailed routing, so that the router
# sees their shapes and no spacing to a wire can break afterwards.
set fill_masters {}
foreach size {12 8 6 4 3} {
  lappend fill_masters sky130_fd_sc_hd__decap_$size
}
foreach size {8 4 2 1} {
  lappend fill_masters sky130_fd_sc_hd__fill_$size
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# DETAILED ROUTE
# The router's range reaches met5 for the clock trunks that global routing put
# there. Signals keep to met1 to met4 by their guides.
set_routing_layers -signal met1-met5 -clock met4-met5
set route_args [list -output_drc build/route/drc.rpt -output_maze build/route/maze.log \
  -save_guide_updates -verbose 1 -drc_report_iter_step 10]
detailed_route {*}$route_args
puts "detailed route runtime: [expr {[clock seconds] - $start}] s"

# ANTENNAS
# The kit's SRAM abstracts carry the gate area set by scripts/sram_views.tcl,
# so the nets into the macros are judged as well. Each round of repair
# reroutes what it changed.
set rounds 0
while {[check_antennas] && $rounds < 4} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file build/route/antennas.rpt
puts "antenna repair rounds after detailed route: $rounds"
global_connect

# MET5 BANDS
# The routing blockages that kept the block's wires out of the bands have
# served; the block hands the bands to the chip with no shape in them.
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "met5"} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "met5 band blockages removed: $removed"
puts "route stage runtime: [expr {[clock seconds] - $start}] s"

if {![design_is_routed]} {
  error "the design has unrouted nets"
}
check_supplies
write_db build/route/depth_cal.odb
write_def build/route/depth_cal.def
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*} \
  build/route/depth_cal.v
report_design_area
