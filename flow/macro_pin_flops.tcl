# FLOPS BEHIND A MACRO
# A register that drives an SRAM input pin is placed near the logic that
# feeds it. Where the pin lies on the macro edge that faces away from the
# register, its net has to run round the macro, and its last stretch is the
# narrow strip between the macro and its halo; the coefficient SRAM's port-1
# address pins on its east edge ended so as shorts against the macro once
# antenna diodes took that strip. Such a register moves out to the pin, past
# the halo, so that its output net is a short stub and the long net is its
# input, which ends on an ordinary cell in open rows. Buffers that repair
# put between the register and the pin go, since they would now stand on the
# wrong side; later repair buffers the new nets again.

proc macro_edge_of {pin_box macro_box} {
  lassign $pin_box px0 py0 px1 py1
  lassign $macro_box mx0 my0 mx1 my1
  set distances [list east [expr {$mx1 - $px1}] west [expr {$px0 - $mx0}] \
    north [expr {$my1 - $py1}] south [expr {$py0 - $my0}]]
  set best ""
  set best_distance 0
  foreach {edge distance} $distances {
    if {$best eq "" || $distance < $best_distance} {
      set best $edge
      set best_distance $distance
    }
  }
  return $best
}

proc is_plain_buffer {inst} {
  return [regexp {__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  return [regexp {__s?df[a-z]*_[0-9]+$} [[$inst getMaster] getName]]
}

proc single_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0} {
    return NULL
  }
  return [lindex $drivers 0]
}

# Scan inputs of the chain's next register do not count as loads.
proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
      incr loads
    }
  }
  return $loads
}

# Returns {register buffers} for a pin whose net is driven by a register
# alone, through plain buffers that drive nothing else but scan inputs, or
# {} otherwise.
proc pin_register {iterm} {
  set buffers {}
  set net [$iterm getNet]
  while {1} {
    if {$net eq "NULL" || [load_count $net] != 1} {
      return {}
    }
    set driver [single_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      return [list $inst $buffers]
    }
    if {![is_plain_buffer $inst]} {
      return {}
    }
    lappend buffers $inst
    set net "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
}

proc move_registers_behind_macros {halo_um clearance_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set offset [expr {round(($halo_um + $clearance_um) * $dbu)}]
  set moves {}
  set buffers {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set box [$macro getBBox]
    set macro_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$macro getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set found [pin_register $iterm]
      if {$found eq {}} {
        continue
      }
      lassign $found register chain
      set pin [$iterm getBBox]
      set pin_box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
      set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      lassign [$register getLocation] x y
      set edge [macro_edge_of $pin_box $macro_box]
      switch $edge {
        east  { set behind [expr {$x < $centre_x}]; set target [list [expr {[$box xMax] + $offset}] $pin_y] }
        west  { set behind [expr {$x > $centre_x}]; set target [list [expr {[$box xMin] - $offset - [[$register getMaster] getWidth]}] $pin_y] }
        north { set behind [expr {$y < $centre_y}]; set target [list $pin_x [expr {[$box yMax] + $offset}]] }
        south { set behind [expr {$y > $centre_y}]; set target [list $pin_x [expr {[$box yMin] - $offset - [[$register getMaster] getHeight]}]] }
      }
      if {!$behind} {
        continue
      }
      lappend moves [list $register $target "[$macro getName]/[[$iterm getMTerm] getName] ($edge edge)"]
      lappend buffers {*}$chain
    }
  }
  # The buffers go by hand: the installed remove_buffers took every buffer
  # of the design when given a list of cells.
  foreach buffer $buffers {
    set input_net NULL
    set output_net NULL
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        set output_net [$iterm getNet]
      }
    }
    if {$input_net eq "NULL" || $output_net eq "NULL"} {
      error "buffer [$buffer getName] behind a macro is not connected"
    }
    set loads {}
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] ne $buffer} {
        lappend loads $iterm
      }
    }
    odb::dbInst_destroy $buffer
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input_net
    }
    odb::dbNet_destroy $output_net
  }
  foreach move $moves {
    lassign $move register target label
    $register setLocation {*}$target
    $register setPlacementStatus PLACED
    puts "register behind macro: [$register getName] moved to\
      ([expr {[lindex $target 0] / double($dbu)}], [expr {[lindex $target 1] / double($dbu)}]) for $label"
  }
  return [list [llength $moves] [llength $buffers]]
}
