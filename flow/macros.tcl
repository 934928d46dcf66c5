# MACRO PLACEMENT
# The grid macros stand in three columns in data-flow order, gain, phase and
# delay from west to east, frequency 0 in the north row (R0) and frequency 1
# in the south row (MX). Port 0 of every macro then faces the central band
# and port 1 a channel at the die edge. The columns keep the minimum gap, so
# that the east end of the die holds the Horner unit in the north and the
# coefficient macro on the band's south side, mirrored so that its port 0
# faces north toward the Horner unit. temp_if goes below it.
set port1_channel 60.0
set west_channel 40.0
set east_channel 40.0
set column_gap 60.0
set grid_columns {u_gain_grid u_phase_grid u_delay_grid}

proc to_um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set core [$block getCoreArea]
set core_x0 [to_um [$core xMin]]
set core_y0 [to_um [$core yMin]]
set core_x1 [to_um [$core xMax]]
set core_y1 [to_um [$core yMax]]
set site_width 0.46
set row_height 2.72

set grid_macros [dict create]
set coef_macro ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^(u_\w+_grid)/(u_ram_f[01])/} $name -> decoder ram] && $decoder in $grid_columns} {
    dict set grid_macros $decoder $ram $inst
  } elseif {[string match u_coef_interp/* $name] && $coef_macro eq ""} {
    set coef_macro $inst
  } else {
    error "macro $name has no place in the floorplan"
  }
}
foreach decoder $grid_columns {
  foreach ram {u_ram_f0 u_ram_f1} {
    if {![dict exists $grid_macros $decoder $ram]} {
      error "no macro found for $decoder/$ram"
    }
  }
}
if {$coef_macro eq ""} {
  error "no macro found for u_coef_interp"
}

set grid_master [[dict get $grid_macros u_gain_grid u_ram_f0] getMaster]
set grid_width [to_um [$grid_master getWidth]]
set grid_height [to_um [$grid_master getHeight]]
set coef_width [to_um [[$coef_macro getMaster] getWidth]]
set coef_height [to_um [[$coef_macro getMaster] getHeight]]

set north_y [expr {$core_y1 - $port1_channel - $grid_height}]
set south_y [expr {$core_y0 + $port1_channel}]
set coef_x [expr {$core_x1 - $east_channel - $coef_width}]
set coef_y [expr {$south_y + $grid_height + 2 * $macro_halo}]
if {$west_channel + 3 * $grid_width + 2 * $column_gap > $core_x1 - $core_x0 - $east_channel} {
  error "core too narrow for three macro columns"
}
if {$coef_y + $coef_height + 2 * $macro_halo > $north_y} {
  error "central band too low for the coefficient macro"
}

# Columns move east to the next site, so that no gap shrinks below its
# minimum.
proc snap_x {x} {
  global core_x0 site_width
  return [expr {$core_x0 + ceil(($x - $core_x0) / $site_width - 1e-6) * $site_width}]
}

proc snap_y {y} {
  global core_y0 row_height
  return [expr {$core_y0 + round(($y - $core_y0) / $row_height) * $row_height}]
}

proc place_with_halo {inst x y orientation} {
  global dbu macro_halo
  place_macro -macro_name [$inst getName] -location [list [snap_x $x] [snap_y $y]] \
    -orientation $orientation -exact
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

set column_x [expr {$core_x0 + $west_channel}]
foreach decoder $grid_columns {
  place_with_halo [dict get $grid_macros $decoder u_ram_f0] $column_x $north_y R0
  place_with_halo [dict get $grid_macros $decoder u_ram_f1] $column_x $south_y MX
  set column_x [expr {[to_um [[[dict get $grid_macros $decoder u_ram_f0] getBBox] xMax]] + $column_gap}]
}
place_with_halo $coef_macro $coef_x $coef_y MX

# CHANNEL BLOCKAGES
# The gaps between macros of a row take only the logic at the macros' side
# pins, so placement density there is capped.
set channel_density 30
foreach row_y [list $north_y $south_y] {
  foreach {west east} {u_gain_grid u_phase_grid u_phase_grid u_delay_grid} {
    set x0 [expr {[to_um [[[dict get $grid_macros $west u_ram_f0] getBBox] xMax]] + $macro_halo}]
    set x1 [expr {[to_um [[[dict get $grid_macros $east u_ram_f0] getBBox] xMin]] - $macro_halo}]
    set y0 [snap_y $row_y]
    create_blockage -region [list $x0 $y0 $x1 [expr {$y0 + $grid_height}]] -max_density $channel_density
  }
}
