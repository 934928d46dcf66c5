source flow/common.tcl
source flow/trunks.tcl

# ANTENNAS
# The kit's SRAM abstracts carry the gate area set by scripts/sram_views.tcl,
# so the nets into the macros are judged as well. A clean database is left
# as it is, with a mark beside it.
set database $::env(ROUND_DB)
read_db $database
file delete $database.clean
if {![antenna_round [list -output_drc [file rootname $database]_drc.rpt -verbose 1]]} {
  puts "antennas: none over the ratio"
  close [open $database.clean w]
  exit 0
}
write_db $database
