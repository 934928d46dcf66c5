source flow/common.tcl
source flow/trunks.tcl

# SLEW TOUCH-UP
# The ECO judges slew on the route stage's extraction, and the nets it
# routes again come back longer or shorter: signoff_6 kept 62 pins over
# 0.75 ns at ss (worst 1.09 ns), on about twenty drivers whose nets the ECO
# had rerouted. This step extracts the routed database once more and
# sizes up, or buffers beside it, each driver over the limit less the
# ECO's margin. Extraction rewrites the router's wires in memory, so it has
# a session of its own.
#
# The same pass judges the load of every driver, SRAM outputs included,
# against its view's capacitance limit less the margin: signoff_19 failed
# on u_coef_interp/u_ram/u_macro/dout0[24] at 28.02 fF against the view's
# 27.56 fF, a net that the ECO had judged on the route's extraction only
# and that a later route lengthened. Phase check reads the extraction of
# the final wire and judges slew and capacitance against the limits less a
# guard alone, changes nothing, and fails when a driver is over
# (flow.mk runs it after every last route of the stage).
set database $::env(TOUCHUP_DB)
set spef [file rootname $database]_touchup.spef
read_db $database

if {$::env(TOUCHUP_PHASE) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
  write_spef $spef
  exit 0
}

read_slow_corner
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $spef
set_routing_layers -signal met1-met4 -clock met4-met5

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set clock_names [dict create]
set trunks [trunk_nets]
foreach net $trunks {
  dict set clock_names [$net getName] 1
}

# CAPACITANCE LIMITS
# Each output's max_capacitance from the views that the flow times with:
# the kit's ss Liberty for the cells, the SRAM views for the macros (given
# there on the bus, for every bit of it).
proc view_capacitance_limits {} {
  global slow_lib sram_dir sram_masters
  set limits [dict create]
  foreach file [concat [list $slow_lib] [lmap master $sram_masters {string cat $sram_dir/$master.lib}]] {
    set channel [open $file r]
    set cell ""
    set port ""
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
        set port ""
      } elseif {[regexp {^\s*(pin|bus)\s*\(\s*"?([^")\s\[]+)} $line -> kind port]} {
      } elseif {$port ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> limit]} {
        if {![dict exists $limits $cell $port]} {
          dict set limits $cell $port $limit
        }
      }
    }
    close $channel
  }
  if {![dict exists $limits [lindex $sram_masters 0] dout0]} {
    error "no capacitance limit for [lindex $sram_masters 0]/dout0 in its view"
  }
  puts "capacitance limits read for [dict size $limits] cells and macros"
  return $limits
}

# The timer's name of an instance pin in the database; a slash or a
# bracket in a name of the tree's or the router's own is escaped there.
proc driver_term {pin} {
  set block [ord::get_db_block]
  set split [string last / $pin]
  set name [string range $pin 0 [expr {$split - 1}]]
  set port [string range $pin [expr {$split + 1}] end]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name] [string map {/ \\/} $name] \
                       [string map {/ \\/ [ \\[ ] \\]} $name]] {
    if {[set inst [$block findInst $candidate]] ne "NULL" && [set term [$inst findITerm $port]] ne "NULL"} {
      return $term
    }
  }
  error "no pin $pin in the database"
}

# Every driver pin whose load on this extraction is over its view's limit
# times fraction: {term net capacitance limit} each. The timer reports the
# load of every driver when the design's own limit is below any load, and
# the SDC sets none, so a limit above every view's restores it.
proc capacitance_over {limits fraction} {
  set_max_capacitance 1e-9 [current_design]
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators -digits 6
  set report [sta::redirect_string_end]
  set_max_capacitance 1e3 [current_design]
  set over {}
  set read 0
  foreach line [split $report "\n"] {
    if {![regexp {\(VIOLATED\)$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.eE+]+\s+([-0-9.eE+]+)\s+[-0-9.eE+]+ \(VIOLATED\)$} $line -> pin cap]} {
      error "unparsed capacitance line: $line"
    }
    incr read
    if {[string first / $pin] < 0} {
      continue
    }
    set term [driver_term $pin]
    if {[set net [$term getNet]] eq "NULL"} {
      continue
    }
    set master [[$term getInst] getMaster]
    regsub {\[.*$} [[$term getMTerm] getName] {} port
    if {![dict exists $limits [$master getName] $port]} {
      continue
    }
    set limit [dict get $limits [$master getName] $port]
    if {$cap > $limit * $fraction} {
      lappend over [list $term $net $cap $limit]
    }
  }
  if {!$read} {
    error "the timer reported no driver's load"
  }
  puts "capacitance: $read driver pins read, [llength $over] over their limit times $fraction"
  return $over
}

