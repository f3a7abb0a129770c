source [file dirname [file normalize [info script]]]/repair.tcl

# ROUTED REPAIR
# Extraction reads some hold paths over 10 ps worse than the global-route
# estimate (from a scan input port, for one), so hold is repaired once more on
# the routed wires. Setup is met by then, so the RVT buffers are freed for
# the whole call.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [::rvt_hold_cells]
repair_routed_timing -hold_margin 5 -extract_args "-ext_model_file $::env(RCX_RULES)"
set_dont_use [::rvt_hold_cells]
