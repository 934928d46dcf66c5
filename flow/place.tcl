source flow/common.tcl

read_db build/floorplan/depth_cal.odb
read_slow_corner
read_constraints
set_layers

# Probe cells carry shapes on every metal and the low-power cells need
# supplies of their own, so repair never uses them.
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL PLACEMENT
set padded [set_padding]
puts "placement padding on $padded masters and the tie cell"
global_placement -density 0.60
set utilization [design_utilization]
odb::dbDoubleProperty_create $block utilization_at_global_placement $utilization
puts [format "utilization at global placement: %.1f%%" $utilization]

# The legalizer and the placement check take a partial blockage for a hard
# one, so the channel blockages turn soft once global placement is done.
foreach blockage [$block getBlockages] {
  $blockage setSoft
}

# SCAN CHAINS
source flow/scan_stitch.tcl

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
global_connect

# DETAILED PLACEMENT
set_padding
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
# The database is kept under another name until every check has passed.
write_db build/place/unchecked.odb
check_constraints
check_supplies
check_macros
file rename -force build/place/unchecked.odb build/place/depth_cal.odb

# REPORTS
source flow/report.tcl
