# PLACEMENT HELPERS
proc point_inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}]
}

# A tree cell that falls on a macro or its halo is moved to the nearest
# edge of that keep-out, since the legalizer would otherwise take it to the
# nearest free row in any direction.
proc free_point {x y} {
  global tree_keepouts tree_core
  foreach box $tree_keepouts {
    if {![point_inside $x $y $box]} {
      continue
    }
    lassign $box x0 y0 x1 y1
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  lassign $tree_core x0 y0 x1 y1
  set x [expr {min(max($x, $x0), $x1)}]
  set y [expr {min(max($y, $y0), $y1)}]
  return [list $x $y]
}

proc pin_point {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  set n [llength $points]
  return [list [expr {round($sx / $n)}] [expr {round($sy / $n)}]]
}

# TREE CELLS
proc tree_cell {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$master] $name]
  lassign [free_point $x $y] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# A net never takes the name of an instance, since a SPEF reader then
# mistakes the instance's pins for nodes of the net.
proc tree_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  return $net
}

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# Connects a cell's input to a net and returns its output net.
proc tree_stage {inst input_net} {
  [input_pin $inst] connect $input_net
  set output_net [tree_net [$inst getName]]
  [output_pin $inst] connect $output_net
  return $output_net
}

# BALANCED SPLITS
# Items are {point payload}. The set is halved at the median of its longer
# side until no part holds more than limit items, so parts differ in size by
# at most a factor of two.
proc split_items {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 0 0]
    lappend ys [lindex $item 0 1]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index [list 0 $axis] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_items [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_items [lrange $sorted $half end] $limit]]
}

proc item_points {items} {
  set points {}
  foreach item $items {
    lappend points [lindex $item 0]
  }
  return $points
}

proc size_for {load sizes} {
  foreach {limit master} $sizes {
    if {$load <= $limit} {
      return $master
    }
  }
  return [lindex $sizes end]
}

# LOAD ESTIMATE
# Pin capacitance from the Liberty, and wire from the Steiner length of n
# points in a box, about 0.7 sqrt(n A), never below the half perimeter.
proc pin_capacitance {master pin} {
  global pin_capacitances
  set key $master/$pin
  if {![info exists pin_capacitances($key)]} {
    set pin_capacitances($key) [get_property [lindex [get_lib_pins */$key] 0] capacitance]
  }
  return $pin_capacitances($key)
}

proc net_load {driver_point points pin_load} {
  global tree_wire_capacitance
  lappend points $driver_point
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set width [expr {([lindex $xs end] - [lindex $xs 0]) / 1000.0}]
  set height [expr {([lindex $ys end] - [lindex $ys 0]) / 1000.0}]
  set wire [expr {max($width + $height, 0.7 * sqrt([llength $points] * $width * $height))}]
  return [expr {$pin_load + $wire * $tree_wire_capacitance}]
}

