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
