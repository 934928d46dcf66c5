source flow/common.tcl

read_db build/synth/depth_cal.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The core holds the scan netlist with its taps and the macros at 45%
# utilization. Flops are counted at the area of their scan twins, each chain
# may need a lockup latch, and a row has one tap in every twice the tap
# distance.
set target_utilization 0.45
set core_margin 10.0
set macro_halo 10.0
set tap_distance 14.0
set tap_master [$db findMaster sky130_fd_sc_hd__tapvpwrvgnd_1]
set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set scan_chains 8

proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cell_area [expr {$scan_chains * [master_area $lockup_master]}]
set macro_area 0.0
set macro_keepout 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    set width [expr {double([$master getWidth]) / $dbu + 2 * $macro_halo}]
    set height [expr {double([$master getHeight]) / $dbu + 2 * $macro_halo}]
    set macro_keepout [expr {$macro_keepout + $width * $height}]
  } else {
    set twin [scan_twin $master]
    set cell_area [expr {$cell_area + [master_area [expr {$twin ne "NULL" ? $twin : $master}]]}]
  }
}
set tap_share [expr {double([$tap_master getWidth]) / $dbu / (2 * $tap_distance)}]
set core_area [expr {($cell_area + $macro_area - $tap_share * $macro_keepout) / ($target_utilization - $tap_share)}]

# Die of 3k by 2k with the core inside a fixed margin: solve
# (3k - 2m)(2k - 2m) = core area for k, on a 0.1 um step.
set m $core_margin
set k [expr {(10 * $m + sqrt(100 * $m * $m - 24 * (4 * $m * $m - $core_area))) / 12}]
set k [expr {ceil($k * 10) / 10}]
set die_width [expr {3 * $k}]
set die_height [expr {2 * $k}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.0f um2, die %.1f x %.1f um" \
  $cell_area $macro_area $core_area $die_width $die_height]

initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]
source $platform_dir/make_tracks.tcl

# SCAN FLOPS
source flow/scan_swap.tcl

# MACROS
source flow/macros.tcl

# PINS
source flow/pins.tcl

# TAPS
tapcell -distance $tap_distance -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
source flow/pdn.tcl

# CHECKS
# Endpoints are checked once the chains are stitched, after placement. The
# database is kept under another name until every check has passed.
write_db build/floorplan/unchecked.odb
read_slow_corner
read_constraints
check_supplies
check_macros
report_design_area
file rename -force build/floorplan/unchecked.odb build/floorplan/depth_cal.odb
