# SETUP, THEN HOLD IN RVT
# Hold buffers are the one place for new RVT cells, so the RVT buffers are
# freed for the hold repair alone.
proc ::rvt_hold_cells {} {
  return [get_lib_cells {*/BUFx2_ASAP7_75t_R */HB*_ASAP7_75t_R}]
}

# The router's own hold options come from the tool settings
# (HOLD_REPAIR_ARGS), so that no end that meets the margin is padded further.
proc ::repair_setup_then_hold {{helper ::repair_timing_helper}} {
  $helper -setup
  unset_dont_use [::rvt_hold_cells]
  $helper -hold {*}[expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : {}}]
  set_dont_use [::rvt_hold_cells]
}
