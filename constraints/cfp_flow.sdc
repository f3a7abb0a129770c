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

# HOLD MARGIN AT THE INPUTS
# The flow reads each port delay from a reference register of its own, which at
# the fast corner can lie up to about 20 ps from the one that sign-off uses.
# Repair therefore sees the inputs 25 ps earlier than the constraints give.
set_input_delay {*}$core -min -25 [concat $iq_inputs $hb_inputs $core_scan_in]
set_input_delay {*}$ring -min -25 [concat $ring_inputs [get_ports {scan_in[16]}]]

# SETUP MARGIN AT THE PORTS
# The same difference of reference registers applies to setup, so repair sees
# every clk_core port budget 20 ps tighter than the constraints give.
set_input_delay {*}$core -max 290 $iq_inputs
set_input_delay {*}$core -max 360 $hb_inputs
set_output_delay {*}$core -max 290 [get_ports iq_ready]
set_output_delay {*}$core -max 360 [get_ports hb_ready]
set_output_delay {*}$core -max 330 $out_ports