proc sinks_load {driver_point items} {
  set pin_load 0.0
  foreach item $items {
    set iterm [lindex $item 1]
    set pin_load [expr {$pin_load + [pin_capacitance [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]}]
  }
  return [net_load $driver_point [item_points $items] $pin_load]
}

# A leaf cluster is halved again while its estimated load is over the
# limit, since a clkinv_16 on a widely spread cluster missed the clock slew
# at tt through the resistance of its lower-layer wire.
proc split_by_load {items limit load_limit} {
  set clusters {}
  foreach cluster [split_items $items $limit] {
    set load [sinks_load [centroid [item_points $cluster]] $cluster]
    if {$load <= $load_limit || [llength $cluster] < 2} {
      lappend clusters $cluster
      continue
    }
    set half [expr {([llength $cluster] + 1) / 2}]
    lappend clusters {*}[split_by_load $cluster $half $load_limit]
  }
  return $clusters
}

# LEAVES AND MIDDLE STAGE
# Every sink group (the flops of one clock gate, or a cluster of ungated
# flops and SRAM clock pins) gets the same two stages below its driver: a
# middle stage beside the driver and one leaf cell per cluster of sinks. The
# driver is then placed at the centre of its leaves. A middle inverter that
# drove 11 to 17 leaves spread over its group left them 0.40 to 0.46 ns of
# input slew at tt on the routed wire, which the ECO mended by splitting
# the middle there, so that the new nets were routed with met1 to met3 open
# (signoff_18). A group with more than tree_middle_leaves leaves now splits
# them here into parts of at most tree_part_leaves, cut along the longer
# side of the leaves' spread, and each part gets a middle cell of its own
# on the same input: the first is the group's middle, the others its twins. The group's record keeps its
# leaves, middle cells and each part's leaf points and load for balancing.
proc middle_parts {leaf_items} {
  global tree_middle_leaves tree_part_leaves
  set count [llength $leaf_items]
  if {$count <= $tree_middle_leaves} {
    return [list $leaf_items]
  }
  set parts [expr {($count + $tree_part_leaves - 1) / $tree_part_leaves}]
  set xs [lsort -integer [lmap item $leaf_items {lindex $item 0 0}]]
  set ys [lsort -integer [lmap item $leaf_items {lindex $item 0 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index [list 0 $axis] $leaf_items]
  set result {}
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {($count * $part) / $parts}]
    set last [expr {($count * ($part + 1)) / $parts - 1}]
    lappend result [lrange $sorted $first $last]
  }
  return $result
}

proc middle_name {name part} {
  return [expr {$part == 0 ? "${name}_middle" : "${name}_middle_twin$part"}]
}

proc build_group {name driver output_net sinks load_limit} {
  global tree_leaf_sinks tree_leaf_sizes tree_middle_sizes tree_groups
  set items {}
  foreach iterm $sinks {
    lappend items [list [pin_point $iterm] $iterm]
  }

  set leaves {}
  set leaf_items {}
  set index 0
  foreach cluster [split_by_load $items $tree_leaf_sinks $load_limit] {
    lassign [centroid [item_points $cluster]] x y
    set load [sinks_load [list $x $y] $cluster]
    set leaf [tree_cell ${name}_leaf_$index [size_for $load $tree_leaf_sizes] $x $y]
    set leaf_net [tree_net ${name}_leaf_$index]
    foreach item $cluster {
      set iterm [lindex $item 1]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    [output_pin $leaf] connect $leaf_net
    lappend leaves $leaf
    lappend leaf_items [list [list $x $y] $leaf]
    incr index
  }

  lassign [free_point {*}[centroid [item_points $leaf_items]]] x y
  set middles {}
  set part_points {}
  set part_loads {}
  set part 0
  foreach items [middle_parts $leaf_items] {
    set points [item_points $items]
    set leaf_load 0.0
    foreach item $items {
      set leaf [lindex $item 1]
      set leaf_load [expr {$leaf_load + [pin_capacitance [[$leaf getMaster] getName] [[[input_pin $leaf] getMTerm] getName]]}]
    }
    set load [net_load [list $x $y] $points $leaf_load]
    set middle_name [middle_name $name $part]
    set middle [tree_cell $middle_name [size_for $load $tree_middle_sizes] $x $y]
    [input_pin $middle] connect $output_net
    set middle_net [tree_net $middle_name]
    [output_pin $middle] connect $middle_net
    foreach item $items {
      [input_pin [lindex $item 1]] connect $middle_net
    }
    lappend middles $middle
    lappend part_points $points
    lappend part_loads $leaf_load
    incr part
  }
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  lappend tree_groups [list $name $driver $leaves $middles $part_points $part_loads]
  return [list $x $y]
}

# UPPER TREE
# The group drivers are split at the median of the longer side, level by
# level, with an inverter at the centre of every subset. All taps are at the
# same depth, so every path passes the same number of inverters. The cells
# are listed from the root down to the taps.
proc build_upper {name entries depth} {
  global tree_upper_masters
  set master [lindex $tree_upper_masters end-$depth]
  set points {}
  foreach entry $entries {
    lappend points [lindex $entry 0]
  }
  lassign [centroid $points] x y
  if {$depth == 0} {
    set tap [tree_cell $name $master $x $y]
    set net [tree_net $name]
    [output_pin $tap] connect $net
    foreach entry $entries {
      [lindex $entry 1] connect $net
    }
    return [list [input_pin $tap] $x $y]
  }

  set limit [expr {([llength $entries] + 1) / 2}]
  set children {}
  set index 0
  foreach part [split_items $entries $limit] {
    lappend children [build_upper $name$index $part [expr {$depth - 1}]]
    incr index
  }

  set node [tree_cell $name $master $x $y]
  set net [tree_net $name]
  [output_pin $node] connect $net
  foreach child $children {
    [lindex $child 0] connect $net
  }
  return [list [input_pin $node] $x $y]
}

# WHOLE TREE
proc build_clock_tree {port} {
  global tree_keepouts tree_core tree_ungated_sinks tree_port_masters tree_leaf_load tree_ungated_load
  global tree_upper_masters tree_middle_sizes tree_leaf_sizes tree_stand_in_master
  global tree_groups
  set tree_groups {}

  # Polarity
  # Every path from the port to a clock pin must pass an even number of
  # inverters, and balancing may move a gate only by whole inverter pairs.
  set inversions 0
  set lower {}
  foreach {limit master} [concat $tree_middle_sizes $tree_leaf_sizes] {
    lappend lower [regexp {inv} $master]
  }
  if {[llength [lsort -unique $lower]] != 1} {
    error "middle and leaf cells of the $port tree mix inverters and buffers"
  }
  foreach master [concat [lindex $tree_middle_sizes 1] [lindex $tree_leaf_sizes 1] $tree_port_masters $tree_upper_masters] {
    incr inversions [regexp {inv} $master]
  }
  if {$inversions % 2} {
    error "the $port tree would pass $inversions inverters"
  }

  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set tree_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set tree_keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set halo [$inst getHalo]
      if {$halo eq "NULL"} {
        lappend tree_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lappend tree_keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
          [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
      }
    }
  }

  set bterm [$block findBTerm $port]
  set root_net [$bterm getNet]
  set gates {}
  set ungated {}
  foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {__s?dlclkp_} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gates $inst
    } else {
      lappend ungated $iterm
    }
  }

  # Gated groups
  set entries {}
  foreach gate $gates {
    set output_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    regsub -all {[^A-Za-z0-9_]+} [$gate getName] _ gate_name
    set point [build_group ${port}_$gate_name $gate $output_net $sinks $tree_leaf_load]
    lappend entries [list $point [$gate findITerm CLK]]
  }

  # Ungated groups
  # A buffer stands in for the clock gate, so that these flops and the SRAM
  # clock pins pass the same number of stages as the gated flops. Each SRAM
  # clock pin is a group of its own, because the pins lie on the macro
  # edges, away from the logic.
  set flops {}
  set clusters {}
  foreach iterm $ungated {
    set item [list [pin_point $iterm] $iterm]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend clusters [list $item]
    } else {
      lappend flops $item
    }
  }
  set clusters [concat $clusters [split_items $flops $tree_ungated_sinks]]
  set index 0
  foreach cluster $clusters {
    lassign [centroid [item_points $cluster]] x y
    set stand_in [tree_cell ${port}_ungated_$index $tree_stand_in_master $x $y]
    set stand_in_net [tree_net ${port}_ungated_$index]
    [output_pin $stand_in] connect $stand_in_net
    set sinks {}
    foreach item $cluster {
      set iterm [lindex $item 1]
      $iterm disconnect
      $iterm connect $stand_in_net
      lappend sinks $iterm
    }
    set point [build_group ${port}_ungated_$index $stand_in $stand_in_net $sinks $tree_ungated_load]
    lappend entries [list $point [input_pin $stand_in]]
    incr index
  }

  # Taps and port
  # The port inverters stand beside the pin, so that the port's own driver
  # sees one short net and the last of them drives the wire to the centre.
  set depth [expr {[llength $tree_upper_masters] - 1}]
  set top_input [lindex [build_upper ${port}_upper_ $entries $depth] 0]
  set box [$bterm getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [$core yMin]
  set net $root_net
  set index 0
  foreach master $tree_port_masters {
    set inst [tree_cell ${port}_port_$index $master $port_x $port_y]
    set net [tree_stage $inst $net]
    incr index
  }
  $top_input connect $net
  return [llength $entries]
}

