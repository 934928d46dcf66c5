# KIT CELLS
# Signal pins, clock pins, storage and pass-through function of every cell,
# read from a Liberty file. Pins inside a test_cell group describe the scan
# view of the same pins and are not counted again, and internal pins (the
# latch node M0 of the clock gates) are no pins of the layout.
proc read_kit_cells {liberty} {
  set cells [dict create]
  set channel [open $liberty r]
  set depth 0
  set cell ""
  set cell_depth 0
  set pin ""
  set pin_depth 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set cell $name
      set cell_depth $depth
      dict set cells $cell [dict create pins {} inputs {} outputs {} clock_pins {} \
        functions {} storage 0 gate 0 gate_clock "" gate_output ""]
    } elseif {$cell ne "" && $depth == $cell_depth + 1} {
      if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
        set pin $name
        set pin_depth $depth
      } elseif {[regexp {^\s*(ff|latch)\s*\(} $line]} {
        dict set cells $cell storage 1
      } elseif {[regexp {^\s*clock_gating_integrated_cell\s*:} $line]} {
        dict set cells $cell gate 1
      }
    } elseif {$pin ne "" && $depth == $pin_depth + 1} {
      if {[regexp {^\s*direction\s*:\s*"?(\w+)"?} $line -> direction]} {
        if {$direction in {input output inout}} {
          dict with cells $cell {
            lappend pins $pin
          }
        }
        if {$direction eq "input"} {
          dict with cells $cell {
            lappend inputs $pin
          }
        } elseif {$direction eq "output"} {
          dict with cells $cell {
            lappend outputs $pin
          }
        }
      } elseif {[regexp {^\s*clock\s*:\s*"?true"?} $line]} {
        dict with cells $cell {
          lappend clock_pins $pin
        }
      } elseif {[regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
        dict set cells $cell functions $pin $function
      } elseif {[regexp {^\s*clock_gate_clock_pin\s*:\s*"?true"?} $line]} {
        dict set cells $cell gate_clock $pin
      } elseif {[regexp {^\s*clock_gate_out_pin\s*:\s*"?true"?} $line]} {
        dict set cells $cell gate_output $pin
      }
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$cell ne "" && $depth <= $cell_depth} {
      set cell ""
    }
    if {$pin ne "" && $depth <= $pin_depth} {
      set pin ""
    }
  }
  close $channel
  if {[dict size $cells] == 0} {
    error "no cells read from $liberty"
  }
  return $cells
}

# A buffer or an inverter passes its single input to its single output.
proc pass_through {cells master} {
  if {![dict exists $cells $master]} {
    return ""
  }
  set cell [dict get $cells $master]
  if {[llength [dict get $cell inputs]] != 1 || [llength [dict get $cell outputs]] != 1} {
    return ""
  }
  set input [lindex [dict get $cell inputs] 0]
  set output [lindex [dict get $cell outputs] 0]
  set function [string map {" " ""} [dict get [dict get $cell functions] $output]]
  if {$function in [list $input ($input)]} {
    return [list $input $output 0]
  }
  if {$function in [list !$input (!$input)]} {
    return [list $input $output 1]
  }
  return ""
}

# CLOCK TREE
# Walks the nets of one clock from its port through buffers, inverters and
# clock gates. Every net gets its depth below the port and whether a gate
# lies above it, and every sink pin is sorted into one kind: a register or
# a macro clock pin, a tree cell, or an unexpected pin that the walk cannot
# pass (logic, a data pin, a cell missing from the Liberty).
proc walk_clock_tree {block cells port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock port $port has no net"
  }
  set nets {}
  set sinks {}
  set queue [list [list [$bterm getNet] 0 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net depth gated
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set tree_sinks 0
    set leaf_sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      set name [$master getName]
      if {[$master isBlock]} {
        lappend sinks [list $iterm macro $gated]
        incr leaf_sinks
        continue
      }
      if {[regexp {__diode_\d+$} $name]} {
        lappend sinks [list $iterm diode $gated]
        continue
      }
      if {![dict exists $cells $name]} {
        lappend sinks [list $iterm unexpected $gated]
        continue
      }
      set cell [dict get $cells $name]
      if {[dict get $cell gate] && $pin eq [dict get $cell gate_clock]} {
        lappend sinks [list $iterm gate $gated]
        set output [$inst findITerm [dict get $cell gate_output]]
        if {[$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$depth + 1}] 1]
        }
        incr tree_sinks
        continue
      }
      set pass [pass_through $cells $name]
      if {$pass ne "" && $pin eq [lindex $pass 0]} {
        lappend sinks [list $iterm buffer $gated]
        set output [$inst findITerm [lindex $pass 1]]
        if {[$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$depth + 1}] $gated]
        }
        incr tree_sinks
        continue
      }
      if {[dict get $cell storage] && $pin in [dict get $cell clock_pins]} {
        lappend sinks [list $iterm register $gated]
        incr leaf_sinks
        continue
      }
      lappend sinks [list $iterm unexpected $gated]
    }
    lappend nets [list $net $depth $gated $tree_sinks $leaf_sinks]
  }
  return [dict create port $bterm nets $nets sinks $sinks]
}

# Clock ports of the constraints, each with the name of its clock.
proc clock_ports {} {
  set ports [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set ports [get_full_name $source] [get_name $clock]
    }
  }
  if {![dict size $ports]} {
    error "the constraints define no clock"
  }
  return $ports
}

proc sink_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# VIA RESISTANCE
proc set_kit_via_resistance {} {
  set tech_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
  set channel [open $tech_lef r]
  set text [read $channel]
  close $channel
  set count 0
  foreach {whole layer body} [regexp -all -inline {\nLAYER (\w+)\n(.*?)\nEND \1\n} $text] {
    if {[regexp {TYPE CUT ;} $body] && [regexp {\n\s*RESISTANCE ([0-9.]+) ;} $body -> ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      incr count
    }
  }
  if {$count != 5} {
    error "found $count cut resistances in $tech_lef, not five"
  }
}

# PARASITICS
# A routed database is extracted and the result read back as SPEF, because
# extract_parasitics by itself leaves the timer without any wire load.
# Without rules the platform's single pattern model is used. With the kit's
# max, nom or min rules the cuts take the kit's nominal via resistance
# first, as in the hand-off views, since the platform's tech LEF gives them
# none.
proc read_parasitics {block spef scratch_spef {rules ""}} {
  global platform_dir
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$spef ne ""} {
    read_spef $spef
    set kind spef
  } elseif {$routed && $rules eq ""} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $scratch_spef
    read_spef $scratch_spef
    set kind extracted
  } elseif {$routed} {
    set_kit_via_resistance
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $scratch_spef
    read_spef $scratch_spef
    set kind "$rules rules"
  } else {
    estimate_parasitics -placement
    set kind placement
  }

  # Drivers of nets without loads carry no parasitics, and every other
  # driver must.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set missing {}
  foreach line [split $report \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set split [string last / $name]
    if {$split < 0} {
      set bterm [$block findBTerm $name]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    } else {
      set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$split + 1}] end]]}]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    }
    if {$net eq "NULL"} {
      continue
    }
    set loads 0
    foreach port [$net getBTerms] {
      if {[$port getIoType] ne "INPUT"} {
        incr loads
      }
    }
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] loaded drivers have no parasitics, first [lindex $missing 0]"
  }
  return $kind
}
