# CLOCK TRUNKS
# A trunk net drives a buffer, an inverter or a clock gate of a clock tree,
# traced from the clock ports. Nets that drive only register and macro clock
# pins are leaf nets and route as signals.
proc tree_cell_master {master} {
  return [regexp {__(clkinv|clkbuf|inv|buf|s?dlclkp)_} $master]
}

proc trunk_nets {} {
  set block [ord::get_db_block]
  set trunks {}
  set front {}
  foreach port {clk clk_temp} {
    lappend front [[$block findBTerm $port] getNet]
  }
  set seen [dict create]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set trunk 0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![tree_cell_master [[$inst getMaster] getName]]} {
          continue
        }
        if {[[$iterm getMTerm] getName] ni {A CLK}} {
          continue
        }
        set trunk 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
      if {$trunk} {
        lappend trunks $net
      }
    }
    set front $next
  }
  return $trunks
}

proc net_pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# BLOCKAGE OUTSIDE WINDOWS
# The core minus the windows, as rectangles: the windows cut the core into
# horizontal strips, each strip keeps what no window covers, and equal
# intervals of neighbouring strips merge.
proc window_complement {area windows} {
  lassign $area ax0 ay0 ax1 ay1
  set ys [list $ay0 $ay1]
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    lappend ys [expr {max($ay0, min($ay1, $y0))}] [expr {max($ay0, min($ay1, $y1))}]
  }
  set ys [lsort -integer -unique $ys]
  set windows [lsort -integer -index 1 $windows]
  set boxes {}
  set open [dict create]
  for {set i 0} {$i < [llength $ys] - 1} {incr i} {
    set ya [lindex $ys $i]
    set yb [lindex $ys $i+1]
    set covers {}
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {$y0 > $ya} {
        break
      }
      if {$y1 >= $yb} {
        lappend covers [list [expr {max($x0, $ax0)}] [expr {min($x1, $ax1)}]]
      }
    }
    set free {}
    set x $ax0
    foreach cover [lsort -integer -index 0 $covers] {
      lassign $cover c0 c1
      if {$c0 > $x} {
        lappend free "$x $c0"
      }
      set x [expr {max($x, $c1)}]
    }
    if {$x < $ax1} {
      lappend free "$x $ax1"
    }
    set still [dict create]
    foreach interval $free {
      dict set still $interval [expr {[dict exists $open $interval] ? [dict get $open $interval] : $ya}]
    }
    dict for {interval start} $open {
      if {![dict exists $still $interval]} {
        lappend boxes [list [lindex $interval 0] $start [lindex $interval 1] $ya]
      }
    }
    set open $still
  }
  dict for {interval start} $open {
    lappend boxes [list [lindex $interval 0] $start [lindex $interval 1] $ay1]
  }
  return $boxes
}

# KEEP-OUT
# The router takes a block-level routing blockage as a cost only and ran
# trunks across it, so a blocked area is the obstruction of a cover cell
# as large as the die, which the router must not short.
proc keepout_create {layer_boxes {name trunk_keepout}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set lib [odb::dbLib_create $db $name [$db getTech] /]
  set master [odb::dbMaster_create $lib $name]
  $master setType COVER
  $master setWidth [$die dx]
  $master setHeight [$die dy]
  foreach {name boxes} $layer_boxes {
    set layer [[$db getTech] findLayer $name]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      odb::dbBox_create $master $layer [expr {$x0 - [$die xMin]}] [expr {$y0 - [$die yMin]}] \
        [expr {$x1 - [$die xMin]}] [expr {$y1 - [$die yMin]}]
    }
  }
  $master setFrozen
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [$die xMin] [$die yMin]
  $inst setPlacementStatus FIRM
  return [list $inst $lib]
}

proc keepout_destroy {keepout} {
  lassign $keepout inst lib
  odb::dbInst_destroy $inst
  odb::dbLib_destroy $lib
}

