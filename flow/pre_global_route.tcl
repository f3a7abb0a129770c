# The stage repairs setup and hold in one call of the flow's helper, which
# would give the hold buffers in LVT. The helper is wrapped for this stage so
# that hold follows setup with the RVT buffers freed.
source [file dirname [file normalize [info script]]]/repair.tcl

rename ::repair_timing_helper ::repair_timing_helper_flow
proc ::repair_timing_helper {args} {
  if {[llength $args] > 0} {
    return [::repair_timing_helper_flow {*}$args]
  }
  ::repair_setup_then_hold ::repair_timing_helper_flow
}
