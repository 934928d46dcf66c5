set constraints_dir [file dirname [info script]]

source $constraints_dir/clocks_shift.sdc
source $constraints_dir/electrical.sdc
source /opt/signoff/sdc.tcl
source $constraints_dir/resets.sdc
source $constraints_dir/scan.sdc
source $constraints_dir/ports_idle.sdc
source $constraints_dir/temp_shift.sdc
