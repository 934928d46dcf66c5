set constraints_dir [file dirname [info script]]

source $constraints_dir/clocks_func.sdc
source $constraints_dir/electrical.sdc
source /opt/signoff/sdc.tcl
source $constraints_dir/resets.sdc
source $constraints_dir/stream.sdc
source $constraints_dir/temp.sdc
source $constraints_dir/scan_idle.sdc