# GATES AT THE TAPS
# Each clock gate and its middle cells move to the tap that feeds them, so
# that the long wire to the flops lies below the gate and stops with it.
# Each middle cell is sized again for its new load. Where each stood before
# is kept, for groups that are later moved up the tree.
# Where a group's middle cells stand, and their masters.
proc middles_at {middles} {
  set places {}
  foreach middle $middles {
    lappend places [list [$middle getLocation] [[$middle getMaster] getName]]
  }
  return $places
}

proc middles_to {middles places} {
  set db [ord::get_db]
  foreach middle $middles place $places {
    lassign $place location master
    $middle setLocation {*}$location
    $middle swapMaster [$db findMaster $master]
  }
}

proc gates_to_taps {} {
  global tree_groups tree_middle_sizes tree_home
  set db [ord::get_db]
  set tree_home [dict create]
  set moved 0
  foreach group $tree_groups {
    lassign $group name driver leaves middles part_points part_loads
    if {[$driver findITerm GCLK] eq "NULL"} {
      continue
    }
    dict set tree_home $name [list [$driver getLocation] [middles_at $middles]]
    set tap [net_driver [[$driver findITerm CLK] getNet]]
    lassign [$tap getLocation] x y
    foreach inst [concat [list $driver] $middles] {
      $inst setLocation $x $y
    }
    foreach middle $middles points $part_points leaf_load $part_loads {
      set load [net_load [list $x $y] $points $leaf_load]
      $middle swapMaster [$db findMaster sky130_fd_sc_hd__[size_for $load $tree_middle_sizes]]
    }
    incr moved
  }
  return $moved
}

