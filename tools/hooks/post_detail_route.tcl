source $::env(CFP_FLOW_DIR)/repair.tcl

# ROUTED REPAIR
# Extraction reads some hold paths worse than the global-route estimate (from
# a scan input port, for one), so hold is repaired once more on the routed
# wires, to the flow's own hold margin and with no padding beyond it. Setup is
# met by then, so the RVT buffers are freed for the whole call.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [::rvt_hold_cells]
repair_routed_timing -hold_margin $::env(CFP_HOLD_MARGIN) -hold_args $::env(HOLD_REPAIR_ARGS) \
  -extract_args "-ext_model_file $::env(RCX_RULES)"
set_dont_use [::rvt_hold_cells]
