source flow/common.tcl
source flow/trunks.tcl

# MACRO PINS OVER THE ANTENNA RATIO
# A long met4 run into an SRAM input can stay over the ratio however many
# diodes the repair adds (u_phase_grid/u_ram_f0/net1104 in signoff_7, 26
# diodes in four rounds). Such a pin gets a buffer beside it, so that the
# long wire ends on the buffer's input, where a diode can stand next to the
# gate, and the wire into the macro is short.
set database $::env(ANTENNA_DB)
read_db $database
read_slow_corner
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [file rootname $database]_antenna_buffer.rpt
check_antennas -report_file $report

set channel [open $report r]
set text [read $channel]
close $channel
set pins {}
foreach {match name} [regexp -all -line -inline {^Net: (\S+)$} $text] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "check_antennas names $name, which the database does not have"
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} {
      lappend pins [list $net $iterm]
    }
  }
}
puts "antenna buffers: [llength $pins] macro pins on nets over the ratio"
if {![llength $pins]} {
  exit 0
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
set count 0
set touched [dict create]
foreach entry $pins {
  lassign $entry net iterm
  incr count
  set box [$iterm getBBox]
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  puts "antenna buffer: $pin_name on [$net getName]"
  dict set touched [$net getName] $net
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$net getName] -load_pins [sta::find_pin $pin_name] \
    -location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]] \
    -buffer_name antenna_buf_$count -net_name antenna_net_$count
}

# LEGALIZE
set_padding
set trunks [trunk_nets]
set locked [lock_tree_cells $trunks]
detailed_placement
unlock_cells $locked

# NETS TO ROUTE AGAIN
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "antenna buffers: [dict size $touched] nets to route again"
set_routing_layers -signal met1-met4 -clock met4-met5
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
foreach layer {met3 met4 met5} {
  set_global_routing_layer_adjustment $layer 0.1
}
global_route -congestion_iterations 30
write_db $database
