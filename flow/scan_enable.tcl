# SCAN ENABLE TREE
# repair_design buffers the enable, with a pin on every scan flop, as one
# chain of about sixty buffers (23 ns at ss). It is given a tree instead: the
# loads are split in halves across the wider side until each group is small
# enough for one buffer, which sits at the group's centroid, and the same is
# done one level up. Buffers and nets take different names, since a netlist
# cannot give one name to a net and a cell.
proc split_loads {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [split_loads [lrange $sorted $half end] $size]]
}

proc buffer_groups {net cell size prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  set count 0
  foreach group [split_loads $loads $size] {
    set pins {}
    set x_sum 0.0
    set y_sum 0.0
    foreach load $group {
      lassign $load iterm x y
      lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
    }
    set location [list [expr {$x_sum / [llength $pins] / $dbu}] [expr {$y_sum / [llength $pins] / $dbu}]]
    insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
      -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    incr count
  }
  return $count
}

proc load_net {master_pattern pin_name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $master_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm $pin_name]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      return [$pin getNet]
    }
  }
  error "no net on $pin_name of $master_pattern"
}

# The scan flops' enable, and the clock gates' test enable that is decoded
# from it.
proc build_scan_enable_tree {} {
  set net [load_net sky130_fd_sc_hd__sdf* SCE]
  set leaves [buffer_groups $net sky130_fd_sc_hd__buf_8 40 scan_enable_leaf]
  set branches [buffer_groups $net sky130_fd_sc_hd__buf_16 8 scan_enable_branch]
  set trunks [buffer_groups $net sky130_fd_sc_hd__buf_16 4 scan_enable_trunk]
  puts "scan enable tree: $leaves leaf, $branches branch and $trunks trunk buffers on [$net getName]"
  set net [load_net sky130_fd_sc_hd__sdlclkp* SCE]
  set leaves [buffer_groups $net sky130_fd_sc_hd__buf_8 12 test_enable_leaf]
  set branches [buffer_groups $net sky130_fd_sc_hd__buf_16 4 test_enable_branch]
  puts "test enable tree: $leaves leaf and $branches branch buffers on [$net getName]"
}

# The scan mode input is held by case analysis in both modes, so repair
# leaves its long net alone (1.28 ns at the pin in sign-off). Its loads get
# buffers of their own and one strong buffer by the port.
proc build_scan_mode_tree {} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm scan_mode]
  set net [$bterm getNet]
  set leaves [buffer_groups $net sky130_fd_sc_hd__buf_8 6 scan_mode_leaf]
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set box [$bterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$core yMin] + 2000.0) / $dbu}]]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -load_pins $pins -location $location \
    -buffer_name scan_mode_port -net_name scan_mode_port_net
  puts "scan mode tree: $leaves leaf buffers and a port buffer on [$net getName]"
}
