source flow/common.tcl
source flow/scan_free.tcl
source flow/trunks.tcl

# The last misses of the routed database are repaired on extracted
# parasitics, and only the nets that the repair touched are routed again.
set fast_lib $kit_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
define_corners slow fast
foreach corner {slow fast} lib [list $slow_lib $fast_lib] {
  read_liberty -corner $corner $lib
  foreach master $sram_masters {
    read_liberty -corner $corner $sram_dir/$master.lib
  }
}

read_db build/route/depth_cal.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
free_scan_controls
set_propagated_clock [all_clocks]
set_routing_layers -signal met1-met4 -clock met4-met5
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]

# PARASITICS
read_spef -corner slow build/final/route_max.spef
read_spef -corner fast build/final/route_min.spef
puts "routed, extracted:"
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Routed wire is longer and more resistive than the estimates that repair
# used before, so slew and capacitance are repaired again on the extracted
# parasitics, output ports get their buffers, and clock drivers that miss
# the typical-corner clock slew go one size up. Sign-off read slews up to 14%
# above the flow's own extraction on the pins it failed in signoff_2, so the
# slew and capacitance repair keeps 15% in hand; the nets that the ECO itself
# routes are judged on estimates until sign-off. The timing margins stand in
# for the rest of the difference between this extraction and sign-off's.
set setup_margin 0.05
set hold_margin 0.05
set electrical_margin 15
set upsized [list]
set channel [open build/final/clock_drivers.txt r]
foreach line [split [string trim [read $channel]] \n] {
  if {$line ne ""} {
    lappend upsized [lindex $line 0]
  }
}
close $channel
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
set net_pins [dict create]
foreach net [$block getNets] {
  dict set net_pins [$net getName] [llength [$net getITerms]]
}

remove_fillers
global_route -start_incremental
# Every port that switches gets a buffer: sign-off found 26 inputs (resets,
# stream data, two scan inputs) that met logic directly, and the hold miss
# of scan_in[4] in shift mode at ff (-28 ps) was one of them. Clock ports
# are left out by the command.
buffer_ports -inputs -buffer_cell sky130_fd_sc_hd__buf_4
buffer_ports -outputs -buffer_cell sky130_fd_sc_hd__buf_4
foreach name $upsized {
  set inst [$block findInst $name]
  if {[regexp {^(sky130_fd_sc_hd__clk(?:inv|buf))_(\d+)$} [[$inst getMaster] getName] -> base size] && $size < 16} {
    replace_cell [sta::find_instance $name] ${base}_[expr {$size * 2}]
  }
}

# MIDDLE SPLIT
# The listed leaves read 0.40 to 0.46 ns of input slew at tt: their middle
# inverter (a clkinv_16) drives 11 to 17 leaves spread over the group, so a
# leaf already at clkinv_16 cannot reach 150 ps by its own size. A middle
# with a listed leaf and more than eight leaves is split into parts of at
# most six leaves, cut along the longer side of the leaves' spread, each
# part driven by a twin of the middle on the same input.
proc cell_pin {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc split_middle {middle parts} {
  set block [ord::get_db_block]
  set input_net [[cell_pin $middle 0] getNet]
  set output_net [[cell_pin $middle 1] getNet]
  set items {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend items [list {*}[[$iterm getInst] getLocation] $iterm]
    }
  }
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set items [lsort -integer -index $axis $items]
  set count [llength $items]
  for {set part 1} {$part < $parts} {incr part} {
    set first [expr {($count * $part) / $parts}]
    set last [expr {($count * ($part + 1)) / $parts - 1}]
    set twin [odb::dbInst_create $block [$middle getMaster] [$middle getName]_twin$part]
    $twin setLocation {*}[$middle getLocation]
    $twin setOrient [$middle getOrient]
    $twin setPlacementStatus PLACED
    set twin_net [odb::dbNet_create $block [$output_net getName]_twin$part]
    $twin_net setSigType [$output_net getSigType]
    [cell_pin $twin 0] connect $input_net
    [cell_pin $twin 1] connect $twin_net
    foreach item [lrange $items $first $last] {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $twin_net
    }
  }
  return $count
}

set middles [dict create]
foreach name $upsized {
  set input [cell_pin [$block findInst $name] 0]
  set middle NULL
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set middle [$iterm getInst]
    }
  }
  if {$middle eq "NULL" || ![regexp {__clkinv_} [[$middle getMaster] getName]]} {
    continue
  }
  set leaves [expr {[llength [[[cell_pin $middle 1] getNet] getITerms]] - 1}]
  if {$leaves > 8} {
    dict set middles [$middle getName] [list $middle [expr {($leaves + 5) / 6}]]
  }
}
dict for {name entry} $middles {
  lassign $entry middle parts
  puts "middle split: $name, [split_middle $middle $parts] leaves in $parts parts"
}

# The nets that this repair creates have no parasitics until they are
# routed, and the repair took them for short: its 74 new buffers were all
# clkbuf_1, and sign-off read up to 3.4 ns of slew behind them (269 pins
# over at ss). The weakest buffers are therefore kept out of the repair.
set weak_buffers [get_lib_cells {*/sky130_fd_sc_hd__buf_1 */sky130_fd_sc_hd__buf_2 \
  */sky130_fd_sc_hd__clkbuf_1 */sky130_fd_sc_hd__clkbuf_2}]
set_dont_use $weak_buffers
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin
set_padding
set trunks [trunk_nets]
set locked [lock_tree_cells $trunks]
# A tree cell sized up or added here must be free to move, or it overlaps
# its neighbours (ten such overlaps stopped the first run of this stage).
foreach inst $locked {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
unlock_cells $locked

# Nets on a new, resized or moved cell, and nets that gained or lost a
# pin, lose their wires; the router would keep them otherwise.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $net_pins $name] || [dict get $net_pins $name] != [llength [$net getITerms]])} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# The route has a session of its own without timing views, since the timer
# crashes on the cover cell of the keep-out, which has no Liberty.
write_db build/final/eco_placed.odb
