source [file join [file dirname [info script]] check_common.tcl]

set database [expr {[info exists ::env(GATING_DB)] ? $::env(GATING_DB) : "build/final/depth_cal.odb"}]
set report_file [expr {[info exists ::env(GATING_REPORT)] ? $::env(GATING_REPORT) : "build/checks/gating.rpt"}]
set liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set clock_port clk
set minimum_share 90.0

proc give_up {text} {
  puts "gating: FAIL, $text"
  exit 1
}

if {![file exists $database]} {
  give_up "no database at $database"
}
read_db $database
set block [ord::get_db_block]
set cells [read_kit_cells $liberty]

# FLOPS ON THE CORE CLOCK
set tree [walk_clock_tree $block $cells $clock_port]
set registers {}
set unexpected {}
foreach sink [dict get $tree sinks] {
  lassign $sink iterm kind gated
  if {$kind eq "register"} {
    lappend registers [list [$iterm getInst] $gated]
  } elseif {$kind eq "unexpected"} {
    lappend unexpected [sink_name $iterm]
  }
}
if {[llength $unexpected]} {
  give_up "the $clock_port tree reaches pins that are neither registers, macros nor tree cells: [join [lrange $unexpected 0 9] {, }]"
}
if {![llength $registers]} {
  give_up "no register is clocked by $clock_port"
}

# Storage cells that the walk did not reach belong to other clocks.
set on_tree [dict create]
foreach register $registers {
  dict set on_tree [[lindex $register 0] getName] 1
}
set elsewhere 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $cells $name] && [dict get $cells $name storage] && ![dict get $cells $name gate]
      && ![dict exists $on_tree [$inst getName]]} {
    incr elsewhere
  }
}

# UNGATED FLOPS BY MODULE
set total [llength $registers]
set gated_count 0
set modules [dict create]
foreach register $registers {
  lassign $register inst gated
  if {$gated} {
    incr gated_count
    continue
  }
  set name [$inst getName]
  set split [string last / $name]
  set module [expr {$split < 0 ? "(top)" : [string range $name 0 [expr {$split - 1}]]}]
  dict lappend modules $module [string range $name [expr {$split + 1}] end]
}
set share [expr {100.0 * $gated_count / $total}]

set channel [open $report_file w]
puts $channel "Flops on $clock_port that no clock gate drives, by module"
puts $channel ""
puts $channel [format "%-60s %6s" module flops]
foreach module [lsort [dict keys $modules]] {
  puts $channel [format "%-60s %6d" $module [llength [dict get $modules $module]]]
  foreach flop [lsort -dictionary [dict get $modules $module]] {
    puts $channel "    $flop"
  }
}
close $channel

puts [format "%-60s %6s  %s" "module (ungated flops)" flops "first flops"]
foreach module [lsort [dict keys $modules]] {
  set flops [lsort -dictionary [dict get $modules $module]]
  set first [join [lrange $flops 0 1] ", "]
  if {[llength $flops] > 2} {
    append first ", ..."
  }
  puts [format "%-60s %6d  %s" $module [llength $flops] $first]
}
puts "flops on other clocks, not counted: $elsewhere"
puts "full list: $report_file"

# SUMMARY
set verdict [expr {$share >= $minimum_share ? "PASS" : "FAIL"}]
puts [format "gating: %s, %d of %d flops on %s behind a clock gate (%.1f%%, at least %.0f%%)" \
  $verdict $gated_count $total $clock_port $share $minimum_share]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
