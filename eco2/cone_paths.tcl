foreach lib $::env(CONE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CONE_NETLIST)
link_design cfp
read_spef $::env(CONE_SPEF)
read_sdc $::env(CONE_SDC)
set_propagated_clock [all_clocks]

# WORST PATH INTO EACH ENDPOINT
foreach name $::env(CONE_ENDPOINTS) {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    puts "eco2: no pin $name"
    continue
  }
  set paths [find_timing_paths -to $pin -path_delay $::env(CONE_DELAY) -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "eco2: no path to $name"
    continue
  }
  set path [lindex $paths 0]
  puts [format "cone: %s %s slack %.1f ps" $::env(CONE_DELAY) $name [expr {[$path slack] * 1e12}]]
  report_checks -to $pin -path_delay $::env(CONE_DELAY) -format full -digits 1
}
