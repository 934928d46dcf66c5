source flow/common.tcl

# The kit's extraction rules come in max and min, the ones sign-off reads at
# the slow and the fast corner; the flow's own single model read 4% low in
# slew at the median and 13% low at the 99th percentile on the routed
# database of signoff_2. Extraction rewrites the router's wires in memory,
# so each corner has a session of its own and the ECO reads the database
# afresh.
set rules $::env(EXTRACT_RULES)
read_db build/route/depth_cal.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
file mkdir build/final
write_spef build/final/route_$rules.spef
