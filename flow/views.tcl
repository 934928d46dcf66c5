source flow/common.tcl

# SESSION
# One session a corner and mode, so that no other corner's Liberty or
# parasitics reach the timing model and no other mode's constraints reach
# the SDC. The slow functional session also writes the views that have no
# corner.
set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set out [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set database [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "build/final/depth_cal.odb"}]
set slow_session [expr {$corner eq "ss_100C_1v60" && $mode eq "func"}]
file mkdir $out

read_db $database
read_liberty $kit_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters {
  read_liberty $sram_dir/$master.lib
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# NETLISTS
# The full netlist matches the SPEF, whose nets reach the antenna diodes.
if {$slow_session} {
  set physical_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__diode_*}
  write_verilog -include_pwr_gnd $out/depth_cal.v
  write_verilog -remove_cells $physical_cells $out/depth_cal_logic.v
}

# ABSTRACT
# The abstract blocks every occupied layer over the whole block, met5 too,
# which would close the chip's bands. Its met5 blockage is cut into the
# strips between the bands, where the straps and clock trunks lie, and any
# met5 or via4 shape of the block that enters a band is blocked on its own.
set band_pitch 40.0
set band_base 15.0
set band_height 10.0
set intruders {}

proc in_band {y0 y1} {
  global band_pitch band_base band_height dbu die
  set low [expr {double($y0 - [$die yMin]) / $dbu}]
  set high [expr {double($y1 - [$die yMin]) / $dbu}]
  set band [expr {$band_base + $band_pitch * max(0, floor(($low - $band_base) / $band_pitch))}]
  for {} {$band < $high} {set band [expr {$band + $band_pitch}]} {
    if {$band + $band_height > $low} {
      return 1
    }
  }
  return 0
}

proc add_box {layer x0 y0 x1 y1} {
  global intruders
  if {$layer in {met5 via4} && [in_band $y0 $y1]} {
    lappend intruders [list $layer $x0 $y0 $x1 $y1]
  }
}

proc add_via {via x y} {
  foreach box [$via getBoxes] {
    add_box [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]
  }
}