# TRUNK GUIDES
# Each trunk gets a via stack from every pin up to met5 and its bounding box
# on met4 and met5, so that the router can lift it off the lower layers,
# where the global router put the shortest trunks. The box reaches about a
# band pitch up and down, since a short trunk inside a band row finds met5
# only beyond the band and the straps.
proc add_trunk_guides {net} {
  set tech [[ord::get_db] getTech]
  set stack {}
  foreach name {met1 met2 met3 met4 met5} {
    lappend stack [$tech findLayer $name]
  }
  set boxes [net_pin_boxes $net]
  set step 6900
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set gx0 [expr {($x0 / $step) * $step}]
    set gy0 [expr {($y0 / $step) * $step}]
    set gx1 [expr {(($x1 + $step - 1) / $step) * $step}]
    set gy1 [expr {(($y1 + $step - 1) / $step) * $step}]
    lappend xs $gx0 $gx1
    lappend ys $gy0 $gy1
    foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
      odb::dbGuide_create $net $lower $upper [odb::new_Rect $gx0 $gy0 $gx1 $gy1] 0
    }
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set die [[ord::get_db_block] getDieArea]
  set x0 [expr {[lindex $xs 0] - 2 * $step}]
  set y0 [expr {[lindex $ys 0] - 6 * $step}]
  set x1 [expr {[lindex $xs end] + 2 * $step}]
  set y1 [expr {[lindex $ys end] + 6 * $step}]

  # Macros
  # A trunk guided over a macro on met4 drops between the straps into the
  # macro's lower layers and leaves shorts that the signal pass cleared in
  # some builds only (1,149 after the trunk pass of signoff_14's first route
  # stage, about 390 against the grid SRAMs). The met4 guide leaves out
  # every macro that the box meets, and the box reaches three gcells round
  # it, so the way round stays inside the guide.
  set holes {}
  set grown 1
  while {$grown} {
    set grown 0
    set holes {}
    foreach macro [macro_gcell_boxes $step] {
      lassign $macro mx0 my0 mx1 my1
      if {$mx0 < $x1 && $mx1 > $x0 && $my0 < $y1 && $my1 > $y0} {
        lappend holes $macro
        foreach {name value} [list x0 [expr {min($x0, $mx0 - 3 * $step)}] y0 [expr {min($y0, $my0 - 3 * $step)}] \
            x1 [expr {max($x1, $mx1 + 3 * $step)}] y1 [expr {max($y1, $my1 + 3 * $step)}]] {
          if {$value != [set $name]} {
            set $name $value
            set grown 1
          }
        }
      }
    }
  }
  set x0 [expr {max([$die xMin], $x0)}]
  set y0 [expr {max([$die yMin], $y0)}]
  set x1 [expr {min([$die xMax], $x1)}]
  set y1 [expr {min([$die yMax], $y1)}]
  set clipped {}
  foreach hole $holes {
    lassign $hole hx0 hy0 hx1 hy1
    lappend clipped [list [expr {max($x0, $hx0)}] [expr {max($y0, $hy0)}] [expr {min($x1, $hx1)}] [expr {min($y1, $hy1)}]]
  }
  foreach box [window_complement [list $x0 $y0 $x1 $y1] $clipped] {
    odb::dbGuide_create $net [lindex $stack 3] [lindex $stack 4] [odb::new_Rect {*}$box] 0
  }
  odb::dbGuide_create $net [lindex $stack 4] [lindex $stack 4] [odb::new_Rect $x0 $y0 $x1 $y1] 0
}

# Macro outlines widened to whole gcells.
proc macro_gcell_boxes {step} {
  if {[info exists ::macro_gcell_boxes]} {
    return $::macro_gcell_boxes
  }
  set ::macro_gcell_boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend ::macro_gcell_boxes [list [expr {([$box xMin] / $step) * $step}] [expr {([$box yMin] / $step) * $step}] \
        [expr {(([$box xMax] + $step - 1) / $step) * $step}] [expr {(([$box yMax] + $step - 1) / $step) * $step}]]
    }
  }
  return $::macro_gcell_boxes
}

# PIN ACCESS
# Trunk wire on met1 to met3 must lie within reach of a pin of its own net,
# the rule that the compliance report applies.
proc trunk_faults {trunks reach} {
  set block [ord::get_db_block]
  set margin [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set faults {}
  foreach net $trunks {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend faults $net
      continue
    }
    set boxes {}
    foreach box [net_pin_boxes $net] {
      lassign $box x0 y0 x1 y1
      lappend boxes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set paths [odb::dbWirePathItr]
    set fault 0
    $paths begin $wire
    while {!$fault && [$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia] || [[$shape getTechLayer] getName] in {met4 met5}} {
          continue
        }
        set inside 0
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {[$shape xMin] >= $x0 && [$shape yMin] >= $y0 && [$shape xMax] <= $x1 && [$shape yMax] <= $y1} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          set fault 1
          break
        }
      }
    }
    if {$fault} {
      lappend faults $net
    }
  }
  return $faults
}

