source flow/common.tcl

set database [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "build/place/depth_cal.odb"}]
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set faults {}

proc fault {text} {
  global faults
  lappend faults $text
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# UTILIZATION
# The place stage records the figure at global placement, before repair.
set property [odb::dbDoubleProperty_find $block utilization_at_global_placement]
if {$property eq "NULL"} {
  fault "no utilization recorded at global placement"
} else {
  set utilization [$property getValue]
  puts [format "utilization at global placement: %.1f%%" $utilization]
  if {abs($utilization - 45.0) > 2.0} {
    fault [format "utilization %.1f%% is not within 2 points of 45%%" $utilization]
  }
}

# MACROS
set grid_columns {u_gain_grid u_phase_grid u_delay_grid}
set macros {}
set column_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 7} {
  fault "[llength $macros] macros, not 7"
}
set die_middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  if {[regexp {^(u_\w+_grid)/u_ram_f([01])/} $name -> decoder frequency]} {
    set north [expr {[$box yMin] > $die_middle_y}]
    if {$frequency == 0 && !($north && $orientation eq "R0")} {
      fault "$name must stand in the north row in R0"
    }
    if {$frequency == 1 && !(!$north && $orientation eq "MX")} {
      fault "$name must stand in the south row in MX"
    }
    dict lappend column_x $decoder [$box xMin]
  } elseif {[string match u_coef_interp/* $name]} {
    if {$orientation ne "MX"} {
      fault "$name must be in MX, port 0 to the north"
    }
    if {[$box yMin] > $die_middle_y} {
      fault "$name must lie in the south half of the band"
    }
  } else {
    fault "unexpected macro $name"
  }

  # Keep-out: a halo of 10 um on every side, and no cell inside it.
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    fault "$name has no halo"
    continue
  }
  foreach side {xMin yMin xMax yMax} {
    if {abs([um [$halo $side]] - 10.0) > 0.001} {
      fault "$name has a halo of [um [$halo $side]] um on $side"
    }
  }
  set x0 [expr {[$box xMin] - [$halo xMin]}]
  set y0 [expr {[$box yMin] - [$halo yMin]}]
  set x1 [expr {[$box xMax] + [$halo xMax]}]
  set y1 [expr {[$box yMax] + [$halo yMax]}]
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || ![$other isPlaced]} {
      continue
    }
    set cell [$other getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      fault "[$other getName] lies in the keep-out of $name"
    }
  }
}
set previous ""
foreach decoder $grid_columns {
  if {![dict exists $column_x $decoder] || [llength [lsort -unique [dict get $column_x $decoder]]] != 1} {
    fault "$decoder has no single macro column"
    continue
  }
  set x [lindex [dict get $column_x $decoder] 0]
  if {$previous ne "" && [um [expr {$x - $previous}]] < 683.1 + 60.0} {
    fault "$decoder is not east of the previous column by a 60 um gap"
  }
  set previous $x
}

# PINS
set die_width [um [expr {[$die xMax] - [$die xMin]}]]
proc pin_box {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return {}
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [pin_box $name]
  if {![llength $box]} {
    fault "port $name has no pin"
    continue
  }
  lassign $box x0 y0 x1 y1
  switch -glob -- $name {
    s_axis_* { set edge west }
    m_axis_* { set edge east }
    default  { set edge south }
  }
  set on_edge [dict create west [expr {$x0 == [$die xMin]}] east [expr {$x1 == [$die xMax]}] \
    south [expr {$y0 == [$die yMin]}]]
  if {![dict get $on_edge $edge]} {
    fault "port $name is not on the $edge edge"
  }
  set x [um [expr {($x0 + $x1) / 2}]]
  if {$name eq "clk" && abs($x - $die_width / 2) > 0.05 * $die_width} {
    fault "clk is not near the middle of the south edge"
  }
  if {[string match temp_* $name] && $x < $die_width / 2} {
    fault "port $name is not toward the east"
  }
}

# The stream pins lie between the macro rows.
set band_low 0
set band_high [$die yMax]
foreach inst $macros {
  if {[regexp {_grid/u_ram_f0/} [$inst getName]]} {
    set band_high [expr {min($band_high, [[$inst getBBox] yMin])}]
  } elseif {[regexp {_grid/u_ram_f1/} [$inst getName]]} {
    set band_low [expr {max($band_low, [[$inst getBBox] yMax])}]
  }
}
foreach bterm [$block getBTerms] {
  if {[string match ?_axis_* [$bterm getName]]} {
    lassign [pin_box [$bterm getName]] x0 y0 x1 y1
    if {$y0 < $band_low || $y1 > $band_high} {
      fault "port [$bterm getName] is not on the central band"
    }
  }
}

# SCAN CHAINS
# Each chain is traced from scan_in[i] through scan data pins, buffers and
# lockup latches to scan_out[i]. Every scan flop is on exactly one chain.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found port [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD"} {
        lappend found flop $inst
      } elseif {$pin eq "D" && [string match *__dlxtn_* $master]} {
        lappend found latch $inst
      } elseif {$pin eq "A" && [regexp {__(buf|clkbuf)_} $master]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

set chained [dict create]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set synchronizers [synchronizer_paths]
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm scan_in\[$chain\]]
  if {$bterm eq "NULL"} {
    fault "no port scan_in\[$chain\]"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set end ""
  set last_flop ""
  set last_clock ""
  set latched 0
  while {$end eq ""} {
    set loads [scan_loads $net]
    if {[llength $loads] != 2} {
      fault "chain $chain forks or stops after $length flops"
      break
    }
    lassign $loads kind target
    switch -- $kind {
      port {
        set end $target
      }
      latch {
        set latched 1
        set net [[$target findITerm Q] getNet]
      }
      flop {
        if {[dict exists $chained [$target getName]]} {
          fault "[$target getName] is on two chains"
          break
        }
        set clock [clock_source $target]
        if {$last_clock ne "" && $clock ne $last_clock && !$latched} {
          fault "chain $chain passes from $last_clock to $clock without a lockup latch"
        }
        set last_clock $clock
        set latched 0
        set last_flop $target
        dict set chained [$target getName] $chain
        incr length
        set net [[$target findITerm Q] getNet]
      }
    }
  }
  if {$end ne "" && $end ne "scan_out\[$chain\]"} {
    fault "chain $chain ends at $end"
  }
  if {$last_flop ne "" && [in_synchronizer $last_flop $synchronizers]} {
    fault "chain $chain ends on synchronizer flop [$last_flop getName]"
  }
  lappend lengths $length
}
puts "scan chains: $lengths of $scan_flops scan flops"
if {[dict size $chained] != $scan_flops} {
  fault "[expr {$scan_flops - [dict size $chained]}] scan flops are on no chain"
}

# ROUTING LAYERS
# Signals on met1 to met4 and clock trunks on met4 and met5. Otherwise met5
# carries only the power straps, which stay out of the bands.
foreach {getter expected} {getMinRoutingLayer met1 getMaxRoutingLayer met4
                           getMinLayerForClock met4 getMaxLayerForClock met5} {
  set layer [$tech findRoutingLayer [$block $getter]]
  set name [expr {$layer eq "NULL" ? "none" : [$layer getName]}]
  if {$name ne $expected} {
    fault "routing layer from $getter is $name, not $expected"
  }
}
set met5 [$tech findLayer met5]
set band_boxes {}
for {set y 15.0} {$y < [um [$die yMax]]} {set y [expr {$y + 40.0}]} {
  lappend band_boxes [expr {round($y * $dbu)}] [expr {round(min($y + 10.0, [um [$die yMax]]) * $dbu)}]
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne $met5} {
        continue
      }
      if {[$net getSigType] ni {POWER GROUND}} {
        fault "met5 shape on signal net [$net getName]"
      }
      foreach {y0 y1} $band_boxes {
        if {[$wire yMin] < $y1 && [$wire yMax] > $y0} {
          fault "met5 shape of [$net getName] in the band at [um $y0] um"
        }
      }
    }
  }
}
set blocked 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $met5 && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
    incr blocked
  }
}
if {$blocked != [llength $band_boxes] / 2} {
  fault "$blocked met5 band blockages for [expr {[llength $band_boxes] / 2}] bands"
}

if {[llength $faults]} {
  puts "FLOORPLAN CHECK FAILED"
  puts [join $faults \n]
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
