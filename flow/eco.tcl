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
# Every port that switches gets a buffer: sign-off found 26 inputs (resets,
# stream data, two scan inputs) that met logic directly, and the hold miss
# of scan_in[4] in shift mode at ff (-28 ps) was one of them. Clock ports
# are left out by the command.
buffer_ports -inputs -buffer_cell sky130_fd_sc_hd__buf_4
buffer_ports -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# The scan inputs have no hold check in the functional mode that this
# repair times, and their paths to the chains' first registers read only
# +0.95 to +5.4 ps at ff in shift mode (signoff_8, signoff_12, signoff_13),
# so their port buffers become delay cells.
foreach port [get_ports {scan_in[*]}] {
  set bterm [$block findBTerm [get_full_name $port]]
  if {$bterm eq "NULL"} {
    error "no port [get_full_name $port] in the database"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      replace_cell [sta::find_instance [[$iterm getInst] getName]] sky130_fd_sc_hd__dlygate4sd3_1
    }
  }
}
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

# SIGN-OFF MARGIN ON THE EXTRACTED NETS
# repair_design judges a net that it has changed on estimates, and this
# session has none (EST-0027), so it stops short of its margin: signoff_4
# kept 51 pins over 0.75 ns at ss, among them an o21ai_0 at 1.47 ns that the
# repair never changed, though this session reads it at 1.48 ns on the
# route's extraction, and wire buffers that it sized to read 0.74 ns here
# and 0.79 ns at sign-off. It also left an SRAM output at 29.6 fF against
# the view's 27.56 fF. This pass reads the slews on the extracted
# parasitics against the limit less the margin, and sizes each driver up
# within its function, or buffers its net where it is the largest already
# (once: the new nets have no parasitics until they are routed); SRAM
# outputs over the margin get a buffer beside the pin. Clock nets are left
# to the clock-tree steps.
proc stronger_master {master} {
  if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} [$master getName] -> base size]} {
    return NULL
  }
  foreach next {1 2 4 6 8 12 16} {
    if {$next > $size && [set stronger [[ord::get_db] findMaster ${base}_$next]] ne "NULL"} {
      return $stronger
    }
  }
  return NULL
}

proc margin_buffer {net x y} {
  global margin_buffers
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  incr margin_buffers
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [$net getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name margin_buf_$margin_buffers -net_name margin_net_$margin_buffers
}

set margin_buffers 0
set buffered [dict create]
set clock_names [dict create]
foreach net [trunk_nets] {
  dict set clock_names [$net getName] 1
}
set slew_limit 0.75
set_max_transition [expr {$slew_limit * (1 - $electrical_margin / 100.0)}] [current_design]
for {set pass 1} {$pass <= 3} {incr pass} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set drivers [dict create]
  foreach {line pin} [regexp -all -line -inline {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $report] {
    if {[set net [[timer_pin_term $pin] getNet]] eq "NULL" || [dict exists $clock_names [$net getName]]} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        dict set drivers [[$driver getInst] getName] [list [$driver getInst] $net]
      }
    }
  }
  if {![dict size $drivers]} {
    break
  }
  set sized 0
  set first_buffer $margin_buffers
  dict for {name entry} $drivers {
    lassign $entry inst net
    set stronger [expr {[[$inst getMaster] isBlock] ? "NULL" : [stronger_master [$inst getMaster]]}]
    if {$stronger ne "NULL"} {
      $inst swapMaster $stronger
      incr sized
    } elseif {![dict exists $buffered $name]} {
      # The buffer stands beside the driver and takes the whole wire. Half
      # way to the loads (eco_5) it left an o311ai_4 at 0.78 ns on the
      # first half. The timer keeps the net's extracted wire between the
      # driver and the buffer until the route, so a buffered driver is
      # buffered once only.
      dict set buffered $name 1
      puts "slew margin: $name ([[$inst getMaster] getName]) buffered on [$net getName]"
      margin_buffer $net {*}[$inst getLocation]
    }
  }
  puts "slew margin, pass $pass: [dict size $drivers] drivers over [expr {$slew_limit * (1 - $electrical_margin / 100.0)}] ns, $sized sized up, [expr {$margin_buffers - $first_buffer}] buffered"
}
set_max_transition $slew_limit [current_design]

set channel [open $sram_dir/[lindex $sram_masters 0].lib r]
regexp {max_capacitance\s*:\s*([0-9.eE+-]+)} [read $channel] -> sram_cap_limit
close $channel
set cap_limit [expr {$sram_cap_limit * (1 - $electrical_margin / 100.0)}]
set sram_buffered 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    sta::redirect_string_begin
    report_net -digits 5 [$net getName]
    set report [sta::redirect_string_end]
    if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $report -> cap]} {
      error "no capacitance for [$net getName] in: $report"
    }
    if {$cap > $cap_limit} {
      set box [$iterm getBBox]
      margin_buffer $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      incr sram_buffered
      puts "sram output margin: [$inst getName]/[[$iterm getMTerm] getName] $cap pF, buffered"
    }
  }
}
puts "sram output margin: $sram_buffered outputs over $cap_limit pF buffered"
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
# GLOBAL ROUTE OF THE NETS TO ROUTE AGAIN
# An incremental global route of this routed database read about 1,600
# gcell overflows on met1 and met3 with or without the margin pass; with it
# the route stopped (GRT-0232), and allowed to overflow it sent walker nets
# round congested gcells, which came back from the router up to five times
# as long (eco_5). A plain global route, with the global-route stage's
# adjustments, routes only the nets without wire, and read no overflow.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
foreach layer {met3 met4 met5} {
  set_global_routing_layer_adjustment $layer 0.1
}
global_route -congestion_iterations 30

# The route has a session of its own without timing views, since the timer
# crashes on the cover cell of the keep-out, which has no Liberty.
write_db build/final/eco_placed.odb