# BALANCING
# A group ends at the latest output of its leaves, on the parasitics of the
# placement.
proc group_arrival {leaves} {
  set arrival -1e30
  foreach leaf $leaves {
    set pin [get_pins [$leaf getName]/[[[output_pin $leaf] getMTerm] getName]]
    set arrival [expr {max($arrival, [get_property $pin arrival_max_rise])}]
  }
  return $arrival
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc driver_input {driver} {
  set input [$driver findITerm CLK]
  if {$input eq "NULL"} {
    set input [input_pin $driver]
  }
  return $input
}

# The latest groups move two inverters up the tree, which keeps their
# polarity and saves about two stage delays, so that heavy groups do not set
# the insertion delay. A moved group's gate and middle cells go back beside
# its flops, since the long wire from the upper node then carries the
# group's clock without two stages. Groups are taken in the order of their
# arrivals with every gate beside its flops, which ranks them by their own
# load. The extra load on an upper node slows every group below it, so with
# the gates at their taps the first tree_advance_limit groups in that order
# move one at a time, the latest arrival is read after each move, and the
# moves after the lowest latest arrival are undone. A move that makes the
# latest arrival later is kept until then, since the groups that share its
# upper node may move next: taken alone, each move that did not lower the
# latest arrival undone at once, the moves stopped at 3.583 ns and 3.634 ns
# on two placements where the prefix reached 3.525 ns and 3.428 ns.
proc group_arrivals {} {
  global tree_groups
  estimate_parasitics -placement
  set arrivals {}
  foreach group $tree_groups {
    lappend arrivals [list [group_arrival [lindex $group 2]] [lindex $group 0]]
  }
  return [lsort -real -decreasing -index 0 $arrivals]
}

proc advance_group {group} {
  global tree_home
  lassign $group name driver leaves middles
  set input [driver_input $driver]
  set tap [net_driver [$input getNet]]
  set node [net_driver [[input_pin $tap] getNet]]
  if {$node eq "NULL" || [regexp {inv} [[$tap getMaster] getName]] != [regexp {inv} [[$node getMaster] getName]]} {
    return ""
  }
  set undo [list $group [$input getNet]]
  $input disconnect
  $input connect [[input_pin $node] getNet]
  if {[dict exists $tree_home $name]} {
    lappend undo [$driver getLocation] [middles_at $middles]
    lassign [dict get $tree_home $name] driver_home middles_home
    $driver setLocation {*}$driver_home
    middles_to $middles $middles_home
  }
  return $undo
}

proc undo_advance {undo} {
  lassign $undo group old_net driver_at middles_at
  lassign $group name driver leaves middles
  set input [driver_input $driver]
  $input disconnect
  $input connect $old_net
  if {$driver_at ne ""} {
    $driver setLocation {*}$driver_at
    middles_to $middles $middles_at
  }
}

proc advance_groups {order} {
  global tree_groups tree_advanced tree_advance_limit
  set tree_advanced {}
  set by_name [dict create]
  foreach group $tree_groups {
    dict set by_name [lindex $group 0] $group
  }
  set_propagated_clock [all_clocks]
  set first [lindex [group_arrivals] 0 0]
  set best $first
  set best_count 0
  set latests {}
  set stack {}
  set tried 0
  foreach entry $order {
    if {[incr tried] > $tree_advance_limit} {
      break
    }
    set name [lindex $entry 1]
    set undo [advance_group [dict get $by_name $name]]
    if {$undo eq ""} {
      continue
    }
    lappend stack $undo
    lappend tree_advanced $name
    set latest [lindex [group_arrivals] 0 0]
    lappend latests [format %.3f $latest]
    if {$latest < $best} {
      set best $latest
      set best_count [llength $stack]
    }
  }
  while {[llength $stack] > $best_count} {
    undo_advance [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set tree_advanced [lrange $tree_advanced 0 end-1]
  }
  set latest [lindex [group_arrivals] 0 0]
  puts [format "clk advance: latest %.3f ns with every gate at its tap; after each move: %s; %d kept, latest %.3f ns" \
    $first [join $latests " "] [llength $tree_advanced] $latest]
  return [llength $tree_advanced]
}

# Groups that end early get buffers between their driver and the middle
# cells, until the end of every group lies within the window below the
# latest. Below a clock gate the buffers stop with the gate. An ungated
# group's buffers toggle while the stream is stalled: in signoff_19 the 34
# of them drew 0.256 mW of the 5.458 mW idle figure, as many clkbuf_4. A
# clkbuf_1 spends about a third of a clkbuf_4's internal energy a toggle,
# and with the 2 fF of the next buffer's input it is about as fast, but
# into a middle inverter it slows with the inverter's size (0.27 ns into a
# clkinv_4's 10 fF at ss, 0.62 ns into a clkinv_16's 38 fF; a clkbuf_4 0.28
# and 0.33 ns). So an ungated group's chain is of clkbuf_1 but for the
# buffer that drives the middle cells, which is sized to their inputs
# (ungated_pad_masters). The count comes from an estimate of the stage
# delay, so each ungated group's stage delay is read once its buffers
# stand, and its count is set again.
proc ungated_pad_masters {middles} {
  global tree_ungated_pad_master
  set size 0
  foreach middle $middles {
    regexp {_(\d+)$} [[$middle getMaster] getName] -> strength
    incr size $strength
  }
  set bottom [expr {$size <= 4 ? "clkbuf_1" : $size <= 8 ? "clkbuf_2" : "clkbuf_4"}]
  set net [[input_pin [lindex $middles 0]] getNet]
  set master $bottom
  while {[set pad [net_driver $net]] ne "NULL" && [regexp {_pad_\d+$} [$pad getName]]} {
    $pad swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$master]
    set master $tree_ungated_pad_master
    set net [[input_pin $pad] getNet]
  }
}

proc pad_stage {name middles pad_name master} {
  set net [[input_pin [lindex $middles 0]] getNet]
  foreach middle $middles {
    [input_pin $middle] disconnect
  }
  lassign [[lindex $middles 0] getLocation] x y
  set pad [tree_cell $pad_name $master $x $y]
  set net [tree_stage $pad $net]
  foreach middle $middles {
    [input_pin $middle] connect $net
  }
}

proc unpad_stage {middles} {
  set net [[input_pin [lindex $middles 0]] getNet]
  set pad [net_driver $net]
  if {$pad eq "NULL" || ![regexp {_pad_\d+$} [$pad getName]]} {
    return 0
  }
  set upper [[input_pin $pad] getNet]
  foreach middle $middles {
    [input_pin $middle] disconnect
  }
  [input_pin $pad] disconnect
  [output_pin $pad] disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
  foreach middle $middles {
    [input_pin $middle] connect $upper
  }
  return 1
}

proc balance_clock_tree {} {
  global tree_groups tree_pad_master tree_pad_delay tree_window
  global tree_ungated_pad_master tree_ungated_pad_delay
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set arrivals {}
  foreach group $tree_groups {
    lappend arrivals [group_arrival [lindex $group 2]]
  }
  set target [tcl::mathfunc::max {*}$arrivals]
  set pads 0
  foreach group $tree_groups arrival $arrivals {
    lassign $group name driver leaves middles
    set deficit [expr {$target - $arrival}]
    if {$deficit <= $tree_window} {
      continue
    }
    set ungated [regexp {_ungated_\d+$} $name]
    set master [expr {$ungated ? $tree_ungated_pad_master : $tree_pad_master}]
    set delay [expr {$ungated ? $tree_ungated_pad_delay : $tree_pad_delay}]
    set count [expr {int(ceil(($deficit - $tree_window) / $delay))}]
    for {set i 0} {$i < $count} {incr i} {
      pad_stage $name $middles ${name}_pad_[incr pads] $master
    }
    if {$ungated} {
      ungated_pad_masters $middles
    }
  }
  # The ungated groups' stage delay is read from their new arrivals, and
  # each gets the count that ends it within the window and not after the
  # latest, where one exists, or else the largest that does not end after it.
  estimate_parasitics -placement
  set trimmed 0
  set added 0
  foreach group $tree_groups arrival $arrivals {
    lassign $group name driver leaves middles
    if {![regexp {_ungated_\d+$} $name] || $target - $arrival <= $tree_window} {
      continue
    }
    set deficit [expr {$target - $arrival}]
    set count [expr {int(ceil(($deficit - $tree_window) / $tree_ungated_pad_delay))}]
    set stage [expr {([group_arrival $leaves] - $arrival) / $count}]
    set fit [expr {max(0, min(int(floor($deficit / $stage)), int(ceil(($deficit - $tree_window) / $stage))))}]
    puts [format "clk balancing: %s %.3f ns early, %d buffers of %.3f ns each, %d kept" $name $deficit $count $stage $fit]
    for {} {$count > $fit} {incr count -1} {
      unpad_stage $middles
      incr trimmed
    }
    for {} {$count < $fit} {incr count} {
      pad_stage $name $middles ${name}_pad_[incr pads] $tree_ungated_pad_master
      incr added
    }
    ungated_pad_masters $middles
  }
  puts "clk balancing: ungated groups read again, $trimmed buffers removed, $added added"
  return [list $target [expr {$pads - $trimmed}]]
}
