# SETUP, THEN HOLD IN RVT
# Hold buffers are the one place for new RVT cells, so the RVT buffers are
# freed for the hold repair alone.
proc ::rvt_hold_cells {} {
  return [get_lib_cells {*/BUFx2_ASAP7_75t_R */HB*_ASAP7_75t_R}]
}

proc ::repair_setup_then_hold {{helper ::repair_timing_helper}} {
  $helper -setup
  unset_dont_use [::rvt_hold_cells]
  $helper -hold
  set_dont_use [::rvt_hold_cells]
}
