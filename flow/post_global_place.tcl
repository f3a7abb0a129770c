# Cloning and stitching go by cell location, so both follow the first global
# placement. The repair and legalization of the placement stage take in the
# new inverters, clones and scan wires.
set flow_dir [file dirname [file normalize [info script]]]

source $flow_dir/clone_registers.tcl
source $flow_dir/scan_stitch.tcl
