source flow/common.tcl
source [file join [file dirname [info script]] check_common.tcl]

set database [expr {[info exists ::env(COMPLIANCE_DB)] ? $::env(COMPLIANCE_DB) : "build/final/depth_cal.odb"}]
set report_file [expr {[info exists ::env(COMPLIANCE_REPORT)] ? $::env(COMPLIANCE_REPORT) : "build/checks/compliance.rpt"}]
set liberty $kit_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib

# RULES
# Pin access on a clock trunk is any met1 to met3 wire that lies wholly
# within pin_reach of a pin of the same net. That holds the via stack and
# a jog of a few met4 pitches to the nearest met4 track, and no more.
set pin_reach 5.0
set trunk_layers {met4 met5}
set access_layers {li1 met1 met2 met3}
set signal_layers {met1 met2 met3 met4}
set padded_pins 5
set padding_sites 1
set band_base 15.0
set band_height 10.0
set band_pitch 40.0
set band_layers {via4 met5}

proc give_up {text} {
  puts "compliance: FAIL, $text"
  exit 1
}

if {![file exists $database]} {
  give_up "no database at $database"
}
read_db $database
read_slow_corner
read_constraints
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set cells [read_kit_cells $liberty]
set samples [dict create]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc note {item text} {
  global samples
  if {![dict exists $samples $item] || [llength [dict get $samples $item]] < 20} {
    dict lappend samples $item $text
  }
}

# BANDS
set band_low [expr {[$die yMin] + round($band_base * $dbu)}]
set band_span [expr {round($band_height * $dbu)}]
set band_step [expr {round($band_pitch * $dbu)}]
set band_count [expr {([$die yMax] - $band_low + $band_step - 1) / $band_step}]
if {$band_count < 1} {
  give_up "the die is too low for a band"
}

# A box enters a band when it overlaps one by more than an edge.
proc in_band {y0 y1} {
  global band_low band_span band_step die
  set first [expr {int(floor(double($y0 - $band_low - $band_span) / $band_step)) + 1}]
  set last [expr {int(ceil(double($y1 - $band_low) / $band_step)) - 1}]
  set first [expr {max($first, 0)}]
  return [expr {$first <= $last && $band_low + $first * $band_step < [$die yMax]}]
}

set band_hits [dict create wires 0 vias 0 special 0 pins 0 obstructions 0 cells 0 fill 0]
proc band_box {kind layer x0 y0 x1 y1 what} {
  global band_layers band_hits
  if {$layer in $band_layers && [in_band $y0 $y1]} {
    dict incr band_hits $kind
    note bands [format "%s %s on %s at (%.2f %.2f) (%.2f %.2f)" $kind $what $layer \
      [um $x0] [um $y0] [um $x1] [um $y1]]
  }
}

# Layer boxes of a via placed at x y.
proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  return $boxes
}

# CLOCK TRUNKS
# A trunk net drives a buffer, an inverter or a clock gate of a clock tree.
# Nets that drive only register and macro clock pins are leaf nets and are
# routed as signals.
set trunk_nets [dict create]
set leaf_nets [dict create]
set unexpected {}
dict for {port clock} [clock_ports] {
  set tree [walk_clock_tree $block $cells $port]
  foreach item [dict get $tree nets] {
    lassign $item net depth gated tree_sinks
    if {$tree_sinks > 0} {
      dict set trunk_nets [$net getName] $net
    } else {
      dict set leaf_nets [$net getName] $net
    }
  }
  foreach sink [dict get $tree sinks] {
    if {[lindex $sink 1] eq "unexpected"} {
      lappend unexpected [sink_name [lindex $sink 0]]
    }
  }
}
if {[llength $unexpected]} {
  give_up "a clock reaches pins that are no clock pins: [join [lrange $unexpected 0 9] {, }]"
}
if {![dict size $trunk_nets]} {
  give_up "no clock trunk net found"
}

proc layer_length {layer} {
  global trunk_length
  return [expr {[dict exists $trunk_length $layer] ? [dict get $trunk_length $layer] : 0.0}]
}

proc pin_boxes {net} {
  global dbu pin_reach
  set reach [expr {round($pin_reach * $dbu)}]
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  return $boxes
}

proc inside_any {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 >= $bx0 && $y0 >= $by0 && $x1 <= $bx1 && $y1 <= $by1} {
      return 1
    }
  }
  return 0
}

