source flow/common.tcl

set corner $::env(CHECK_CORNER)
set views $::env(VIEWS_DIR)
set liberty $views/depth_cal_$corner.lib
set netlist $views/depth_cal.v
set spef $views/depth_cal_$corner.spef

# The model is made from the same netlist and parasitics. Its output tables
# leave out the short net from the output buffer to the pin, which moves a
# clock-to-output figure by a few ps.
set tolerance 0.01
set inputs {s_axis_tvalid s_axis_tdata[0] m_axis_tready temp_req temp_data[11]}
set outputs {s_axis_tready m_axis_tvalid m_axis_tdata[31] temp_ack}

proc fail {text} {
  global corner
  puts "Liberty at $corner: FAIL, $text"
  exit 1
}

foreach file [list $liberty $netlist $spef] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}

# TIMING MODEL
# Every line of the model must be a group, its end, or an attribute.
set channel [open $liberty r]
set lines [split [read $channel] \n]
close $channel
set stack {}
set arcs [dict create]
set header [dict create]
set number 0
foreach line $lines {
  incr number
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group name]} {
    lappend stack [list $group $name]
    if {$group eq "timing"} {
      set arc [dict create related "" type ""]
    }
  } elseif {$line eq "\}"} {
    if {![llength $stack]} {
      fail "line $number closes no group"
    }
    lassign [lindex $stack end] group name
    set stack [lrange $stack 0 end-1]
    if {$group eq "timing"} {
      set pin [lindex $stack end 1]
      dict set arcs [list $pin [dict get $arc related] [dict get $arc type]] $arc
    }
  } elseif {[regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;$} $line -> attribute value]} {
    if {[lindex $stack end 0] eq "timing"} {
      if {$attribute eq "related_pin"} {
        dict set arc related $value
      } elseif {$attribute eq "timing_type"} {
        dict set arc type $value
      }
    } elseif {[llength $stack] == 1} {
      dict set header $attribute $value
    }
  } elseif {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> attribute value]} {
    if {[llength $stack] > 1 && [lindex $stack end-1 0] eq "timing"} {
      set table [lindex $stack end 0]
      dict set arc $table $attribute [split [string map {\" "" " " ""} $value] ,]
    }
  } else {
    fail "unparsed line $number of $liberty: $line"
  }
}
if {[llength $stack]} {
  fail "$liberty ends inside [lindex $stack end 0]"
}

# CORNER
if {![regexp {^\w+_(n?)([0-9]+)C_([0-9])v([0-9]+)$} $corner -> minus degrees volts hundredths]} {
  fail "corner name $corner"
}
set temperature [expr {($minus eq "n" ? -1 : 1) * [scan $degrees %d]}]
set voltage "$volts.$hundredths"
foreach {attribute expected} [list nom_temperature $temperature nom_voltage $voltage] {
  if {![dict exists $header $attribute] || abs([dict get $header $attribute] - $expected) > 1e-6} {
    fail "$attribute is not $expected"
  }
}

# ROUTED DESIGN
# The netlist keeps fill and tap cells, which have no timing view and
# become empty black boxes. Any other message fails.
proc quiet {command allowed} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set log [sta::redirect_string_end]
  foreach line [split $log \n] {
    if {[string trim $line] ne "" && ![regexp $allowed $line]} {
      fail "[lindex $command 0]: $line"
    }
  }
  if {$failed} {
    fail "[lindex $command 0]: $message"
  }
}
set black_box {module sky130_fd_sc_hd__(fill|tapvpwrvgnd)_[0-9]+ not found\. Creating black box}

quiet [list read_liberty $kit_lib_dir/sky130_fd_sc_hd__$corner.lib] {^$}
foreach master $sram_masters {
  quiet [list read_liberty $sram_dir/$master.lib] {^$}
}
quiet [list read_verilog $netlist] {^$}
quiet {link_design depth_cal} $black_box
quiet [list read_spef $spef] {^$}

# The clocks and electrical constraints of the flow. The timing model is
# written without derates, uncertainty or input drivers, so all three are
# set to none here and a slack turns straight into the model's figure.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/clocks_func.sdc
read_sdc constraints/electrical.sdc
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -early 1.0 [get_lib_cells {*/sky130_sram_*}]
set_timing_derate -late 1.0 [get_lib_cells {*/sky130_sram_*}]

# PORTS UNDER TEST
# Each output takes the table's load point nearest the SDC's load, so that
# nothing is interpolated. Loads are set before the first timing update,
# because the timer keeps parasitics reduced with the load it first saw.
set tests {}
foreach port [concat $inputs $outputs] {
  set kinds [expr {$port in $inputs ? {setup_rising hold_rising} : {rising_edge}}]
  set found 0
  dict for {key arc} $arcs {
    lassign $key pin clock type
    if {$pin ne $port || $type ni $kinds} {
      continue
    }
    incr found
    lappend tests [list $port $clock $type $arc]
    if {$port in $inputs} {
      set_input_delay 0 -clock $clock [get_ports $port]
      continue
    }
    set loads [dict get $arc cell_rise index_1]
    set nearest 0
    for {set index 1} {$index < [llength $loads]} {incr index} {
      if {abs([lindex $loads $index] - 0.015) < abs([lindex $loads $nearest] - 0.015)} {
        set nearest $index
      }
    }
    set_output_delay 0 -clock $clock [get_ports $port]
    set_load [lindex $loads $nearest] [get_ports $port]
    dict set load_point $port $nearest
  }
  if {$found != [llength $kinds]} {
    fail "$port has $found arcs of [join $kinds {, }] in the model"
  }
}

proc worst_slack {side args} {
  set ends [find_timing_paths -path_delay $side {*}$args -group_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

# COMPARISON
set rows {}
set failed 0
foreach test $tests {
  lassign $test port clock type arc
  set period [get_property [get_clocks $clock] period]
  foreach edge {rise fall} {
    switch $type {
      setup_rising {
        set check setup
        set model [lindex [dict get $arc ${edge}_constraint values] 0]
        set slack [worst_slack max -${edge}_from [get_ports $port] -to [get_clocks $clock]]
        set routed [expr {$slack eq "" ? "" : $period - $slack}]
      }
      hold_rising {
        set check hold
        set model [lindex [dict get $arc ${edge}_constraint values] 0]
        set slack [worst_slack min -${edge}_from [get_ports $port] -to [get_clocks $clock]]
        set routed [expr {$slack eq "" ? "" : -$slack}]
      }
      rising_edge {
        set point [dict get $load_point $port]
        set check "clock to output at [lindex [dict get $arc cell_$edge index_1] $point] pF"
        set model [lindex [dict get $arc cell_$edge values] $point]
        set slack [worst_slack max -from [get_clocks $clock] -${edge}_to [get_ports $port]]
        set routed [expr {$slack eq "" ? "" : $period - $slack}]
      }
    }
    if {$routed eq ""} {
      set verdict FAIL
      set routed "no path"
    } else {
      set verdict [expr {abs($model - $routed) <= $tolerance ? "pass" : "FAIL"}]
      set routed [format %.4f $routed]
    }
    if {$verdict ne "pass"} {
      set failed 1
    }
    lappend rows [list $port $clock $check $edge [format %.4f $model] $routed $verdict]
  }
}

puts "Liberty at $corner against the routed design, in ns (within $tolerance):"
foreach row $rows {
  puts "  [join $row {  }]"
}
puts "Liberty at $corner: [expr {$failed ? "FAIL" : "pass"}]"
exit $failed
