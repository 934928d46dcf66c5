# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# met5 keeps bands 10 um tall at a 40 um pitch from the die's lower edge,
# band k from 15 + 40k to 25 + 40k um. One VDD and one VSS strap sit in each
# 30 um gap, 4 um clear of the bands, with 16 um between them for clock
# trunks. The straps are the block's supply pins.
set band_pitch 40.0
set band_base 15.0
set band_height 10.0
set strap_width 3.0
set strap_clearance 4.0
set vdd_strap_y [expr {$band_base + $band_height + $strap_clearance}]
set vss_strap_y [expr {$band_base + $band_pitch - $strap_clearance - $strap_width}]
set met5_offset [expr {$vdd_strap_y - $core_y0}]
set met5_spacing [expr {$vss_strap_y - $vdd_strap_y - $strap_width}]

define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 60.0 -spacing 28.4 -offset 20.0
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $band_pitch \
  -spacing $met5_spacing -offset $met5_offset
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MACRO GRIDS
# The met5 straps cross every SRAM and meet the vertical met4 edges of its
# vccd1 and vssd1 rings.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# MET5 BANDS
# The bands carry the chip's sensor readout routes, so a routing blockage on
# met5 covers each one across the whole die.
set met5 [[$block getTech] findLayer met5]
set die_height [to_um [$die yMax]]
for {set band_y $band_base} {$band_y < $die_height} {set band_y [expr {$band_y + $band_pitch}]} {
  set top [expr {min($band_y + $band_height, $die_height)}]
  odb::dbObstruction_create $block $met5 0 [expr {round($band_y * $dbu)}] \
    [$die xMax] [expr {round($top * $dbu)}]
}