if {$slow_session} {
  # The met5 routing blockages held the bands through every routing step
  # and leave the database here, so that the abstract carries no band.
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "met5"} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef -bloat_occupied_layers $out/depth_cal.lef

  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set path_iterator [odb::dbWirePathItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $path_iterator begin $wire
      while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
          set shape [odb::dbWirePathShape_shape_get $path_shape]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            add_via $via {*}[$shape getViaXY]
          } else {
            add_box [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          add_via $via {*}[$box getViaXY]
        } else {
          add_box [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }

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
  set cuts ""
  foreach box $intruders {
    lassign $box layer_name bx0 by0 bx1 by1
    set rect [format "     RECT  %.3f %.3f %.3f %.3f ;\n" \
      [expr {double($bx0 - [$die xMin]) / $dbu}] [expr {double($by0 - [$die yMin]) / $dbu}] \
      [expr {double($bx1 - [$die xMin]) / $dbu}] [expr {double($by1 - [$die yMin]) / $dbu}]]
    if {$layer_name eq "met5"} {
      append strips $rect
    } else {
      append cuts $rect
    }
  }
  if {$cuts ne ""} {
    append strips "    LAYER via4 ;\n" $cuts
  }
  puts "abstract: [llength $intruders] met5 and via4 shapes of the block lie in the bands"
  set at [string first $whole $lef $start]
  set lef [string replace $lef $at [expr {$at + [string length $whole] - 1}] "$layer[string trimright $strips \n]"]
  set channel [open $out/depth_cal.lef w]
  puts -nonewline $channel $lef
  close $channel
}

# PARASITICS
# The kit's extraction rules come in max, nom and min, one for each corner.
# The platform's tech LEF gives no cut resistance, so the nominal values are
# taken from the kit's own tech LEF.
set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
set kit_tech_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set channel [open $kit_tech_lef r]
set tech_text [read $channel]
close $channel
set cut_count 0
foreach {whole layer body} [regexp -all -inline {\nLAYER (\w+)\n(.*?)\nEND \1\n} $tech_text] {
  if {[regexp {TYPE CUT ;} $body] && [regexp {\n\s*RESISTANCE ([0-9.]+) ;} $body -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    incr cut_count
  }
}
if {$cut_count != 5} {
  error "found $cut_count cut resistances in $kit_tech_lef, not five"
}

# Extraction leaves the timer without parasitics, so they are read back from
# the SPEF. The shift session reads the functional session's SPEF.
#
# The clock tree's cells and nets under u_temp_if/clk_hold carry that
# hierarchical name after a flat prefix (clknet_0_u_temp_if/clk_hold), which
# the timer here cannot find when it reads a SPEF, so those nets went
# without parasitics in the timing model (temp_data by 30 to 80 ps off the
# routed timing). The model's session renames them in its own copy of the
# database and reads a SPEF of its own; the hand-off netlist and SPEF keep
# the names of the database.
set spef $out/depth_cal_$corner.spef
if {$mode eq "model"} {
  set scopes [dict create]
  foreach module_inst [$block getModInsts] {
    dict set scopes [$module_inst getName] 1
  }
  set renamed 0
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    set slash [string first / $name]
    if {$slash > 0 && ![dict exists $scopes [string range $name 0 [expr {$slash - 1}]]]} {
      if {![$object rename [string map {\\/ _ / _} $name]]} {
        error "cannot rename $name for the timing model"
      }
      incr renamed
    }
  }
  puts "timing model: $renamed cells and nets renamed"
  set spef $out/model_$corner.spef
}
if {$mode ne "shift"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  write_spef $spef
}
read_spef $spef

# CONSTRAINTS
# Port budgets are set against the mean clock arrival, so the parasitics
# must be in place before the SDC is read. The timing model's session reads
# the functional SDC without its driving cells: write_timing_model counts
# a driving cell into every arc, the clock pins' included, where the chip's
# own drivers would be counted a second time and hold would read better at
# the chip than it is. The timer has no command that removes one.
set ::clock_tree_built 1
if {$mode eq "model"} {
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  read_constraints constraints/func.sdc
} else {
  read_constraints constraints/$mode.sdc
}
set_propagated_clock [all_clocks]
# The port budgets hang on the register nearest the mean clock arrival,
# which can be another register at another corner (signoff_4: 9 ps apart
# at tt), so each corner and mode has an SDC of its own.
if {$mode ne "model"} {
  write_sdc -no_timestamp $out/depth_cal_${mode}_$corner.sdc
  exit
}

# TIMING MODEL
# Functional mode. The output tables are indexed by the load at the pin, so
# the SDC's own output load is taken off first. The timer keeps the
# parasitics that it reduced with the old load, so the SPEF is read again.
set_load 0 [all_outputs]
read_spef $spef
file delete $spef
set liberty $out/depth_cal_$corner.lib
write_timing_model -library_name depth_cal_$corner $liberty
set channel [open $liberty r]
set text [read $channel]
close $channel
set note "Functional mode (scan_en and scan_mode low) at $corner, without on-chip\
  variation derates. Every input, the clock pins included, is taken as ideal, with\
  no driving cell, so the driver's delay into each pin is the chip's to add. Paths through the SRAM macros rest on their typical-only\
  timing view, so figures on those paths are estimates."
set count [regsub {comment\s*: "";} $text "comment : \"$note\";" text]
# The area attribute is written without its semicolon.
incr count [regsub {(\n\s*area : [0-9.]+)\s*\n} $text "\\1 ;\n" text]
if {$count != 2} {
  error "the timing model's header is not as expected"
}
set channel [open $liberty w]
puts -nonewline $channel $text
close $channel