# ROUTED WIRES
set trunk_length [dict create]
set access_length 0
set trunk_faults [dict create]
set trunk_unrouted 0
set signal_faults [dict create]
set signal_routed 0
set signal_unrouted 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set path_iterator [odb::dbWirePathItr]
foreach net [$block getNets] {
  set type [$net getSigType]
  set supply [expr {$type in {POWER GROUND}}]
  set name [$net getName]
  set trunk [dict exists $trunk_nets $name]
  set wire [$net getWire]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$wire eq "NULL"} {
    if {$trunk} {
      incr trunk_unrouted
      dict set trunk_faults $name "not routed"
      note trunks "$name: not routed"
    } elseif {!$supply && $pins > 1} {
      incr signal_unrouted
    }
    continue
  }
  if {!$trunk && !$supply} {
    incr signal_routed
  }
  set boxes [expr {$trunk ? [pin_boxes $net] : {}}]
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        set top [[$via getTopLayer] getName]
        foreach box [via_boxes $via $x $y] {
          band_box vias {*}$box $name
        }
        if {!$trunk && !$supply && $top ni $signal_layers} {
          dict incr signal_faults $name
          note signals "$name: via to $top"
        }
        continue
      }
      set layer [[$shape getTechLayer] getName]
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      band_box wires $layer $x0 $y0 $x1 $y1 $name
      set length [um [$shape getLength]]
      if {$trunk} {
        if {$layer in $trunk_layers} {
          dict set trunk_length $layer [expr {[layer_length $layer] + $length}]
        } elseif {[inside_any $boxes $x0 $y0 $x1 $y1]} {
          set access_length [expr {$access_length + $length}]
        } else {
          dict set trunk_length $layer [expr {[layer_length $layer] + $length}]
          dict set trunk_faults $name "wire on $layer away from its pins"
          note trunks [format "%s: %.2f um on %s at (%.2f %.2f) (%.2f %.2f)" $name $length $layer \
            [um $x0] [um $y0] [um $x1] [um $y1]]
        }
      } elseif {!$supply && $layer ni $signal_layers} {
        dict incr signal_faults $name
        note signals [format "%s: %.2f um on %s" $name $length $layer]
      }
    }
  }
}

# SUPPLY WIRES, PINS, OBSTRUCTIONS, FILL
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach layer_box [via_boxes $via $x $y] {
          band_box special {*}$layer_box [$net getName]
        }
      } else {
        band_box special [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      band_box pins [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]
      if {[$bterm getSigType] ni {POWER GROUND} && [[$box getTechLayer] getName] ni $signal_layers} {
        dict incr signal_faults [$bterm getName]
        note signals "[$bterm getName]: pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
# Routing blockages are not drawn. The ones on met5 hold the bands for the
# router and leave the database only where the abstract is written, which
# the abstract's own check judges.
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "met5"} {
    band_box obstructions [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] obstruction
  }
}
foreach fill [$block getFills] {
  set rect [$fill getRect]
  band_box fill [[$fill getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] fill
}

# CELL SHAPES
# Pins and obstructions of each master on the band layers, placed by the
# instance's orientation about the lower left corner of its outline.
proc master_band_boxes {master} {
  global band_layers
  set boxes {}
  set sources [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend sources {*}[$mpin getGeometry]
    }
  }
  foreach box $sources {
    if {[$box isVia]} {
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        continue
      }
      lassign [$box getViaXY] x y
      foreach layer_box [via_boxes $via $x $y] {
        if {[lindex $layer_box 0] in $band_layers} {
          lappend boxes $layer_box
        }
      }
    } elseif {[[$box getTechLayer] getName] in $band_layers} {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc orient_point {orientation x y} {
  switch $orientation {
    R0 { return [list $x $y] }
    R90 { return [list [expr {-$y}] $x] }
    R180 { return [list [expr {-$x}] [expr {-$y}]] }
    R270 { return [list $y [expr {-$x}]] }
    MY { return [list [expr {-$x}] $y] }
    MX { return [list $x [expr {-$y}]] }
    MXR90 { return [list $y $x] }
    MYR90 { return [list [expr {-$y}] [expr {-$x}]] }
  }
  error "unknown orientation $orientation"
}

set master_boxes [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set boxes [master_band_boxes $master]
    if {[llength $boxes]} {
      dict set master_boxes [$master getName] $boxes
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $master_boxes [$master getName]]} {
    continue
  }
  set orientation [$inst getOrient]
  lassign [orient_point $orientation [$master getWidth] [$master getHeight]] corner_x corner_y
  set shift_x [expr {[[$inst getBBox] xMin] - min(0, $corner_x)}]
  set shift_y [expr {[[$inst getBBox] yMin] - min(0, $corner_y)}]
  foreach box [dict get $master_boxes [$master getName]] {
    lassign $box layer x0 y0 x1 y1
    lassign [orient_point $orientation $x0 $y0] ax ay
    lassign [orient_point $orientation $x1 $y1] bx by
    band_box cells $layer [expr {min($ax, $bx) + $shift_x}] [expr {min($ay, $by) + $shift_y}] \
      [expr {max($ax, $bx) + $shift_x}] [expr {max($ay, $by) + $shift_y}] [$inst getName]
  }
}

# PADDING
# A cell with five or more signal pins needs one free site on each side in
# its row. A neighbour without signal pins (tap, filler, decap) takes no via,
# so it does not count, and neither does the edge of the row.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_y [[$block getCoreArea] yMin]
set gap [expr {$padding_sites * $site_width}]
set rows [dict create]
set padded_masters [dict create]
dict for {name cell} $cells {
  if {[llength [dict get $cell pins]] >= $padded_pins} {
    dict set padded_masters $name 1
  }
}
set signal_masters [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $signal_masters $name]} {
    set count 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr count
      }
    }
    dict set signal_masters $name $count
  }
  if {[dict get $signal_masters $name] == 0} {
    continue
  }
  set box [$inst getBBox]
  set padded [expr {[$master isCore] && [dict exists $padded_masters $name]}]
  set first [expr {([$box yMin] - $core_y) / $row_height}]
  set last [expr {([$box yMax] - $core_y - 1) / $row_height}]
  for {set row $first} {$row <= $last} {incr row} {
    dict lappend rows $row [list [$box xMin] [$box xMax] $padded [$inst getName]]
  }
}
set padded_count 0
set padding_faults 0
dict for {row members} $rows {
  set members [lsort -integer -index 0 $members]
  set count [llength $members]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $members $index] x0 x1 padded name
    if {!$padded} {
      continue
    }
    incr padded_count
    set sides {}
    if {$index > 0 && [lindex $members $index-1 1] > $x0 - $gap} {
      lappend sides "left of $name: [lindex $members $index-1 3]"
    }
    if {$index < $count - 1 && [lindex $members $index+1 0] < $x1 + $gap} {
      lappend sides "right of $name: [lindex $members $index+1 3]"
    }
    if {[llength $sides]} {
      incr padding_faults
      foreach side $sides {
        note padding $side
      }
    }
  }
}
if {$padded_count == 0} {
  give_up "no placed cell has $padded_pins or more signal pins"
}

