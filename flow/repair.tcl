# SETUP, THEN HOLD IN RVT
# Hold buffers are the one place for new RVT cells, so the RVT buffers are
# freed for the hold repair alone.
proc ::repair_setup_then_hold {{helper ::repair_timing_helper}} {
  $helper -setup
  set hold_cells [get_lib_cells {*/BUFx2_ASAP7_75t_R */HB*_ASAP7_75t_R}]
  unset_dont_use $hold_cells
  $helper -hold
  set_dont_use $hold_cells
}
