#!/usr/bin/env tclsh

set out_dir [lindex $argv 0]
set kit_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set macros {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
file mkdir $out_dir

proc slurp {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc spill {path text} {
  set channel [open $path.tmp w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $path.tmp $path
}

foreach macro $macros {

  # LIBERTY
  # The 0.04 ns limit on the address and mask buses is below what any cell of
  # the kit drives, so it is dropped here and the SDC sets the limit instead.
  set lib_text ""
  set bus ""
  set dropped 0
  foreach line [split [slurp $kit_dir/lib/${macro}_TT_1p8V_25C.lib] \n] {
    if {[regexp {^\s*bus\s*\(\s*(\w+)\s*\)} $line -> name]} {
      set bus $name
    }
    if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line] && [regexp {^(addr0|addr1|wmask0)$} $bus]} {
      incr dropped
      continue
    }
    append lib_text $line \n
  }
  if {$dropped != 3} {
    error "$macro: expected 3 pin transition limits, found $dropped"
  }
  spill $out_dir/$macro.lib [string trimright $lib_text \n]\n

  # LEF
  # The kit's abstract has no antenna data, so every input gets a gate area and
  # the router repairs the nets that reach the macro.
  set lef_text ""
  set added 0
  foreach line [split [slurp $kit_dir/lef/$macro.lef] \n] {
    append lef_text $line \n
    if {[regexp {^(\s*)DIRECTION\s+INPUT\s*;} $line -> indent]} {
      append lef_text "${indent}ANTENNAGATEAREA 0.06 ;" \n
      incr added
    }
  }
  if {$added == 0} {
    error "$macro: no input pins found in the LEF"
  }
  spill $out_dir/$macro.lef [string trimright $lef_text \n]\n
  puts "$macro: $dropped transition limits dropped, $added input pins with antenna area"
}
