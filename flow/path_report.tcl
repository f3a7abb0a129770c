# SESSION
# A routed netlist with its SPEF, or a placed database with the wires
# estimated from placement.
foreach lib $::env(PATHS_LIBS) { read_liberty $lib }
if { [info exists ::env(PATHS_DB)] } {
  read_db $::env(PATHS_DB)
  source $::env(PLATFORM_DIR)/setRC.tcl
} else {
  read_verilog $::env(PATHS_NETLIST)
  link_design cfp
  read_spef $::env(PATHS_SPEF)
}

# Port delays count from the mean arrival of the built tree.
set ::clock_tree_built [expr { ![info exists ::env(PATHS_DB)] }]
read_sdc $::env(PATHS_SDC)
if { [info exists ::env(PATHS_DB)] } {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
}

# PATHS
# Every endpoint below PATHS_SLACK_MAX (in the library unit, ps), one path
# each, with the fields that the summary needs to name what limits a path.
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $::env(PATHS_SLACK_MAX) -fields {capacitance slew fanout} -format json > $::env(PATHS_JSON)
report_tns -max
report_wns -max
