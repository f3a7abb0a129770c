# FUNCTIONAL CONSTRAINTS
# The flow reads a copy of this file from its results folder, so the
# functional constraints are found through the flow's settings.
source $::env(CFP_CONSTRAINTS)/cfp_func.sdc

# MODE
# The layout is repaired against one set of constraints for both modes. With
# scan_en and test_mode free, the scan wires between neighbouring flops get
# hold repair at the functional clock, and the reset path that test_mode opens
# keeps its bound. Sign-off holds both ports by case analysis, once per mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# PORT DELAYS AS SIGN-OFF READS THEM
# Every port delay is set again with the budgets of the functional
# constraints, and behind the tree it is moved to sign-off's reference
# register, at the slow corner for the maximum and at the fast corner for the
# minimum. The flow reads an output's reference pin as a capture clock (early
# arrival and common-path credit for setup), where sign-off reads it as it
# reads an input's, which made the flow 14 to 41 ps tighter on every output.
# The budgets below must follow those of the functional constraints.
source $::env(CFP_FLOW_DIR)/port_budgets.tcl

# EXTRACTION GUARD
# With the reference aligned, the flow's own extraction still scattered the
# port slacks around sign-off's by -9.8 to +13.6 ps (input setup) and -7.6 to
# +5.7 ps (input hold), and the reference register drifts up to 3.4 ps from the
# mean between the tree and routing. Each budget is tightened by that much (ps).
set input_setup_guard 14
set input_hold_guard 6
set output_setup_guard 7
set output_hold_guard 3

# IQ input, west edge
set_port_budget input $core max [expr {270 + $input_setup_guard}] $iq_inputs
set_port_budget input $core min [expr {0 - $input_hold_guard}] $iq_inputs
set_port_budget output $core max [expr {270 + $output_setup_guard}] [get_ports iq_ready]
set_port_budget output $core min [expr {0 - $output_hold_guard}] [get_ports iq_ready]

# History and B-mode input, north edge
set_port_budget input $core max [expr {340 + $input_setup_guard}] $hb_inputs
set_port_budget input $core min [expr {0 - $input_hold_guard}] $hb_inputs
set_port_budget output $core max [expr {340 + $output_setup_guard}] [get_ports hb_ready]
set_port_budget output $core min [expr {0 - $output_hold_guard}] [get_ports hb_ready]

# Display output, east edge
set_port_budget output $core max [expr {310 + $output_setup_guard}] $out_ports
set_port_budget output $core min [expr {0 - $output_hold_guard}] $out_ports

# Configuration ring, south edge
set_port_budget input $ring max [expr {8000 + $input_setup_guard}] $ring_inputs
set_port_budget input $ring min [expr {0 - $input_hold_guard}] $ring_inputs
set_port_budget output $ring max [expr {8000 + $output_setup_guard}] [get_ports ring_out]
set_port_budget output $ring min [expr {0 - $output_hold_guard}] [get_ports ring_out]

# Scan ports
set_port_budget input $core max [expr {10 + $input_setup_guard}] $core_scan_in
set_port_budget input $core min [expr {0 - $input_hold_guard}] $core_scan_in
set_port_budget output $core max [expr {10 + $output_setup_guard}] $core_scan_out
set_port_budget output $core min [expr {0 - $output_hold_guard}] $core_scan_out
set_port_budget input $ring max [expr {10 + $input_setup_guard}] [get_ports {scan_in[16]}]
set_port_budget input $ring min [expr {0 - $input_hold_guard}] [get_ports {scan_in[16]}]
set_port_budget output $ring max [expr {10 + $output_setup_guard}] [get_ports {scan_out[16]}]
set_port_budget output $ring min [expr {0 - $output_hold_guard}] [get_ports {scan_out[16]}]

# Sign-off's reading
align_port_budgets
