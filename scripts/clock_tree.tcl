set script [file normalize [info script]]
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set corner_rules {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
set modes {func shift}
set skew_limit 0.6
set insertion_limit 3.5
set core_clock clk

if {![info exists ::env(CLOCK_TREE_CORNER)]} {
  # RUNS BY MODE AND CORNER
  # Each corner is timed in an OpenROAD session of its own, so that no
  # Liberty or parasitics of another corner can linger.
  set database [expr {[info exists ::env(CLOCK_TREE_DB)] ? $::env(CLOCK_TREE_DB) : "build/final/depth_cal.odb"}]
  set log_dir [expr {[info exists ::env(CLOCK_TREE_LOGS)] ? $::env(CLOCK_TREE_LOGS) : "build/checks/clock_tree"}]
  set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
  file mkdir $log_dir
  if {![file exists $database]} {
    puts "clock tree: FAIL, no database at $database"
    exit 1
  }

  # A SPEF folder must hold one SPEF for each corner, named as the views
  # name theirs. Without one every corner is extracted with its own rules.
  set spef_dir [expr {[info exists ::env(CLOCK_TREE_SPEF_DIR)] ? $::env(CLOCK_TREE_SPEF_DIR) : ""}]
  set spefs [dict create]
  foreach corner $corners {
    if {$spef_dir eq ""} {
      dict set spefs $corner ""
      continue
    }
    set spef $spef_dir/depth_cal_$corner.spef
    if {![file exists $spef]} {
      puts "clock tree: FAIL, no SPEF for $corner at $spef"
      exit 1
    }
    dict set spefs $corner $spef
  }
  puts "database: $database"
  if {$spef_dir eq ""} {
    puts "parasitics: a routed database is extracted with the kit's rules of each corner ($corner_rules)"
  } else {
    puts "parasitics: [join [dict values $spefs] {, }]"
  }

  set results {}
  set faults {}
  foreach mode $modes {
    foreach corner $corners {
      set log $log_dir/${mode}_$corner.log
      set ::env(CLOCK_TREE_DB) $database
      set ::env(CLOCK_TREE_CORNER) $corner
      set ::env(CLOCK_TREE_MODE) $mode
      set ::env(CLOCK_TREE_SCRATCH) $log_dir/${mode}_$corner.spef
      set ::env(CLOCK_TREE_SPEF) [dict get $spefs $corner]
      set failed [catch {exec $openroad -no_init -exit $script > $log 2>@1}]
      unset ::env(CLOCK_TREE_CORNER)
      set channel [open $log r]
      set text [read $channel]
      close $channel
      set found [regexp -line {^CLOCK_TREE (.*)$} $text -> fields]
      if {$failed || !$found} {
        set reason [lindex [regexp -all -inline -line {^.*(?:ERROR|FAIL|Error).*$} $text] 0]
        lappend faults "$mode $corner did not run ($reason), see $log"
        continue
      }
      lappend results [dict create {*}$fields]
      foreach line [regexp -all -inline -line {^FAULT .*$} $text] {
        lappend faults "$mode $corner: [string range $line 6 end]"
      }
    }
  }

  # TABLE
  puts [format "%-6s %-13s %-15s %5s %6s %9s %6s %9s %9s %5s  %s" mode corner parasitics \
    flops macros insertion skew slew limit over "worst slew pin"]
  set worst_skew 0.0
  set worst_insertion 0.0
  set worst_slew 0.0
  set slew_over 0
  foreach result $results {
    dict with result {
      puts [format "%-6s %-13s %-15s %5d %6d %9.3f %6.3f %9.3f %9s %5d  %s" $mode $corner $parasitics \
        $registers $macros $insertion $skew $slew $limit $over $slew_pin]
      set worst_skew [expr {max($worst_skew, $skew)}]
      set worst_insertion [expr {max($worst_insertion, $insertion)}]
      set worst_slew [expr {max($worst_slew, $slew)}]
      incr slew_over $over
    }
  }
  puts "insertion: latest arrival of the rising $core_clock edge at a $core_clock register or macro clock pin, in ns"
  puts "skew: latest late arrival less earliest early arrival at those pins, propagated, without derates"
  puts "slew: worst over every pin of every clock tree, in ns, against the SDC's set_max_transition -clock_path"
  foreach fault $faults {
    puts "  $fault"
  }

  # SUMMARY
  set verdict [expr {[llength $faults] || [llength $results] != [llength $modes] * [llength $corners] ? "FAIL" : "PASS"}]
  puts [format "clock tree: %s, worst skew %.3f ns (limit %.1f), worst insertion %.3f ns (limit %.1f), worst clock slew %.3f ns with %d pins over the SDC limit, %d of %d runs" \
    $verdict $worst_skew $skew_limit $worst_insertion $insertion_limit $worst_slew $slew_over [llength $results] \
    [expr {[llength $modes] * [llength $corners]}]]
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# ONE MODE AT ONE CORNER
source flow/common.tcl
source [file join [file dirname $script] check_common.tcl]
set corner $::env(CLOCK_TREE_CORNER)
set mode $::env(CLOCK_TREE_MODE)

read_db $::env(CLOCK_TREE_DB)
set block [ord::get_db_block]
set corner_lib $kit_lib_dir/sky130_fd_sc_hd__$corner.lib
read_liberty $corner_lib
foreach master $sram_masters {
  read_liberty $sram_dir/$master.lib
}

# The SDC's clock-path transition limits are recorded as it is read.
set clock_path_limits [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global clock_path_limits
  if {"-clock_path" in $args} {
    set values [lsearch -all -inline -not -glob $args -*]
    set limit [lindex $values 0]
    set objects [lrange $values 1 end]
    set names {}
    foreach object [join $objects] {
      if {[catch {get_name $object} name]} {
        set name *
      }
      lappend names $name
    }
    if {![llength $names]} {
      set names *
    }
    foreach name $names {
      if {![dict exists $clock_path_limits $name] || $limit < [dict get $clock_path_limits $name]} {
        dict set clock_path_limits $name $limit
      }
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
set constraints [expr {[info exists ::env(CLOCK_TREE_CONSTRAINTS)] ? $::env(CLOCK_TREE_CONSTRAINTS) : "constraints"}]
read_constraints $constraints/$mode.sdc
set_propagated_clock [all_clocks]
unset_timing_derate

# PARASITICS
set spef [expr {[info exists ::env(CLOCK_TREE_SPEF)] ? $::env(CLOCK_TREE_SPEF) : ""}]
set parasitics [read_parasitics $block $spef $::env(CLOCK_TREE_SCRATCH) [dict get $corner_rules $corner]]

# CLOCK PINS
set cells [read_kit_cells $corner_lib]
set faults {}
set limit_text none
set slew 0.0
set slew_pin ""
set over 0
dict for {port clock_name} [clock_ports] {
  set tree [walk_clock_tree $block $cells $port]
  set limit ""
  foreach key [list $clock_name *] {
    if {$limit eq "" && [dict exists $clock_path_limits $key]} {
      set limit [dict get $clock_path_limits $key]
    }
  }
  if {$limit ne ""} {
    set limit_text $limit
  }

  # Every pin of the tree: the port, each cell's input and output, each sink.
  set pins [list [get_ports $port]]
  foreach item [dict get $tree nets] {
    foreach iterm [[lindex $item 0] getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        lappend pins [get_pins [sink_name $iterm]]
      }
    }
  }
  foreach sink [dict get $tree sinks] {
    if {[lindex $sink 1] eq "unexpected"} {
      lappend faults "the $port tree reaches [sink_name [lindex $sink 0]], which is no clock pin"
    }
  }
  foreach pin $pins {
    set value [get_property $pin slew_max]
    if {![string is double -strict $value]} {
      lappend faults "no slew at [get_full_name $pin]"
      continue
    }
    if {$value > $slew} {
      set slew $value
      set slew_pin [get_full_name $pin]
    }
    if {$limit ne "" && $value > $limit} {
      incr over
      if {$over <= 10} {
        lappend faults [format "slew %.3f ns over %s at %s" $value $limit [get_full_name $pin]]
      }
    }
  }

  # Arrival at the register and macro clock pins of the core clock.
  if {$port ne $core_clock} {
    continue
  }
  if {![llength [lsearch -all -index 1 [dict get $tree sinks] buffer]]} {
    lappend faults "no buffer in the $core_clock tree, which is not built yet"
  }
  set registers 0
  set macros 0
  set latest -1e30
  set earliest 1e30
  set latest_pin ""
  foreach sink [dict get $tree sinks] {
    lassign $sink iterm kind
    if {$kind ni {register macro}} {
      continue
    }
    incr [expr {$kind eq "register" ? "registers" : "macros"}]
    set pin [get_pins [sink_name $iterm]]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
      lappend faults "no $core_clock arrival at [sink_name $iterm]"
      continue
    }
    if {$late > $latest} {
      set latest $late
      set latest_pin [sink_name $iterm]
    }
    set earliest [expr {min($earliest, $early)}]
  }
}
if {![info exists registers] || $registers == 0} {
  puts "ERROR no register clocked from the $core_clock port"
  exit 1
}
set insertion $latest
set skew [expr {$latest - $earliest}]
if {$skew > $skew_limit} {
  lappend faults [format "skew %.3f ns over %.1f" $skew $skew_limit]
}
if {$insertion > $insertion_limit} {
  lappend faults [format "insertion %.3f ns over %.1f at %s" $insertion $insertion_limit $latest_pin]
}
if {$over > 10} {
  lappend faults "[expr {$over - 10}] more pins over the slew limit"
}
foreach fault $faults {
  puts "FAULT $fault"
}
puts [list CLOCK_TREE mode $mode corner $corner parasitics $parasitics registers $registers macros $macros \
  insertion $insertion skew $skew slew $slew slew_pin $slew_pin limit $limit_text over $over]
