source flow/common.tcl

read_physical_views
read_slow_corner
read_verilog build/synth/depth_cal.v
link_design depth_cal

# CELL COUNT
set logic_cells 0
set logic_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    incr logic_cells
    set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight] * 1e-6}]
  }
}
puts [format "synthesized logic cells: %d, area %.0f um2" $logic_cells $logic_area]

write_db build/synth/depth_cal.odb
