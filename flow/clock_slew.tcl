source flow/common.tcl

# CLOCK PIN SLEW AT TT
# Sign-off holds the slew at every register clock pin to 150 ps at the
# typical corner. That corner is read in a session of its own, and each
# clock driver with a sink over the mark below is listed for one size up.
read_db build/route/depth_cal.odb
read_liberty $kit_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach master $sram_masters {
  read_liberty $sram_dir/$master.lib
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef build/final/route_max.spef

set mark 0.135
set drivers [dict create]
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew <= $mark} {
    continue
  }
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] ne "output"} {
      continue
    }
    set driver [[sta::sta_to_db_inst [get_cells -of_objects $other]] getName]
    if {![dict exists $drivers $driver] || [dict get $drivers $driver] < $slew} {
      dict set drivers $driver $slew
    }
  }
}
set channel [open build/final/clock_drivers.txt w]
dict for {driver slew} $drivers {
  puts $channel [list $driver $slew]
}
close $channel
puts "clock drivers over $mark ns at tt: [dict size $drivers]"