# PARKING
# A net without wire is set aside as a special net without guides, which
# the router leaves alone, and gets its guides back after.
proc park_nets {nets} {
  set parked {}
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      error "[$net getName] is routed and cannot be set aside"
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $net setSpecial
    lappend parked [list $net $guides]
  }
  return $parked
}

proc unpark_nets {parked} {
  foreach entry $parked {
    lassign $entry net guides
    $net clearSpecial
    # A new guide goes to the head of the net's list, and the router
    # reads the list in its order.
    foreach guide [lreverse $guides] {
      lassign $guide layer via x0 y0 x1 y1 congested term
      set new [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $new setIsConnectedToTerm $term
    }
  }
}

# A window is a square about the centre of the pin's largest shape, kept
# small, since a trunk ran through the windows of neighbouring clock cells
# where they covered whole pins.
proc pin_windows {net margin} {
  set windows {}
  foreach iterm [$net getITerms] {
    set best 0
    foreach shape [$iterm getGeometries] {
      set rect [lindex $shape 1]
      set area [expr {double([$rect dx]) * [$rect dy]}]
      if {$area > $best} {
        set best $area
        set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
        set y [expr {([$rect yMin] + [$rect yMax]) / 2}]
      }
    }
    lappend windows [list [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] [expr {$y + $margin}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  return $windows
}

# BANDS
# The met5 bands are held by routing blockages from the floorplan on.
proc band_boxes {} {
  set boxes {}
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "met5"} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $boxes]} {
    error "no met5 band blockage in the database"
  }
  return $boxes
}

proc die_box {} {
  set die [[ord::get_db_block] getDieArea]
  return [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
}

# TRUNK ROUTING
# The trunks are routed alone, before anything else, with met1 to met3
# blocked outside a small window around each of their pins and met5 blocked
# in the bands, so that they take met4 and met5 apart from the via stacks at
# their pins. The signal nets are set aside meanwhile. The router keeps its
# view of the design from its first call in a session and misses a net that
# changes between special and regular, so each detailed route here has a
# session of its own.
proc route_trunks {trunks window route_args} {
  set block [ord::get_db_block]
  set margin [expr {round($window * [$block getDbUnitsPerMicron])}]
  set windows {}
  foreach net $trunks {
    add_trunk_guides $net
    lappend windows {*}[pin_windows $net $margin]
  }
  set parked [park_nets [signal_nets $trunks]]
  set boxes [window_complement [die_box] $windows]
  set keepout [keepout_create [list met1 $boxes met2 $boxes met3 $boxes met5 [band_boxes]]]
  puts "trunk routing: [llength $trunks] nets, [llength $windows] pin windows,\
    [llength $boxes] blocked boxes a layer, [llength $parked] signal nets set aside"
  set_routing_layers -signal met1-met5 -clock met1-met5
  detailed_route {*}$route_args
  keepout_destroy $keepout
  unpark_nets $parked
  check_trunks_routed $trunks
}

proc signal_nets {trunks} {
  set trunk_names [dict create]
  foreach net $trunks {
    dict set trunk_names [$net getName] 1
  }
  set signals {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && ![dict exists $trunk_names [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
      lappend signals $net
    }
  }
  return $signals
}

proc check_trunks_routed {trunks} {
  set unrouted 0
  foreach net $trunks {
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  if {$unrouted} {
    error "$unrouted clock trunk nets are unrouted after their own pass"
  }
}

# SIGNAL ROUTING
# Every later detailed route keeps met5 to the trunks: it is blocked all
# over but for the trunks' own met5 wires and vias, widened by more than the
# met5 spacing so that they keep clear of the blockage, and the bands stay
# blocked as well.
proc route_signals {trunks route_args} {
  set report [lindex $route_args [expr {[lsearch -exact $route_args -output_drc] + 1}]]
  if {[lsearch -exact $route_args -output_drc] < 0} {
    error "a signal route needs a DRC report to check for shorts against the macros"
  }
  route_off_macros $trunks
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round(1.8 * $dbu)}]
  set windows {}
  foreach net $trunks {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      # A trunk to be routed again keeps met5 where its guides have it
      foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] eq "met5"} {
          set box [$guide getBox]
          lappend windows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      continue
    }
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL" || [[$via getTopLayer] getName] ne "met5"} {
            continue
          }
          set box $shape
        } elseif {[[$shape getTechLayer] getName] eq "met5"} {
          set box $shape
        } else {
          continue
        }
        lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      }
    }
  }
  set boxes [concat [window_complement [die_box] $windows] [band_boxes]]
  set keepout [keepout_create [list met5 $boxes]]
  puts "signal routing: met5 open in [llength $windows] trunk windows, [llength $boxes] blocked boxes"
  set_routing_layers -signal met1-met5 -clock met1-met5
  detailed_route {*}$route_args
  keepout_destroy $keepout
  check_macro_shorts $report
}

