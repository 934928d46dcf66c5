source flow/common.tcl
source flow/trunks.tcl

# NETS LEFT OPEN
# After a pin-access retry the antenna round routed to no violation but
# left the moved cell's five nets without wire and its reset net (net541)
# in eight pieces (eco_4, signoff_4), with no violation reported; why it
# left them so was not found. A route of their own in a new session routed
# the five. So every net that the retry
# listed loses what wire it has and is routed here, with every net that is
# still without wire; with none, the database is left as it is.
set database $::env(OPEN_DB)
read_db $database
set block [ord::get_db_block]
set listed [dict create]
set list_file [file rootname $database]_retry_nets.txt
if {[file exists $list_file]} {
  set channel [open $list_file r]
  foreach name [split [string trim [read $channel]] \n] {
    if {$name ne ""} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "the retry listed $name, which the database does not have"
      }
      dict set listed $name $net
    }
  }
  close $channel
}
set open 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[dict exists $listed [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr open
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    incr open
  }
}
puts "nets to route: [dict size $listed] listed by the pin-access retry, $open in all"
if {$open == 0} {
  exit 0
}
route_signals [trunk_nets] [list -output_drc [file rootname $database]_open_drc.rpt -verbose 1]
write_db $database
file delete $list_file
