source flow/common.tcl
source flow/trunks.tcl

# PIN ACCESS RETRY
# The installed detailed router stopped an antenna round of the ECO with
# DRT-1231 ("Pin ... does not have access point") on a register's reset pin
# that it had routed in the session before, at the same place. Moved by one
# site, the same cell routed. When a round stops so, this script moves each
# named pin's cell one site to the west, legalizes with padding and the
# clock tree's cells locked, takes the wires off the nets of every cell that
# moved and lists those nets, and the round runs again once the listed nets
# are routed in a session of their own (flow/route_open.tcl).
set database $::env(ROUND_DB)
set log $::env(ROUND_LOG)
set channel [open $log r]
set text [read $channel]
close $channel
set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
if {![llength $pins]} {
  error "no DRT-1231 line in $log"
}

read_db $database
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
foreach {line pin} $pins {
  set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name for the pin $pin"
  }
  set site [[lindex [$block getRows] 0] getSite]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x - [$site getWidth]}] $y
  puts "pin access retry: $name moved one site west from ($x, $y)"
}
set_padding
set trunks [trunk_nets]
set locked [lock_tree_cells $trunks]
detailed_placement
unlock_cells $locked
set moved 0
set listed [open [file rootname $database]_retry_nets.txt a]
foreach inst [$block getInsts] {
  if {[dict get $before [$inst getName]] eq [$inst getLocation]} {
    continue
  }
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      puts $listed [$net getName]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
close $listed
puts "pin access retry: $moved cells moved"
write_db $database
