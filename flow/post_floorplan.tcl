set flow_dir [file dirname [file normalize [info script]]]

source $flow_dir/reserve_m7.tcl
source $flow_dir/scan_swap.tcl
