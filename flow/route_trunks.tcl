source flow/common.tcl
source flow/trunks.tcl

read_db build/grt/depth_cal.odb
if {![grt::have_routes]} {
  error "the global-route database has no routes"
}
set start [clock seconds]

# CLOCK TRUNKS
# The signal pass clears what violations are left, so this pass stops early.
set trunks [trunk_nets]
route_trunks $trunks 1.6 [list -output_drc build/route/trunks_drc.rpt -droute_end_iter 30 -verbose 1]
puts "trunk pass: [llength [trunk_faults $trunks 5.0]] of [llength $trunks] trunks with wire below met4\
  beyond pin access, [expr {[clock seconds] - $start}] s"
write_db build/route/trunks.odb
