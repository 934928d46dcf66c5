# HAND-OFF VIEWS
# One session a corner (VIEW_CORNER), so that no other corner's Liberty or
# parasitics reach the timing model; the corner-free views (LEF, netlist,
# SPEF, SDC) are written in the slow corner's session.
source flow/common.tcl

set corner $::env(VIEW_CORNER)
set out build/views
file mkdir $out
read_db build/final/depth_cal.odb
read_liberty $kit_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters {
  read_liberty $sram_dir/$master.lib
}
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The flow's extraction rules have one RC model, used at every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# TIMING MODEL
# Functional mode, with the port budgets and drivers of the interface
# specification.
write_timing_model -library_name depth_cal_$corner $out/depth_cal_$corner.lib

if {$corner eq "ss_100C_1v60"} {
  write_spef $out/depth_cal.spef
  write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*} \
    $out/depth_cal.v
  write_abstract_lef -bloat_occupied_layers $out/depth_cal.lef

  # MET5 BANDS IN THE ABSTRACT
  # The abstract blocks every occupied layer over the whole block, met5 too,
  # which would close the chip's bands. Its met5 blockage is cut into the
  # strips between the bands, where the straps and clock trunks lie.
  set band_pitch 40.0
  set band_base 15.0
  set band_height 10.0
  set channel [open $out/depth_cal.lef r]
  set lef [read $channel]
  close $channel
  set start [string first "\n  OBS" $lef]
  set pattern {(\n\s*LAYER met5 ;\n)\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;}
  if {$start < 0 || ![regexp -start $start $pattern $lef whole layer x0 y0 x1 y1]} {
    error "no met5 blockage in the abstract"
  }
  set strips ""
  set bottom $y0
  for {set band $band_base} {$bottom < $y1} {set band [expr {$band + $band_pitch}]} {
    set top [expr {min($band, $y1)}]
    if {$top > $bottom} {
      append strips [format "     RECT  %s %.3f %s %.3f ;\n" $x0 $bottom $x1 $top]
    }
    set bottom [expr {$band + $band_height}]
  }
  set at [string first $whole $lef $start]
  set lef [string replace $lef $at [expr {$at + [string length $whole] - 1}] "$layer[string trimright $strips \n]"]
  set channel [open $out/depth_cal.lef w]
  puts -nonewline $channel $lef
  close $channel
  write_sdc -no_timestamp $out/depth_cal_func.sdc
  read_constraints constraints/shift.sdc
  write_sdc -no_timestamp $out/depth_cal_shift.sdc
}
