# FUNCTIONAL CONSTRAINTS WITHOUT PORT DRIVERS
# The block's timing views must leave the drivers of its ports to the top, or
# the driver of clk_core counts into every arc. The functional constraints are
# read here with their set_driving_cell lines left out, so the two files
# cannot drift apart.
set func_sdc [open $::env(CFP_CONSTRAINTS)/cfp_func.sdc]
set func_lines [split [read $func_sdc] \n]
close $func_sdc
eval [join [lsearch -all -inline -not -regexp $func_lines {^\s*set_driving_cell\M}] \n]
