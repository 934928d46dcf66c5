source flow/common.tcl

# Extraction rewrites the router's wires in memory, so the ECO reads the
# parasitics from this session's SPEF and the database afresh.
read_db build/route/depth_cal.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file mkdir build/final
write_spef build/final/route.spef
