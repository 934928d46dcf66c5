# SCAN FLOPS
# Every flop takes the scan twin of its own drive strength. The scan enable
# is wired here and the scan inputs once placement has ordered the chains.
set scan_enable [$block findNet scan_en]
set flops {}
foreach inst [$block getInsts] {
  if {[scan_twin [$inst getMaster]] ne "NULL"} {
    lappend flops $inst
  }
}

foreach inst $flops {
  set twin [scan_twin [$inst getMaster]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
}
puts "scan flops: [llength $flops]"
