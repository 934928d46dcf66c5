source flow/common.tcl

set database $::env(FINISH_IN)
set out $::env(FINISH_OUT)
read_db $database
set block [ord::get_db_block]
check_antennas -report_file $out.antennas.rpt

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

if {![design_is_routed]} {
  error "the design has unrouted nets"
}
# Padding serves pin access and is judged by the compliance report, so the
# legality check here runs without it.
set_placement_padding -masters [padded_masters] -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose
check_supplies
write_db $out.odb
write_def $out.def
report_design_area
