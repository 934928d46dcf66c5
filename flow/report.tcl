# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
set report_file build/place/timing.rpt
report_checks -path_group clk -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_file
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -format end >> $report_file
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report_file
report_worst_slack -max
report_worst_slack -min
report_tns

# Worst setup slack by the units at both ends of a path.
set worst [dict create]
foreach path_end [find_timing_paths -path_group clk -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 1e9] {
  set slack [get_property $path_end slack]
  set from [lindex [split [get_full_name [get_property $path_end startpoint]] /] 0]
  set to [lindex [split [get_full_name [get_property $path_end endpoint]] /] 0]
  regsub {\[\d+\]$} $from {} from
  regsub {\[\d+\]$} $to {} to
  set key "$from -> $to"
  if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
    dict set worst $key $slack
  }
}
puts "worst setup slack on clk by units (ns):"
foreach {key slack} [lsort -stride 2 -index 1 -real $worst] {
  puts [format "  %8.3f  %s" $slack $key]
}

# CELLS AND AREA
set placed 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[string match sky130_fd_sc_hd__tap* [$master getName]]} {
    incr taps
  } else {
    incr placed
  }
}
puts "placed logic cells: $placed, taps: $taps"
report_design_area
