foreach lib $::env(SET_ARC_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SET_ARC_NETLIST)
link_design cfp
read_spef $::env(SET_ARC_SPEF)
read_sdc $::env(SET_ARC_SDC)
set_propagated_clock [all_clocks]

# The ring reset reaches shadow_take through the set arc of the
# synchronizer's second stage, which the timer passes by unless told.
set sta_preset_clear_arcs_enabled 1
report_checks -unconstrained -path_delay max -fall_from [get_ports ring_rst_n] \
  -through [get_pins u_ring_reset_sync.u_stage2/QN] -to [get_pins {u_cfg_core.shadow_take$_DFFE_PP_/D}] \
  -format full -digits 1
