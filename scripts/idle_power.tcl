source flow/common.tcl
source [file join [file dirname [info script]] check_common.tcl]

set database $::env(IDLE_POWER_DB)
read_db $database

if {$::env(IDLE_POWER_STEP) eq "netlist"} {
  write_verilog $::env(IDLE_POWER_NETLIST)
  exit 0
}

# TYPICAL CORNER
set block [ord::get_db_block]
read_liberty $kit_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach master $sram_masters {
  read_liberty $sram_dir/$master.lib
}
read_constraints
set_propagated_clock [all_clocks]

# PARASITICS
set parasitics [read_parasitics $block $::env(IDLE_POWER_SPEF) $::env(IDLE_POWER_SCRATCH)]

# ACTIVITY
read_saif -scope depth_cal $::env(IDLE_POWER_SAIF)

# Cells whose own names hold a slash are not reached through the SAIF
# scopes, so their pins get the window's counts from the pin table.
set channel [open $::env(IDLE_POWER_PINS) r]
if {[gets $channel line] < 0 || ![regexp {^duration_ps\t([0-9]+)$} $line -> duration_ps]} {
  puts "ERROR the pin table has no duration"
  exit 1
}
set wanted [dict create]
foreach inst [$block getInsts] {
  if {[string first "\\/" [$inst getName]] >= 0} {
    dict set wanted [string map {\\ {}} [$inst getName]] $inst
  }
}
set counts [dict create]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name toggles high
  set split [string last / $name]
  if {[dict exists $wanted [string range $name 0 [expr {$split - 1}]]]} {
    dict set counts $name [list $toggles $high]
  }
}
close $channel
set duration_ns [expr {$duration_ps / 1000.0}]
dict for {name inst} $wanted {
  foreach iterm [$inst getITerms] {
    set key $name/[[$iterm getMTerm] getName]
    if {[dict exists $counts $key]} {
      lassign [dict get $counts $key] toggles high
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL"} {
        continue
      }
      set_power_activity -pins $pin \
        -density [expr {$toggles / $duration_ns}] -duty [expr {$high / $duration_ps}]
    }
  }
}

# ANNOTATION
# The summary counts a pin once for each time it is annotated, so its
# unannotated figure wraps below zero. Pins are counted here instead: every
# signal pin of every cell, less those that the report lists as unannotated.
sta::redirect_string_begin
report_activity_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set listing 0
set unannotated 0
foreach line [split $annotation \n] {
  if {[regexp {^Unannotated pins:} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+\S+\s*$} $line]} {
    incr unannotated
  }
}
set pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      incr pins
    }
  }
}
set annotated [expr {$pins - $unannotated}]
if {!$listing || $annotated <= 0} {
  puts "ERROR cannot read the activity annotation:\n[string range $annotation 0 2000]"
  exit 1
}

# POWER
report_power > $::env(IDLE_POWER_REPORT)
set power [sta::design_power [sta::cmd_scene]]
if {[llength $power] != 24} {
  puts "ERROR unexpected power groups: $power"
  exit 1
}
set total [lindex $power 3]
set macro [lindex $power 19]
set pad [lindex $power 23]
set standard [expr {$total - $macro - $pad}]
puts [format "POWER standard_mw %.4f macro_mw %.4f total_mw %.4f annotated %d unannotated %d parasitics %s" \
  [expr {1e3 * $standard}] [expr {1e3 * $macro}] [expr {1e3 * $total}] $annotated $unannotated $parasitics]
