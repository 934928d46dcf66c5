# SCAN CHAINS
# Eight chains from scan_in[i] to scan_out[i], stitched by placement. The clk
# flops are cut into eight vertical strips of equal count, and each chain runs
# north along the west half of its strip and back south along the east half,
# in serpentine bands, so that it starts and ends near the south edge where
# the scan pins are. The few clk_temp flops lead the east chain, next to
# temp_if, and a lockup latch on clk_temp follows the last of them.
set chain_count 8
set band_height 20.0
set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]

set synchronizers [synchronizer_paths]

set core_flops {}
set temp_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set source [clock_source $inst]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set entry [list $inst $x $y]
  switch -- $source {
    clk      { lappend core_flops $entry }
    clk_temp { lappend temp_flops $entry }
    default  { error "[$inst getName] is clocked from '$source'" }
  }
}

# Serpentine order over bands of a strip half, upward or downward.
proc serpentine {flops upward} {
  global band_height
  set keyed {}
  foreach entry $flops {
    lassign $entry inst x y
    set band [expr {int(floor($y / $band_height))}]
    if {!$upward} {
      set band [expr {-$band}]
    }
    set along [expr {($band % 2) ? -$x : $x}]
    lappend keyed [list $band $along $entry]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set by_x [lsort -real -index 1 $core_flops]
set total [expr {[llength $core_flops] + [llength $temp_flops]}]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set share [expr {round(double($total) * ($chain + 1) / $chain_count)}]
  if {$chain == $chain_count - 1} {
    set share $total
  }
  set end [expr {$share - ($chain == $chain_count - 1 ? [llength $temp_flops] : 0)}]
  set strip [lrange $by_x $start [expr {$end - 1}]]
  set start $end
  set by_half [lsort -real -index 1 $strip]
  set half [expr {[llength $by_half] / 2}]
  set west [serpentine [lrange $by_half 0 [expr {$half - 1}]] 1]
  set east [serpentine [lrange $by_half $half end] 0]
  set order {}
  foreach entry [concat $west $east] {
    lappend order [lindex $entry 0]
  }
  lappend chains $order
}

# A chain must not end on a synchronizer flop: swap the last flop with the
# nearest earlier one that is free to end it.
set stitched {}
foreach order $chains {
  set last [expr {[llength $order] - 1}]
  set free $last
  while {$free >= 0 && [in_synchronizer [lindex $order $free] $synchronizers]} {
    incr free -1
  }
  if {$free < 0} {
    error "no flop can end a scan chain"
  }
  set end [lindex $order $free]
  set order [lreplace $order $free $free]
  lappend order $end
  lappend stitched $order
}

# WIRING
proc output_net {inst} {
  global block
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan_q]
    $q connect $net
  }
  return [$q getNet]
}

set temp_order {}
foreach entry [serpentine $temp_flops 1] {
  lappend temp_order [lindex $entry 0]
}
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $stitched $chain]
  set previous [$block findBTerm scan_in\[$chain\]]
  set previous_net [$previous getNet]

  if {$chain == $chain_count - 1 && [llength $temp_order]} {
    foreach inst $temp_order {
      [$inst findITerm SCD] connect $previous_net
      set previous_net [output_net $inst]
    }
    set source [lindex $temp_order end]
    set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
    [$latch findITerm D] connect $previous_net
    [$latch findITerm GATE_N] connect [[$source findITerm CLK] getNet]
    set previous_net [odb::dbNet_create $block scan_lockup_${chain}_q]
    [$latch findITerm Q] connect $previous_net
    set box [$source getBBox]
    $latch setLocation [$box xMin] [$box yMin]
    $latch setPlacementStatus PLACED
    incr lockups
  }

  foreach inst $order {
    [$inst findITerm SCD] connect $previous_net
    set previous_net [output_net $inst]
  }

  # The RTL ties each scan output low through a port buffer, whose input now
  # takes the last flop of the chain.
  set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
    error "scan_out\[$chain\] has no port buffer"
  }
  [$driver findITerm A] connect $previous_net
}

# Tie cells left without a load go.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
}
global_connect

set lengths {}
foreach order $stitched {
  lappend lengths [llength $order]
}
puts "scan chains: $lengths flops, [llength $temp_order] clk_temp flops, $lockups lockup latches"
