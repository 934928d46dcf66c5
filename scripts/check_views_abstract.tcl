set database $::env(VIEWS_DB)
set lef $::env(VIEWS_DIR)/depth_cal.lef
set band_base 15.0
set band_height 10.0
set band_pitch 40.0
set grid 0.001

proc fail {text} {
  puts "abstract: FAIL, $text"
  exit 1
}

foreach file [list $database $lef] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}

# ABSTRACT
# Every line must be one of the statements that an abstract is made of.
set pins [dict create]
set obstructions {}
set size {}
set owner ""
set number 0
set channel [open $lef r]
while {[gets $channel line] >= 0} {
  incr number
  set line [string trim $line]
  if {$line eq "" || [regexp {^(VERSION|BUSBITCHARS|DIVIDERCHAR|DATABASE MICRONS|FOREIGN|CLASS|SYMMETRY|DIRECTION|SHAPE) .*;$} $line]
      || $line in {UNITS PORT {END UNITS} {END LIBRARY}}} {
    continue
  }
  if {[regexp {^MACRO (\S+)$} $line -> macro] || [regexp {^END (\S+)$} $line -> ended]} {
    set owner ""
  } elseif {$line eq "END"} {
  } elseif {[regexp {^SIZE (\S+) BY (\S+) ;$} $line -> width height]} {
    set size [list $width $height]
  } elseif {[regexp {^PIN (\S+)$} $line -> owner]} {
    dict set pins $owner use SIGNAL
    dict set pins $owner rects {}
  } elseif {[regexp {^USE (\S+) ;$} $line -> use] && $owner ne ""} {
    dict set pins $owner use $use
  } elseif {$line eq "OBS"} {
    set owner OBS
  } elseif {[regexp {^LAYER (\S+) ;$} $line -> layer]} {
  } elseif {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> x0 y0 x1 y1] && $owner ne ""} {
    if {$owner eq "OBS"} {
      lappend obstructions [list $layer $x0 $y0 $x1 $y1]
    } else {
      dict with pins $owner {
        lappend rects [list $layer $x0 $y0 $x1 $y1]
      }
    }
  } else {
    fail "unparsed line $number of $lef: $line"
  }
}
close $channel
if {![llength $size]} {
  fail "no SIZE in $lef"
}

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failed 0

proc item {name faults total} {
  global failed
  if {[llength $faults]} {
    set failed 1
    puts "abstract: $name: FAIL, [llength $faults] of $total: [join [lrange $faults 0 9] {; }]"
  } else {
    puts "abstract: $name: pass, $total checked"
  }
}

proc um {value origin} {
  global dbu
  return [expr {double($value - $origin) / $dbu}]
}

# The die edge that a pin shape touches, in the abstract's coordinates.
proc face {x0 y0 x1 y1} {
  global size grid
  lassign $size width height
  if {abs($x0) < $grid} { return W }
  if {abs($x1 - $width) < $grid} { return E }
  if {abs($y0) < $grid} { return S }
  if {abs($y1 - $height) < $grid} { return N }
  return inside
}

# OUTLINE
set die_width [um [$die xMax] [$die xMin]]
set die_height [um [$die yMax] [$die yMin]]
set faults {}
if {abs([lindex $size 0] - $die_width) > $grid || abs([lindex $size 1] - $die_height) > $grid} {
  lappend faults "SIZE $size, die $die_width by $die_height"
}
item outline $faults 1

