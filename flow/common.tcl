# VIEWS
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set kit_lib_dir  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_dir     build/sram
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set slow_lib     $kit_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib

proc read_physical_views {} {
  global platform_dir sram_dir sram_masters
  read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
  read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
  foreach master $sram_masters {
    read_lef $sram_dir/$master.lef
  }
}

# The flow times the slow corner only. The SRAMs have a typical view alone,
# which the SDC derates.
proc read_slow_corner {} {
  global slow_lib sram_dir sram_masters
  read_liberty $slow_lib
  foreach master $sram_masters {
    read_liberty $sram_dir/$master.lib
  }
}

# A name in the SDC that matches nothing is an error, not a warning.
proc read_constraints {{sdc constraints/func.sdc}} {
  global platform_dir
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set report [sta::redirect_string_end]
  puts -nonewline $report
  if {$failed} {
    error $message
  }
  if {[regexp {not found|no valid objects} $report]} {
    error "$sdc names an object that does not exist"
  }
  source $platform_dir/setRC.tcl
}

# Every endpoint must be constrained and every register clocked. The reset
# inputs are asynchronous and carry a maximum delay in place of an input
# delay, so that check is left out, and an endpoint that only such a bound
# reaches counts as constrained.
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set report [sta::redirect_string_end]
  set faults {}
  set bounded {}
  set listing 0
  foreach line [split $report \n] {
    if {[regexp {unconstrained endpoint} $line]} {
      set listing 1
      continue
    }
    if {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin ne "NULL" && [llength [find_timing_paths -to $pin -path_delay max]]} {
        lappend bounded $name
        continue
      }
    } else {
      set listing 0
    }
    if {[string trim $line] ne ""} {
      lappend faults $line
    }
  }
  if {[llength $bounded]} {
    puts "endpoints bounded only by a maximum delay: [join $bounded {, }]"
  }
  if {[llength $faults]} {
    puts [join $faults \n]
    error "check_setup reports unconstrained or unclocked timing"
  }
}

# SCAN FLOPS
proc scan_twin {master} {
  if {![regexp {^sky130_fd_sc_hd__(df\w+)$} [$master getName] -> base]} {
    return NULL
  }
  return [[ord::get_db] findMaster sky130_fd_sc_hd__s$base]
}

# Synchronizer wrappers keep their module names in the netlist, so the
# instance path of each one is read there. None of their flops may end a
# scan chain.
proc synchronizer_paths {} {
  set paths {}
  set channel [open build/synth/depth_cal.v r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^module \\(sync_2ff|reset_sync)\$depth_cal\.(\S+)} $line -> module path]} {
      lappend paths [string map {. /} $path]/
    }
  }
  close $channel
  if {![llength $paths]} {
    error "no synchronizer found in the netlist"
  }
  return $paths
}

proc in_synchronizer {inst paths} {
  foreach prefix $paths {
    if {[string first $prefix [$inst getName]] == 0} {
      return 1
    }
  }
  return 0
}

# The clock port that reaches a register or latch, through clock gates and
# buffers.
proc clock_source {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm GATE_N]
  }
  return [net_clock_source [$pin getNet]]
}

proc net_clock_source {net} {
  global clock_sources
  if {[info exists clock_sources($net)]} {
    return $clock_sources($net)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    set source [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {$source ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[regexp {__s?dlclkp_} $master]} {
      set source [net_clock_source [[$driver findITerm CLK] getNet]]
    } elseif {[regexp {__(buf|clkbuf|inv|clkinv)_} $master]} {
      set source [net_clock_source [[$driver findITerm A] getNet]]
    }
  }
  set clock_sources($net) $source
  return $source
}

# SUPPLIES
# Every supply pin must be on a net, and each net must form one grid.
proc check_supplies {} {
  set floating 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr floating
      }
    }
  }
  if {$floating > 0} {
    error "$floating supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# MACROS
# Each macro lies inside the core on the manufacturing grid, and no macro
# reaches into another's halo.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "[$inst getName] is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "[$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "[$inst getName] is off the manufacturing grid"
    }
  }
  foreach first $macros {
    set halo [$first getHalo]
    set box [$first getBBox]
    set x0 [expr {[$box xMin] - ($halo eq "NULL" ? 0 : [$halo xMin])}]
    set y0 [expr {[$box yMin] - ($halo eq "NULL" ? 0 : [$halo yMin])}]
    set x1 [expr {[$box xMax] + ($halo eq "NULL" ? 0 : [$halo xMax])}]
    set y1 [expr {[$box yMax] + ($halo eq "NULL" ? 0 : [$halo yMax])}]
    foreach second $macros {
      if {$first eq $second} {
        continue
      }
      set other [$second getBBox]
      if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
        lappend faults "[$second getName] overlaps [$first getName] or its halo"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macro placement: [join $faults {; }]"
  }
}

# UTILIZATION
# Standard cells with taps and macros over the core, in percent.
proc design_utilization {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / ((double([$core xMax]) - [$core xMin]) * ([$core yMax] - [$core yMin]))}]
}

# PLACEMENT PADDING
# One site each side of every cell with five or more signal pins, counted
# from the kit's Liberty, and of the tie cell. Padding is not kept in the
# database, so every session sets it before it legalizes.
proc padded_masters {} {
  global slow_lib
  set counts [dict create]
  set channel [open $slow_lib r]
  set cell ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> name]} {
      set cell $name
      dict set counts $cell 0
    } elseif {$cell ne "" && [regexp {^\s*pin\s*\(} $line]} {
      dict incr counts $cell
    }
  }
  close $channel

  set db [ord::get_db]
  set masters {}
  dict for {name count} $counts {
    if {$count >= 5 && [$db findMaster $name] ne "NULL"} {
      lappend masters $name
    }
  }
  return [lsort $masters]
}

proc set_padding {} {
  set masters [padded_masters]
  set_placement_padding -masters $masters -left 1 -right 1
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  return [llength $masters]
}

# ROUTING LAYERS
# Signals stay on met1 to met4. Clock trunks take met4 and met5, and met5
# carries nothing else but the power straps.
proc set_layers {} {
  set_routing_layers -signal met1-met4 -clock met4-met5
}

# PINS BY THE TIMER'S NAMES
# The timer prints the bus bits of instance names without the database's
# escapes, so a flop's output is found only under the escaped name. A pin
# found under neither name stops the step: passing over it in silence left
# a flop's output over the slew limit in signoff_11.
proc timer_pin_term {pin} {
  set block [ord::get_db_block]
  set split [string last / $pin]
  if {$split < 0} {
    set term [$block findBTerm $pin]
  } else {
    set term [$block findITerm $pin]
    if {$term eq "NULL"} {
      set instance [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$split - 1}]]]
      set term [$block findITerm $instance/[string range $pin [expr {$split + 1}] end]]
    }
  }
  if {$term eq "NULL"} {
    puts "ERROR no pin or port $pin in the database"
    exit 1
  }
  return $term
}