# A cell is handled once a session by its name, a macro by each output.
proc driver_key {term} {
  set inst [$term getInst]
  if {[[$inst getMaster] isBlock]} {
    return "[$inst getName]/[[$term getMTerm] getName]"
  }
  return [$inst getName]
}

# A macro's output is buffered beside its pin, since the macro's origin
# lies far from most of its pins.
proc pin_buffer {term net buffer_name net_name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$term getBBox]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [$net getName] \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    -buffer_name $buffer_name -net_name $net_name
}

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

# FAR LOADS
# A buffer beside a buffer of the largest size takes the whole wire and
# helps nothing: scan_enable_branch_net_162776 in signoff_14 was buffered
# three times over and still read 0.89 ns at its leaves beyond the
# south-east SRAM. Such a net's farthest loads, with every load within
# half the farthest distance of the farthest one, get a buf_16 of their own
# at their centre. When that takes every load, the buf_16 goes halfway
# along instead, as a repeater.
proc split_far_loads {driver net buffer_name net_name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$driver getLocation] dx dy
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $driver} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y $iterm]
    }
  }
  set loads [lsort -integer -decreasing -index 0 $loads]
  lassign [lindex $loads 0] reach fx fy
  set far {}
  set sx 0
  set sy 0
  foreach load $loads {
    lassign $load distance x y iterm
    if {abs($x - $fx) + abs($y - $fy) <= $reach / 2} {
      lappend far $iterm
      incr sx $x
      incr sy $y
    }
  }
  set cx [expr {double($sx) / [llength $far]}]
  set cy [expr {double($sy) / [llength $far]}]
  if {[llength $far] == [llength $loads]} {
    set cx [expr {($cx + $dx) / 2}]
    set cy [expr {($cy + $dy) / 2}]
  }
  set pins {}
  foreach iterm $far {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
      error "no timer pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lappend pins $pin
  }
  puts "touch-up: [$driver getName] ([[$driver getMaster] getName]) split on [$net getName],\
    [llength $far] of [llength $loads] loads to a buffer at ([format %.1f [expr {$cx / $dbu}]], [format %.1f [expr {$cy / $dbu}]])"
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -net [$net getName] -load_pins $pins \
    -location [list [expr {$cx / $dbu}] [expr {$cy / $dbu}]] -buffer_name $buffer_name -net_name $net_name
}

set cap_limits [view_capacitance_limits]

# FINAL JUDGEMENT
# The limits less a guard of 5% for the difference between this extraction
# and sign-off's. Clock nets are judged too.
if {$::env(TOUCHUP_PHASE) eq "check"} {
  set guard 5
  set slew_limit 0.75
  set_max_transition [expr {$slew_limit * (1 - $guard / 100.0)}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  set report [sta::redirect_string_end]
  set slews [regexp -all -line -inline {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)$} $report]
  set slew_over [expr {[llength $slews] / 3}]
  if {$slew_over == 0 && [regexp {VIOLATED} $report]} {
    error "unparsed slew report: $report"
  }
  foreach {line pin slew} [lrange $slews 0 89] {
    puts "final check: slew $pin $slew ns"
  }
  set caps [capacitance_over $cap_limits [expr {1 - $guard / 100.0}]]
  foreach entry [lrange $caps 0 29] {
    lassign $entry term net cap limit
    puts [format "final check: capacitance %s/%s %.5f pF (limit %.5f)" [[$term getInst] getName] [[$term getMTerm] getName] $cap $limit]
  }
  puts "final check: $slew_over pins over [format %.4f [expr {$slew_limit * (1 - $guard / 100.0)}]] ns,\
    [llength $caps] drivers over their capacitance limit less $guard%, on [file tail $spef]"
  exit [expr {$slew_over + [llength $caps] ? 1 : 0}]
}

