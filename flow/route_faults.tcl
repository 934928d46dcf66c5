source flow/common.tcl
source flow/trunks.tcl

# NETS LEFT WITH A ROUTING FAULT
# The antenna round's repair reroutes a net it gives a diode in its own
# global route, which can send a signal straight over an SRAM on met5. The
# router keeps met5 to the clock trunks there and, finding no way inside
# the guide, leaves a short through the macro: net3470 in eco_5, which the
# ECO's global route had taken round the coefficient SRAM. Every net that
# the stage's router reports takes back its guides from the ECO database,
# loses its wire, and is routed again in a session of its own.
set phase $::env(FAULTS_PHASE)
set guide_file $::env(FAULTS_GUIDES)

if {$phase eq "guides"} {
  set names [dict create]
  foreach report $::env(FAULTS_REPORTS) {
    if {![file exists $report]} {
      continue
    }
    set channel [open $report r]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {
      dict set names $name 1
    }
    close $channel
  }
  read_db $::env(FAULTS_GUIDE_DB)
  set block [ord::get_db_block]
  set channel [open $guide_file w]
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![llength [$net getGuides]]} {
      error "the router reports $name, which has no guides in $::env(FAULTS_GUIDE_DB)"
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set via_layer [$guide getViaLayer]
      puts $channel [list $name [[$guide getLayer] getName] \
        [expr {$via_layer eq "NULL" ? "" : [$via_layer getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
  }
  close $channel
  puts "nets with a routing fault: [dict size $names]"
  exit 0
}

set database $::env(FAULTS_DB)
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set channel [open $guide_file r]
set lines [split [string trim [read $channel]] \n]
close $channel
set nets [dict create]
foreach line $lines {
  if {$line eq ""} {
    continue
  }
  lassign $line name layer via_layer x0 y0 x1 y1 congested
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in $database"
  }
  if {![dict exists $nets $name]} {
    dict set nets $name $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
  }
  set box [odb::Rect]
  $box init $x0 $y0 $x1 $y1
  odb::dbGuide_create $net [$tech findLayer $layer] \
    [expr {$via_layer eq "" ? "NULL" : [$tech findLayer $via_layer]}] $box $congested
}
puts "nets routed again on the ECO's guides: [dict size $nets]"
if {![dict size $nets]} {
  exit 0
}
route_signals [trunk_nets] [list -output_drc [file rootname $database]_drc.rpt -verbose 1]
write_db $database