# FROZEN TRUNKS
# The signal route reroutes any net in a region with a violation, trunks
# too, and then without the keep-out that held them on met4 and met5: in
# signoff_18 the trunk pass left 80 trunks with wire below met4 beyond pin
# access and the signal route 114. While the signals are routed, each
# trunk that the trunk pass left without a violation is therefore taken
# out of the router's reach: its wire is detached from the net, the net is
# set aside as parked, and the wire's shapes on met1 to met5 and their
# cuts become the obstructions of a cover cell (a block-level blockage is
# a cost only to the router). The pins of a held trunk also lose the
# access points that the trunk pass stored on them: with them kept, the
# router crashed as it wrote its result back (a segmentation fault, or
# DRT-0300, no preferred access point), as it did when the trunks were
# held as special wires. The trunk pass's own violations, with the power
# straps among them, are left to the signal route. The wires go back to
# their nets after the route.
proc wire_boxes {wire} {
  set boxes {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia]} {
        lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set via_boxes [$via getBoxes]
      # The shape is the via's bounding box; its boxes are relative to
      # the via's origin.
      set x0 [tcl::mathfunc::min {*}[lmap box $via_boxes {$box xMin}]]
      set y0 [tcl::mathfunc::min {*}[lmap box $via_boxes {$box yMin}]]
      set dx [expr {[$shape xMin] - $x0}]
      set dy [expr {[$shape yMin] - $y0}]
      foreach box $via_boxes {
        lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
          [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
      }
    }
  }
  return $boxes
}

proc freeze_trunks {trunks skip} {
  set layer_boxes [dict create]
  set frozen {}
  foreach net $trunks {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $skip [$net getName]]} {
      continue
    }
    foreach box [wire_boxes $wire] {
      lassign $box layer x0 y0 x1 y1
      # The clock cells' pins below are on li1 and are their own shapes.
      if {$layer ne "li1"} {
        dict lappend layer_boxes $layer [list $x0 $y0 $x1 $y1]
      }
    }
    $wire detach
    foreach iterm [$net getITerms] {
      $iterm clearPrefAccessPoints
    }
    lappend frozen [list $net $wire]
  }
  set parked [park_nets [lmap entry $frozen {lindex $entry 0}]]
  set keepout [keepout_create $layer_boxes trunk_frozen]
  return [list $frozen $parked $keepout]
}

proc thaw_trunks {state} {
  lassign $state frozen parked keepout
  keepout_destroy $keepout
  unpark_nets $parked
  foreach entry $frozen {
    lassign $entry net wire
    $wire attach $net
  }
}

# The nets named in a detailed route's violation report.
proc report_nets {report} {
  set names [dict create]
  set channel [open $report r]
  foreach line [split [read $channel] \n] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      dict set names $name 1
    }
  }
  close $channel
  return $names
}

# GUIDES OFF THE MACROS
# A global route can send a signal straight across an SRAM on met5 when its
# pins face two sides of the macro: net3470 after an antenna repair in
# eco_5, issue_word[1] after the slew touch-up in signoff_13 and at the
# global-route stage of dg15. Met5 is kept to the trunks, so the router
# then leaves a short through the macro. Before each signal route, the nets
# with a guide over a macro's interior are routed again alone, with met1 to
# met4 blocked there. The interior leaves two gcells at the edge for pin
# access.
proc macro_interiors {} {
  set margin [expr {2 * 6900}]
  set interiors {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend interiors [list [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
        [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]]
    }
  }
  return $interiors
}

