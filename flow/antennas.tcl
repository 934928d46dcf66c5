source flow/common.tcl

read_db build/route/detailed.odb
set block [ord::get_db_block]
set start [clock seconds]

# ANTENNAS
# The kit's SRAM abstracts carry the gate area set by scripts/sram_views.tcl,
# so the nets into the macros are judged as well. Each round reroutes what the
# repair changed. The repair's own global routing keeps signals on met1 to
# met4 (with met5 open it hopped 75 signal nets onto met5), and its diodes
# are legalized again with padding, since it placed 22 of them in padding
# sites. A cell that legalization moves loses the wires of its nets.
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  return $places
}

set route_args [list -output_drc build/route/drc.rpt -verbose 1]
set rounds 0
while {[check_antennas] && $rounds < 4} {
  set_padding
  set_routing_layers -signal met1-met4 -clock met4-met5
  set before [cell_places]
  repair_antennas
  detailed_placement
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] eq [$inst getLocation]} {
      continue
    }
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "cells moved by legalization: $moved"
  set_routing_layers -signal met1-met5 -clock met4-met5
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file build/route/antennas.rpt
puts "antenna repair rounds after detailed route: $rounds"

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

# MET5 BANDS
# The routing blockages that kept the block's wires out of the bands have
# served; the block hands the bands to the chip with no shape in them.
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "met5"} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "met5 band blockages removed: $removed"
puts "antenna stage runtime: [expr {[clock seconds] - $start}] s"

if {![design_is_routed]} {
  error "the design has unrouted nets"
}
# Padding serves pin access and is judged by the compliance report, so the
# legality check here runs without it.
set_placement_padding -masters [padded_masters] -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose
check_supplies
write_db build/route/depth_cal.odb
write_def build/route/depth_cal.def
report_design_area
