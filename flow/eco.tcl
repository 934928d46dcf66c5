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

# CLOCK BALANCE ON THE ROUTED WIRE
# The tree was balanced on placement estimates, and groups of the routed
# clk tree ended up to 0.28 ns later (the coefficient SRAM's groups in the
# south-east) or 0.15 ns sooner (the ungated groups among others) than they
# read there (signoff_15 against the tree stage of signoff_14), which put
# skew and insertion at ss over their limits. On the extraction at
# ss, which is the clock tree check's at that corner, groups that end after
# the late goal lose balancing buffers, and then groups that start before
# the skew goal below the new latest arrival gain buffers, as many as fit
# under it. The SDC's late derate is divided out. The nets that change
# lose their wire and are routed with the ECO's.
proc balance_arrival {pin} {
  global clock_derate
  return [expr {[get_property $pin arrival_max_rise] / $clock_derate}]
}

proc balance_cell_pin {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The timer's pin of a tree cell, whose name has no escapes.
proc balance_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# A group's middle cell and its twins, which share its input.
proc balance_middles {middle} {
  set middles {}
  foreach iterm [[[balance_cell_pin $middle 0] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp "^[$middle getName](_twin\\d+)?\$" [$inst getName]]} {
      lappend middles $inst
    }
  }
  return $middles
}

proc balance_groups {} {
  set block [ord::get_db_block]
  set groups {}
  foreach inst [$block getInsts] {
    if {![regexp {^(clk_.*)_middle$} [$inst getName] -> name]} {
      continue
    }
    set middle_input [balance_cell_pin $inst 0]
    set late -1e30
    set early 1e30
    foreach middle [balance_middles $inst] {
      foreach iterm [[[balance_cell_pin $middle 1] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        # Antenna diodes on the middle net have no output.
        set leaf_iterm [balance_cell_pin [$iterm getInst] 1]
        if {$leaf_iterm eq "NULL"} {
          continue
        }
        set leaf_output [balance_pin $leaf_iterm]
        foreach pin [get_pins -of_objects [get_nets -of_objects $leaf_output] -filter "direction==input"] {
          set arrival [balance_arrival $pin]
          set late [expr {max($late, $arrival)}]
          set early [expr {min($early, $arrival)}]
        }
      }
    }
    if {$late < 0} {
      continue
    }
    # Balancing buffers from the middle cell up, with each one's stage delay.
    set pads {}
    set iterm $middle_input
    while {1} {
      set driver NULL
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "NULL" || ![regexp {_pad_\d+$} [$driver getName]]} {
        break
      }
      set input [balance_cell_pin $driver 0]
      lappend pads [list $driver [expr {[balance_arrival [balance_pin $iterm]] - [balance_arrival [balance_pin $input]]}]]
      set iterm $input
    }
    lappend groups [dict create name $name middle $inst late $late early $early pads $pads]
  }
  return $groups
}

