# RETIRED: the ECO's middle split, as it stood in flow/eco.tcl at commit
# 3b17ed7 (runs signoff_16 to signoff_18), where it ran after the clock
# balance and the clock drivers' upsizing, on the list `upsized` read from
# build/final/clock_drivers.txt. The tree stage now gives no middle cell
# more than eight leaves (flow/clock_tree_build.tcl, LEAVES AND MIDDLE
# STAGE), so this split had nothing left to do. It is kept for the record;
# neither the build nor CI reads this file.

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
