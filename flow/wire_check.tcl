source flow/common.tcl

# FINAL WIRE
# The final check judges the extraction of the final wire, so every net
# must have its wire first: a net without wire adds no load to the
# extraction. In the first run of the final check (signoff_20) the third
# touch-up's 30 changed nets were left without wire and the check read the
# rest; the fill stage's own test stopped the build.
read_db $::env(TOUCHUP_DB)
if {![design_is_routed]} {
  puts "final check: [file tail $::env(TOUCHUP_DB)] has nets without wire"
  exit 1
}
puts "final check: every net of [file tail $::env(TOUCHUP_DB)] has its wire"