# ITEMS
set trunk_total 0.0
foreach layer $trunk_layers {
  set trunk_total [expr {$trunk_total + [layer_length $layer]}]
}
set trunk_routed [expr {[dict size $trunk_nets] - $trunk_unrouted}]
set items {}
if {$trunk_routed == 0} {
  lappend items [list trunks "clock trunk nets on met4 and met5 beyond pin access" \
    "[dict size $trunk_nets] nets, none routed" "cannot judge"]
} else {
  lappend items [list trunks "clock trunk nets on met4 and met5 beyond pin access" \
    [format "%d nets, %.0f um on met4/met5, %.0f um pin access" [dict size $trunk_nets] $trunk_total $access_length] \
    [dict size $trunk_faults]]
}
lappend items [list padding "one free site each side of cells with $padded_pins or more signal pins" \
  "$padded_count cells" $padding_faults]
set band_total [tcl::mathop::+ {*}[dict values $band_hits]]
lappend items [list bands "no block shape on [join $band_layers /] in the met5 bands" \
  "$band_count bands" $band_total]
if {$signal_routed == 0} {
  lappend items [list signals "signal nets on met1 to met4 only" "no signal net routed" "cannot judge"]
} else {
  lappend items [list signals "signal nets on met1 to met4 only" "$signal_routed routed nets" [dict size $signal_faults]]
}

# REPORT
set channel [open $report_file w]
puts $channel "Compliance with the manufacturability rules, [file tail $database]"
puts $channel "Generated by scripts/compliance.tcl (make check-compliance); not to be edited by hand."
puts $channel ""
puts $channel [format "%-8s %-66s %-52s %s" item rule measured violations]
foreach item $items {
  puts $channel [format "%-8s %-66s %-52s %s" {*}$item]
}
puts $channel ""
puts $channel "Clock trunk wire by layer (um), pin access within $pin_reach um of a pin of the net"
foreach layer [concat $access_layers $trunk_layers] {
  puts $channel [format "  %-6s %12.1f" $layer [layer_length $layer]]
}
puts $channel [format "  %-6s %12.1f" access $access_length]
puts $channel "Band shapes by kind: [join [lmap {kind count} $band_hits {string cat $kind " " $count}] {, }]"
puts $channel "Bands: y = [format %.0f $band_base] + [format %.0f $band_pitch] k to\
  [format %.0f [expr {$band_base + $band_height}]] + [format %.0f $band_pitch] k um from the lower die edge, k = 0 to [expr {$band_count - 1}]"
puts $channel "Leaf clock nets, checked as signals: [dict size $leaf_nets]"
puts $channel "Unrouted signal nets: $signal_unrouted, unrouted trunk nets: $trunk_unrouted"
dict for {item lines} $samples {
  puts $channel ""
  puts $channel "First violations, $item:"
  foreach line $lines {
    puts $channel "  $line"
  }
}
close $channel

set channel [open $report_file r]
puts [read $channel]
close $channel

# SUMMARY
set failed 0
set counts {}
foreach item $items {
  lassign $item key rule measured violations
  if {$violations ne "0"} {
    set failed 1
  }
  lappend counts "$key $violations"
}
puts "compliance: [expr {$failed ? "FAIL" : "PASS"}], violations: [join $counts {, }], report $report_file"
exit $failed