# DRIVERS OVER THE MARGIN
# A driver that is sized up loads its own driver more, and on the empty
# build of commit a6760c5 the second touch-up's 27 resized cells left seven
# pins over 0.75 ns upstream (an xor2_1 at 0.868 ns into an xnor2_4). The
# timer reads the new input capacitance on the same extraction, so the
# check repeats until no driver is left over the margin.
set slew_limit 0.75
set margin 15
set sized 0
set buffered 0
set handled [dict create]
set dbu [$block getDbUnitsPerMicron]
for {set pass 1} {$pass <= 4} {incr pass} {
  set_max_transition [expr {$slew_limit * (1 - $margin / 100.0)}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set_max_transition $slew_limit [current_design]
  set drivers [dict create]
  foreach {line pin} [regexp -all -line -inline {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $report] {
    set term [timer_pin_term $pin]
    if {[set net [$term getNet]] eq "NULL" || [dict exists $clock_names [$net getName]]} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        dict set drivers [driver_key $driver] [list [$driver getInst] $net $driver]
      }
    }
  }

  # SIZE OR BUFFER
  set changed 0
  dict for {name entry} $drivers {
    lassign $entry inst net term
    if {[dict exists $handled $name] && [dict get $handled $name] eq "buffered"} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      incr buffered
      incr changed
      dict set handled $name buffered
      puts "touch-up: $name buffered beside the pin"
      pin_buffer $term $net touchup_buf_$buffered touchup_net_$buffered
      continue
    }
    set stronger [stronger_master [$inst getMaster]]
    if {$stronger ne "NULL"} {
      puts "touch-up: $name [[$inst getMaster] getName] -> [$stronger getName]"
      $inst swapMaster $stronger
      dict set handled $name sized
      incr sized
      incr changed
      continue
    }
    incr buffered
    incr changed
    dict set handled $name buffered
    if {[regexp {^sky130_fd_sc_hd__buf_} [[$inst getMaster] getName]]} {
      split_far_loads $inst $net touchup_buf_$buffered touchup_net_$buffered
      continue
    }
    lassign [$inst getLocation] x y
    puts "touch-up: $name ([[$inst getMaster] getName]) buffered on [$net getName]"
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [$net getName] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name touchup_buf_$buffered -net_name touchup_net_$buffered
  }
  puts "touch-up, pass $pass: [dict size $drivers] drivers over [expr {$slew_limit * (1 - $margin / 100.0)}] ns, $changed changed"
  if {!$changed} {
    break
  }
}

# LOAD OVER THE MARGIN
# A cell is sized up within its function, or buffered where it is the
# largest; a macro's output gets a buffer beside its pin. Clock nets are
# left to the clock-tree steps.
set cap_fixed 0
foreach entry [capacitance_over $cap_limits [expr {1 - $margin / 100.0}]] {
  lassign $entry term net cap limit
  set inst [$term getInst]
  set name [driver_key $term]
  if {[dict exists $clock_names [$net getName]] || ([dict exists $handled $name] && [dict get $handled $name] eq "buffered")} {
    continue
  }
  incr cap_fixed
  puts [format "touch-up: %s/%s drives %.5f pF (limit %.5f)" [$inst getName] [[$term getMTerm] getName] $cap $limit]
  if {[[$inst getMaster] isBlock]} {
    incr buffered
    dict set handled $name buffered
    pin_buffer $term $net touchup_buf_$buffered touchup_net_$buffered
    continue
  }
  set stronger [stronger_master [$inst getMaster]]
  if {$stronger ne "NULL"} {
    puts "touch-up: $name [[$inst getMaster] getName] -> [$stronger getName]"
    $inst swapMaster $stronger
    dict set handled $name sized
    incr sized
    continue
  }
  incr buffered
  dict set handled $name buffered
  if {[regexp {^sky130_fd_sc_hd__buf_} [[$inst getMaster] getName]]} {
    split_far_loads $inst $net touchup_buf_$buffered touchup_net_$buffered
  } else {
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [$net getName] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name touchup_buf_$buffered -net_name touchup_net_$buffered
  }
}
puts "touch-up: $cap_fixed drivers over their capacitance limit less $margin% changed"
puts "touch-up: [dict size $handled] drivers, $sized sized up, $buffered buffered"
if {![dict size $handled]} {
  exit 0
}

# LEGALIZE
set_padding
set locked [lock_tree_cells $trunks]
detailed_placement
unlock_cells $locked

# NETS TO ROUTE AGAIN
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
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
puts "touch-up: [dict size $touched] nets to route again"
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
foreach layer {met3 met4 met5} {
  set_global_routing_layer_adjustment $layer 0.1
}
global_route -congestion_iterations 30
write_db $database
