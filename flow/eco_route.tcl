source flow/common.tcl
source flow/trunks.tcl

read_db build/final/eco_placed.odb
route_signals [trunk_nets] [list -output_drc build/final/drc.rpt -verbose 1]
write_db build/final/eco.odb
