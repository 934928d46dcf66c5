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
        dict set drivers [[$driver getInst] getName] [list [$driver getInst] $net]
      }
    }
  }

  # SIZE OR BUFFER
  set changed 0
  dict for {name entry} $drivers {
    lassign $entry inst net
    if {[dict exists $handled $name] && [dict get $handled $name] eq "buffered"} {
      continue
    }
    set stronger [expr {[[$inst getMaster] isBlock] ? "NULL" : [stronger_master [$inst getMaster]]}]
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
