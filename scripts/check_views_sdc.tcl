source flow/common.tcl

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set views $::env(VIEWS_DIR)
set reports $::env(VIEWS_TIMING)
set sdc $views/depth_cal_${mode}_$corner.sdc
set netlist $views/depth_cal.v
set spef $views/depth_cal_$corner.spef

# Each corner and mode has its own hand-off SDC, which names the register
# that the port budgets hang on at that corner, as sign-off's does; the
# slacks are compared to the report's four decimals.
set tolerance 0.0001

proc fail {text} {
  global mode corner
  puts "hand-off SDC, $mode at $corner: FAIL, $text"
  exit 1
}

foreach file [list $sdc $netlist $spef $reports/$mode/$corner/setup.rpt $reports/$mode/$corner/hold.rpt] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}

# NOTHING SOURCED
set channel [open $sdc r]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  if {[regexp {(^|[\[;])\s*(source|read_sdc|include|exec|open)\s} $line]} {
    fail "line $number of $sdc reads another file: $line"
  }
}
close $channel

# SIGN-OFF'S WORST SLACKS
proc report_worst {file} {
  set worst ""
  set channel [open $file r]
  while {[gets $channel line] >= 0} {
    if {![string match *slack* $line]} {
      continue
    }
    if {![regexp {^\s*(-?[0-9]+\.[0-9]+)\s+slack \((MET|VIOLATED)\)\s*$} $line -> slack]} {
      fail "unparsed slack line in $file: $line"
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  close $channel
  if {$worst eq ""} {
    fail "no slack in $file"
  }
  return $worst
}
set signed_setup [report_worst $reports/$mode/$corner/setup.rpt]
set signed_hold [report_worst $reports/$mode/$corner/hold.rpt]

# HAND-OFF VIEWS ALONE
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
quiet [list read_sdc $sdc] {^$}

# WORST SLACKS
set failed 0
foreach {side signed} [list max $signed_setup min $signed_hold] {
  sta::redirect_string_begin
  report_worst_slack -$side -digits 4
  set text [sta::redirect_string_end]
  if {![regexp {^worst slack (max|min) (-?[0-9.]+)\s*$} $text -> - slack]} {
    fail "unparsed worst slack: $text"
  }
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set difference [expr {$slack - $signed}]
  set verdict [expr {abs($difference) <= $tolerance ? "pass" : "FAIL"}]
  puts [format "hand-off SDC, %s at %s: %s worst slack %.4f ns, sign-off %.4f ns, difference %+.4f ns (within %.4f): %s" \
    $mode $corner $check $slack $signed $difference $tolerance $verdict]
  if {$verdict ne "pass"} {
    set failed 1
  }
}
exit $failed
