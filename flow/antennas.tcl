source flow/common.tcl
source flow/trunks.tcl

read_db build/route/detailed.odb
set block [ord::get_db_block]
set start [clock seconds]

# ANTENNAS
# The kit's SRAM abstracts carry the gate area set by scripts/sram_views.tcl,
# so the nets into the macros are judged as well.
set rounds [antenna_rounds 4 [list -output_drc build/route/drc.rpt -verbose 1]]
check_antennas -report_file build/route/antennas.rpt
puts "antenna repair rounds after detailed route: $rounds"

# FILL
# Plain fill cells carry only the rails, so they go in after routing. Decap
# cells are left out, since added after routing they can break spacing to
# wires.
set fill_masters {}
foreach size {8 4 2 1} {
  lappend fill_masters sky130_fd_sc_hd__fill_$size
}
filler_placement $fill_masters
global_connect

puts "antenna stage runtime: [expr {[clock seconds] - $start}] s"

if {![design_is_routed]} {
  error "the design has unrouted nets"
}
# Padding serves pin access and is judged by the compliance report, so the
# legality check here runs without it.
set_placement_padding -masters [padded_masters] -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose
check_supplies
write_db build/route/depth_cal.odb
write_def build/route/depth_cal.def
report_design_area
