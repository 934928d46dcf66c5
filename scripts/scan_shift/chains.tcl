set database [expr {[info exists ::env(SCAN_DB)] ? $::env(SCAN_DB) : "build/place/depth_cal.odb"}]
set out_dir [expr {[info exists ::env(SCAN_DIR)] ? $::env(SCAN_DIR) : "build/scan_shift"}]
set chain_count 8
file mkdir $out_dir

read_db $database
set block [ord::get_db_block]

# NETLIST
# Taps and fill have no function and only slow the simulator down.
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*} \
  $out_dir/depth_cal.v

# SCAN FLOPS
set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {__sdf\w+_\d+$} [[$inst getMaster] getName]]} {
    lappend scan_flops [$inst getName]
  }
}

# CHAIN TRACE
# Each chain is followed backwards from its scan output, net by net to the
# single driver, so repair buffers and inverters on the path are crossed and
# every other kind of cell stops the trace.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return {none NULL}
}

proc trace_chain {chain} {
  global block
  set port [$block findBTerm scan_out\[$chain\]]
  if {$port eq "NULL"} {
    error "chain $chain: no port scan_out\[$chain\]"
  }
  set net [$port getNet]
  set pin_name "port scan_out\[$chain\]"
  set flops {}
  set latches 0
  set inversions 0
  set seen [dict create]
  while 1 {
    if {$net eq "NULL"} {
      error "chain $chain: $pin_name is unconnected"
    }
    if {[dict exists $seen [$net getName]]} {
      error "chain $chain: loop at net [$net getName]"
    }
    dict set seen [$net getName] 1
    lassign [net_driver $net] kind driver
    if {$kind eq "none"} {
      error "chain $chain: net [$net getName] has no driver"
    }
    if {$kind eq "port"} {
      if {[$driver getName] ne "scan_in\[$chain\]"} {
        error "chain $chain: reaches port [$driver getName], not scan_in\[$chain\]"
      }
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[regexp {__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} $master]} {
      set input A
    } elseif {[regexp {__(inv|clkinv)_\d+$} $master]} {
      set input A
      incr inversions
    } elseif {[regexp {__sdf\w+_\d+$} $master] && $pin in {Q Q_N}} {
      set input SCD
      lappend flops [$inst getName]
      if {$pin eq "Q_N"} {
        incr inversions
      }
    } elseif {[regexp {__dlxtn_\d+$} $master] && $pin eq "Q"} {
      set input D
      incr latches
    } else {
      error "chain $chain: cannot follow $master [$inst getName]/$pin"
    }
    set pin_name "[$inst getName]/$input"
    set net [[$inst findITerm $input] getNet]
  }
  if {![llength $flops]} {
    error "chain $chain: no scan flop between scan_in\[$chain\] and scan_out\[$chain\]"
  }
  return [list [llength $flops] $latches [expr {$inversions % 2}] $flops]
}

# REPORT
set chained [dict create]
set channel [open $out_dir/chains.txt w]
set order_channel [open $out_dir/chain_order.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [trace_chain $chain] length latches inverted flops
  foreach name $flops {
    if {[dict exists $chained $name]} {
      error "[dict get $chained $name] and chain $chain share $name"
    }
    dict set chained $name "chain $chain"
  }
  # Position 0 is the flop next to scan_in.
  set position 0
  foreach name [lreverse $flops] {
    puts $order_channel "$chain $position $name"
    incr position
  }
  puts $channel "$chain $length $inverted"
  puts [format "chain %d: %d flops, lockup latches %d, %s" $chain $length $latches \
    [expr {$inverted ? "inverted" : "not inverted"}]]
}
close $channel
close $order_channel

set unchained 0
foreach name $scan_flops {
  if {![dict exists $chained $name]} {
    puts "not on a chain: $name"
    incr unchained
  }
}
puts "scan flops: [llength $scan_flops], on chains: [dict size $chained]"
if {$unchained} {
  error "$unchained scan flops are on no chain"
}
