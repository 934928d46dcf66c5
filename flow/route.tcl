source flow/common.tcl
source flow/trunks.tcl

read_db build/route/trunks.odb
set start [clock seconds]

# SIGNALS
route_signals [trunk_nets] [list -output_drc build/route/drc.rpt -output_maze build/route/maze.log \
  -save_guide_updates -verbose 1 -drc_report_iter_step 10]
puts "detailed route runtime: [expr {[clock seconds] - $start}] s"
write_db build/route/detailed.odb
