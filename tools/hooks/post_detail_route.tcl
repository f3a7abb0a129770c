source $::env(CFP_FLOW_DIR)/repair.tcl

# ROUTED REPAIR
# Extraction reads some hold paths worse than the global-route estimate (from
# a scan input port, for one), so hold is repaired once more on the routed
# wires, to the flow's own hold margin and with no padding beyond it, and
# setup to the flow's setup margin. The RVT buffers are freed for the whole
# call.
# The older engine with one layer of context reads sign-off's capacitance
# within 0.4% on the median net and every one of the worst 100 setup paths
# within 1.8 ps; the default read 9.2% more in all and up to 6.9 ps slower
# (run record *Routed extraction against sign-off's*). Hold keeps a tail of up to 5.5 ps
# optimistic on paths whose clocks part near the root, which the hold margin
# carries.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [::rvt_hold_cells]
set_extraction_version e6c046fa
repair_routed_timing -setup_margin $::env(CFP_SETUP_MARGIN) -hold_margin $::env(CFP_HOLD_MARGIN) \
  -hold_args $::env(HOLD_REPAIR_ARGS) \
  -extract_args "-ext_model_file $::env(RCX_RULES) -context_depth 1"
set_dont_use [::rvt_hold_cells]
