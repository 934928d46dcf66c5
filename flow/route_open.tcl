source flow/common.tcl
source flow/trunks.tcl

# NETS LEFT OPEN
# After a pin-access retry the antenna round routed to no violation but
# left the moved cell's five nets without wire (eco_4); a route of their
# own in a new session routed them. Nets without wire after the antenna
# rounds are so routed once more; with none, the database is left as it is.
set database $::env(OPEN_DB)
read_db $database
set open 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    incr open
  }
}
puts "nets without wire after the antenna rounds: $open"
if {$open == 0} {
  exit 0
}
route_signals [trunk_nets] [list -output_drc [file rootname $database]_open_drc.rpt -verbose 1]
write_db $database