# SIGNAL PINS
set faults {}
set signal_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_count
  set name [$bterm getName]
  set planned {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend planned "[[$box getTechLayer] getName] [face [um [$box xMin] [$die xMin]] [um [$box yMin] [$die yMin]] \
        [um [$box xMax] [$die xMin]] [um [$box yMax] [$die yMin]]]"
    }
  }
  if {![dict exists $pins $name]} {
    lappend faults "$name missing"
    continue
  }
  set written {}
  foreach rect [dict get $pins $name rects] {
    lassign $rect layer x0 y0 x1 y1
    lappend written "$layer [face $x0 $y0 $x1 $y1]"
  }
  if {[lsort -unique $planned] ne [lsort -unique $written]} {
    lappend faults "$name on [join [lsort -unique $written] ,], database [join [lsort -unique $planned] ,]"
  }
}
dict for {name pin} $pins {
  if {[dict get $pin use] eq "SIGNAL" && [$block findBTerm $name] eq "NULL"} {
    lappend faults "$name is not a port of the database"
  }
}
item "signal pins" $faults $signal_count

# SUPPLY PINS
set faults {}
foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $pins $name] || [dict get $pins $name use] ne $use} {
    lappend faults "no $use pin $name"
    continue
  }
  set layers [lsort -unique [lmap rect [dict get $pins $name rects] {lindex $rect 0}]]
  if {$layers ne "met5"} {
    lappend faults "$name on [join $layers ,]"
  }
}
item "supply pins on met5" $faults 2

# BANDS
# A shape enters a band when it overlaps one by more than an edge.
proc in_band {y0 y1} {
  global band_base band_height band_pitch
  set band [expr {$band_base + $band_pitch * max(0, floor(($y0 - $band_base) / $band_pitch))}]
  for {} {$band < $y1} {set band [expr {$band + $band_pitch}]} {
    if {$band + $band_height > $y0} {
      return 1
    }
  }
  return 0
}

set faults {}
set band_shapes 0
set all_rects [lmap rect $obstructions {concat OBS $rect}]
dict for {name pin} $pins {
  foreach rect [dict get $pin rects] {
    lappend all_rects [concat $name $rect]
  }
}
foreach rect $all_rects {
  lassign $rect owner layer x0 y0 x1 y1
  if {$layer in {met5 via4}} {
    incr band_shapes
    if {[in_band $y0 $y1]} {
      lappend faults "$owner $layer $x0 $y0 $x1 $y1"
    }
  }
}
item "met5 and via4 shapes of the abstract outside the bands" $faults $band_shapes

# BLOCK SHAPES UNDER THE ABSTRACT
# Every wire and via shape of the block on a routing layer must lie under
# an obstruction or pin of the abstract on its layer, and via4 shapes too
# where they enter a band.
set covers [dict create]
foreach rect $all_rects {
  lassign $rect owner layer x0 y0 x1 y1
  dict lappend covers $layer [list $x0 $y0 $x1 $y1]
}
set faults {}
set shape_count 0

proc cover {layer x0 y0 x1 y1} {
  global covers faults shape_count die grid
  set type [[[[ord::get_db] getTech] findLayer $layer] getType]
  set x0 [um $x0 [$die xMin]]
  set y0 [um $y0 [$die yMin]]
  set x1 [um $x1 [$die xMin]]
  set y1 [um $y1 [$die yMin]]
  if {$type ne "ROUTING" && !($layer eq "via4" && [in_band $y0 $y1])} {
    return
  }
  incr shape_count
  if {[dict exists $covers $layer]} {
    foreach box [dict get $covers $layer] {
      lassign $box bx0 by0 bx1 by1
      if {$x0 >= $bx0 - $grid && $y0 >= $by0 - $grid && $x1 <= $bx1 + $grid && $y1 <= $by1 + $grid} {
        return
      }
    }
  }
  lappend faults [format "%s (%.3f %.3f) (%.3f %.3f)" $layer $x0 $y0 $x1 $y1]
}

proc cover_via {via x y} {
  foreach box [$via getBoxes] {
    cover [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]
  }
}

set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set path_iterator [odb::dbWirePathItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          cover_via $via {*}[$shape getViaXY]
        } else {
          cover [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        cover_via $via {*}[$box getViaXY]
      } else {
        cover [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
item "block wires and vias under the abstract" $faults $shape_count

puts "abstract: [expr {$failed ? "FAIL" : "pass"}]"
exit $failed
