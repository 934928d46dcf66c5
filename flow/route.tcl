source flow/common.tcl
source flow/trunks.tcl

read_db build/route/trunks.odb
set start [clock seconds]

# SIGNALS
# The trunks that the trunk pass left clean are frozen meanwhile.
set trunks [trunk_nets]
set frozen [freeze_trunks $trunks [report_nets build/route/trunks_drc.rpt]]
puts "frozen trunks: [llength [lindex $frozen 0]] of [llength $trunks]"
route_signals $trunks [list -output_drc build/route/drc.rpt -output_maze build/route/maze.log \
  -save_guide_updates -verbose 1 -drc_report_iter_step 10]
thaw_trunks $frozen
puts "signal route: [llength [trunk_faults $trunks 5.0]] of [llength $trunks] trunks with wire below met4\
  beyond pin access"
puts "detailed route runtime: [expr {[clock seconds] - $start}] s"
write_db build/route/detailed.odb
