# HAND-OFF CONSTRAINTS WITHOUT PORT DRIVERS
# The timing models must leave the drivers of the ports to the top, or the
# driver of clk_core counts into every arc. The functional hand-off
# constraints are read here with their set_driving_cell lines left out, so the
# two files cannot drift apart.
set handoff_sdc [open $::env(VIEWS_HANDOFF_SDC)]
set handoff_lines [split [read $handoff_sdc] \n]
close $handoff_sdc
eval [join [lsearch -all -inline -not -regexp $handoff_lines {^\s*set_driving_cell\M}] \n]