proc crossing_nets {trunks interiors} {
  set trunk_names [dict create]
  foreach net $trunks {
    dict set trunk_names [$net getName] 1
  }
  set crossing {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [dict exists $trunk_names [$net getName]]} {
      continue
    }
    set over 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      foreach interior $interiors {
        lassign $interior x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
          set over 1
          break
        }
      }
      if {$over} {
        break
      }
    }
    if {$over} {
      lappend crossing $net
    }
  }
  return $crossing
}

proc route_off_macros {trunks} {
  set block [ord::get_db_block]
  set interiors [macro_interiors]
  set crossing [crossing_nets $trunks $interiors]
  puts "guides over a macro: [llength $crossing] nets"
  if {![llength $crossing]} {
    return
  }
  set crossing_names [dict create]
  foreach net $crossing {
    dict set crossing_names [$net getName] 1
    $net clearGuides
  }
  set others {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getSigType] ni {POWER GROUND} \
        && ![dict exists $crossing_names [$net getName]]} {
      lappend others $net
    }
  }
  set parked [park_nets $others]
  set blockages {}
  foreach name {met1 met2 met3 met4} {
    set layer [[ord::get_db_tech] findLayer $name]
    foreach interior $interiors {
      lappend blockages [odb::dbObstruction_create $block $layer {*}$interior]
    }
  }
  # The global router derates neither met5's capacity nor its blockages
  # while the clock layers reach it, and still gives signals met5 there, so
  # this route stops at met4.
  set_routing_layers -signal met1-met4 -clock met1-met4
  set_global_routing_layer_adjustment met1 0.45
  set_global_routing_layer_adjustment met2 0.35
  foreach layer {met3 met4} {
    set_global_routing_layer_adjustment $layer 0.1
  }
  global_route -congestion_iterations 30
  set_layers
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  unpark_nets $parked
  set left [crossing_nets $trunks $interiors]
  if {[llength $left]} {
    error "[llength $left] nets keep a guide over a macro, [[lindex $left 0] getName] among them"
  }
  puts "guides over a macro: [llength $crossing] nets routed again round the macros"
}

# A short against a macro stays through every later route (signoff_13), so
# the route that leaves one stops the flow.
proc check_macro_shorts {report} {
  if {![file exists $report]} {
    error "no DRC report $report from the signal route"
  }
  set macros [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      dict set macros [$inst getName] 1
    }
  }
  set channel [open $report r]
  set text [read $channel]
  close $channel
  set shorts 0
  foreach violation [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    if {![string match "*Short*" [lindex [split $violation \n] 0]]} {
      continue
    }
    foreach {match name} [regexp -all -inline {inst:(\S+)} $violation] {
      if {[dict exists $macros $name]} {
        puts "short against macro $name: [string trim [lindex [split $violation \n] 1]]"
        incr shorts
        break
      }
    }
  }
  if {$shorts} {
    error "$shorts shorts against a macro in $report"
  }
}

# TREE CELLS
# Legalization after a repair leaves the clock tree's cells where they are,
# since a moved tree cell would send its trunks back to the signal router.
proc lock_tree_cells {trunks} {
  set locked {}
  foreach net $trunks {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[tree_cell_master [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  return $locked
}

proc unlock_cells {cells} {
  foreach inst $cells {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# ANTENNA ROUND
# One round a session, for the router's sake. The round reroutes what the
# repair changed, with met5 kept to the clock trunks. The repair's own
# global routing keeps signals on met1 to met4, and its diodes are legalized
# again with padding, since it placed 22 of them in padding sites. A cell
# that legalization moves loses the wires of its nets.
proc antenna_round {route_args} {
  set block [ord::get_db_block]
  if {![check_antennas]} {
    return 0
  }
  set_padding
  set_routing_layers -signal met1-met4 -clock met4-met5
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  repair_antennas
  set trunks [trunk_nets]
  set locked [lock_tree_cells $trunks]
  detailed_placement
  unlock_cells $locked
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] eq [$inst getLocation]} {
      continue
    }
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "cells moved by legalization: $moved"
  route_signals $trunks $route_args
  set_routing_layers -signal met1-met4 -clock met4-met5
  return 1
}