proc remove_pad {pad} {
  set input [balance_cell_pin $pad 0]
  set output [balance_cell_pin $pad 1]
  set input_net [$input getNet]
  set output_net [$output getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output_net
  foreach iterm $loads {
    $iterm connect $input_net
  }
  if {[$input_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$input_net getWire]
  }
}

proc add_pad {middle master index} {
  set block [ord::get_db_block]
  set net [[balance_cell_pin $middle 0] getNet]
  set middles [balance_middles $middle]
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] [$middle getName]_pad_eco$index]
  $pad setLocation {*}[$middle getLocation]
  $pad setPlacementStatus PLACED
  set pad_net [odb::dbNet_create $block [$pad getName]_net]
  $pad_net setSigType CLOCK
  foreach cell $middles {
    [balance_cell_pin $cell 0] disconnect
  }
  [balance_cell_pin $pad 0] connect $net
  [balance_cell_pin $pad 1] connect $pad_net
  foreach cell $middles {
    [balance_cell_pin $cell 0] connect $pad_net
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set clock_derate 1.05
set balance_late_goal 3.4
set balance_skew_goal 0.52
set balance_pad_master sky130_fd_sc_hd__clkbuf_4
set balance_pad_delay 0.39
set groups [balance_groups]
set latest [tcl::mathfunc::max {*}[lmap group $groups {dict get $group late}]]
set earliest [tcl::mathfunc::min {*}[lmap group $groups {dict get $group early}]]
puts [format "clock balance: %d groups, latest %.3f ns, earliest %.3f ns, skew %.3f ns at ss on the route's extraction" \
  [llength $groups] $latest $earliest [expr {$latest - $earliest}]]

# A group without balancing buffers that ends after the late goal cannot be
# brought in by removing one. Its gate, or an ungated group's driver, moves
# two inverters up the tree, as the tree stage moves its latest groups: the
# clock input leaves its tap's net for the net that drives the tap's own
# driver, which keeps the polarity and saves two stage delays. The saving
# is read on this extraction as the arrival at the moved input less the
# arrival at the upper driver's input, without the new wire to the upper
# net, and the group's ends are predicted with it. Both nets lose their
# wire and are routed with the ECO's.
proc balance_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc balance_advance {group} {
  set middle [dict get $group middle]
  set driver [balance_net_driver [[balance_cell_pin $middle 0] getNet]]
  if {$driver eq "NULL"} {
    return ""
  }
  set input [$driver findITerm CLK]
  if {$input eq "NULL"} {
    set input [balance_cell_pin $driver 0]
  }
  set old_net [$input getNet]
  set tap [balance_net_driver $old_net]
  if {$tap eq "NULL"} {
    return ""
  }
  set node [balance_net_driver [[balance_cell_pin $tap 0] getNet]]
  if {$node eq "NULL" || [regexp {inv} [[$tap getMaster] getName]] != [regexp {inv} [[$node getMaster] getName]]} {
    return ""
  }
  set node_input [balance_cell_pin $node 0]
  set new_net [$node_input getNet]
  set saving [expr {[balance_arrival [balance_pin $input]] - [balance_arrival [balance_pin $node_input]]}]
  $input disconnect
  $input connect $new_net
  foreach net [list $old_net $new_net] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [list [$driver getName] [$tap getName] [$node getName] $saving]
}

set advanced 0
set moved_groups {}
foreach group $groups {
  if {![llength [dict get $group pads]] && [dict get $group late] > $balance_late_goal} {
    set move [balance_advance $group]
    if {$move ne ""} {
      lassign $move driver tap node saving
      puts [format "clock advance: %s ends at %.3f ns; %s moves from %s's net to %s's input net, %.3f ns sooner" \
        [dict get $group name] [dict get $group late] $driver $tap $node $saving]
      set group [dict replace $group late [expr {[dict get $group late] - $saving}] \
        early [expr {[dict get $group early] - $saving}]]
      incr advanced
    }
  }
  lappend moved_groups $group
}
set groups $moved_groups
puts "clock advance: $advanced groups moved up the tree"

# A group without balancing buffers cannot end sooner, so the late goal is
# never below the latest of those.
set goal $balance_late_goal
foreach group $groups {
  if {![llength [dict get $group pads]]} {
    set goal [expr {max($goal, [dict get $group late])}]
  }
}
set removed 0
set predicted {}
foreach group $groups {
  set late [dict get $group late]
  set early [dict get $group early]
  foreach entry [dict get $group pads] {
    if {$late <= $goal} {
      break
    }
    lassign $entry pad delay
    puts [format "clock balance: %s ends at %.3f ns, %s (%.3f ns) removed" [dict get $group name] $late [$pad getName] $delay]
    remove_pad $pad
    set late [expr {$late - $delay}]
    set early [expr {$early - $delay}]
    incr removed
    set group [dict replace $group pads [lrange [dict get $group pads] 1 end]]
  }
  lappend predicted [dict replace $group late $late early $early]
}
set latest [tcl::mathfunc::max {*}[lmap group $predicted {dict get $group late}]]
set floor [expr {$latest - $balance_skew_goal}]
# The ungated groups' balancing buffers toggle while the stream is stalled
# and count in idle power: where the moves and removals above leave room,
# an ungated group gives up buffers, from its middle cell up, as long as
# its predicted start stays at or above the skew goal below the predicted
# latest arrival.
set relieved 0
set predicted [lmap group $predicted {
  if {[regexp {^clk_ungated_} [dict get $group name]]} {
    set late [dict get $group late]
    set early [dict get $group early]
    set kept {}
    foreach entry [dict get $group pads] {
      lassign $entry pad delay
      if {![llength $kept] && $early - $delay >= $floor} {
        puts [format "clock balance: %s starts at %.3f ns, %s (%.3f ns) removed" [dict get $group name] $early [$pad getName] $delay]
        remove_pad $pad
        set late [expr {$late - $delay}]
        set early [expr {$early - $delay}]
        incr relieved
      } else {
        lappend kept $entry
      }
    }
    set group [dict replace $group late $late early $early pads $kept]
  }
  set group
}]
set added 0
foreach group $predicted {
  set late [dict get $group late]
  set early [dict get $group early]
  set count 0
  while {$early + $count * $balance_pad_delay < $floor && $late + ($count + 1) * $balance_pad_delay <= $latest} {
    incr count
  }
  for {set i 1} {$i <= $count} {incr i} {
    add_pad [dict get $group middle] $balance_pad_master $i
    incr added
  }
  if {$count} {
    puts [format "clock balance: %s starts at %.3f ns, %d buffers added" [dict get $group name] $early $count]
  }
}
set earliest [tcl::mathfunc::min {*}[lmap group $predicted {dict get $group early}]]
puts [format "clock balance: late goal %.3f ns, %d buffers removed from late groups and %d from ungated groups, %d added; predicted latest %.3f ns, earliest before the added buffers %.3f ns" \
  $goal $removed $relieved $added $latest $earliest]

# A removed buffer may be on the clock-slew step's list.
set upsized [lmap name $upsized {expr {[$block findInst $name] ne "NULL" ? $name : [continue]}}]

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
