# FLAT TIMING OF TWO COPIES
# Times the paths between the block's registers once for the block alone and
# once for a top that holds two copies (scripts/two_copies_top.py), both from
# the hand-off netlist, parasitics and functional constraints, at one corner
# with only that corner's libraries loaded. The port delays are left out in
# both, since the top has its own; every other line of the hand-off
# constraints names only ports that the two copies share. The difference
# between the two readings is what a flat top reading does to the block's
# own paths.
#
# Environment: TWO_COPIES_LIBS, TWO_COPIES_NETLIST, TWO_COPIES_TOP,
# TWO_COPIES_SPEF, TWO_COPIES_SDC, TWO_COPIES_CORNER, TWO_COPIES_READING
# (alone or flat), TWO_COPIES_REPORT, and optionally TWO_COPIES_CLOCK_LOAD
# (flat reading) and TWO_COPIES_CRPR (off).

foreach lib_file $::env(TWO_COPIES_LIBS) {
  read_liberty $lib_file
}
read_verilog $::env(TWO_COPIES_NETLIST)
read_verilog $::env(TWO_COPIES_TOP)

set sdc_file [open $::env(TWO_COPIES_SDC)]
set sdc_lines [split [read $sdc_file] \n]
close $sdc_file
set sdc_lines [lsearch -all -inline -not -regexp $sdc_lines {^\s*set_(input|output)_delay\M}]
if {[llength [lsearch -all -regexp $sdc_lines {^\s*create_clock\M}]] != 2} {
  error "two copies: the constraints do not create the two clocks"
}
set constraints [join $sdc_lines \n]

# Slack thresholds of the endpoint counts (ps).
set thresholds {0 2 4 6 8 10}
set corner $::env(TWO_COPIES_CORNER)
set side [expr {$corner eq "ff" ? "min" : "max"}]

# Worst slack and endpoint counts of the register-to-register paths that end
# in the registers of one copy (prefix "" for the block alone).
proc register_paths {prefix side thresholds} {
  set from {}
  set to {}
  foreach pin [all_registers -clock_pins] {
    if {[string match "$prefix*" [get_full_name $pin]]} {
      lappend from $pin
    }
  }
  foreach pin [all_registers -data_pins] {
    if {[string match "$prefix*" [get_full_name $pin]]} {
      lappend to $pin
    }
  }
  if {![llength $from] || ![llength $to]} {
    error "two copies: no registers under '$prefix'"
  }
  set limit [lindex $thresholds end]
  set paths [find_timing_paths -path_delay $side -from $from -to $to -sort_by_slack \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit -unique_paths_to_endpoint]
  set slacks [lmap path $paths { sta::time_sta_ui [$path slack] }]
  set worst_paths [find_timing_paths -path_delay $side -from $from -to $to -sort_by_slack \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $worst_paths]} {
    error "two copies: no timed path under '$prefix'"
  }
  set worst [lindex $worst_paths 0]
  set counts {}
  foreach threshold $thresholds {
    set count 0
    foreach slack $slacks {
      if {$slack < $threshold} {
        incr count
      }
    }
    lappend counts $count
  }
  list [sta::time_sta_ui [$worst slack]] [get_full_name [$worst pin]] $counts
}

# One reading a session, so that nothing of the other reading's design,
# parasitics or constraints stays behind.
set reading $::env(TWO_COPIES_READING)
set report [open $::env(TWO_COPIES_REPORT) w]
puts $report "reading\tcopy\tcorner\tcheck\tworst_ps\tworst_endpoint\t[join [lmap t $thresholds {format below_%s $t}] \t]"

if {$reading eq "alone"} {
  link_design cfp
  read_spef $::env(TWO_COPIES_SPEF)
  set copies [list ""]
} elseif {$reading eq "flat"} {
  link_design cfp_two_copies
  read_spef -path u0 $::env(TWO_COPIES_SPEF)
  read_spef -path u1 $::env(TWO_COPIES_SPEF)
  set copies {u0/ u1/}
} else {
  error "two copies: reading '$reading' is neither alone nor flat"
}
eval $constraints
if {$reading eq "flat" && [info exists ::env(TWO_COPIES_CLOCK_LOAD)]} {
  # A load on each copy's clock net between its top buffer and the block's
  # pin stands in for a top clock wire (fF).
  set_load $::env(TWO_COPIES_CLOCK_LOAD) [get_nets {u0_*_tree u1_*_tree}]
}
if {[info exists ::env(TWO_COPIES_CRPR)] && $::env(TWO_COPIES_CRPR) eq "off"} {
  # Only to show what a top that times without it would read.
  sta::set_crpr_enabled 0
}
puts "two copies: common path pessimism removal [expr {[sta::crpr_enabled] ? "on" : "off"}]"
foreach copy $copies {
  lassign [register_paths $copy $side $::thresholds] worst endpoint counts
  set name [expr {$copy eq "" ? "cfp" : [string trimright $copy /]}]
  set check [expr {$side eq "min" ? "hold" : "setup"}]
  puts "two copies: $reading $name $corner $check worst [format %.1f $worst] ps at $endpoint,\
    endpoints below [join $::thresholds /] ps: [join $counts /]"
  puts $report [join [list $reading $name $corner $check [format %.2f $worst] $endpoint {*}$counts] \t]
  if {$reading eq "flat"} {
    # Where the top's clock reaches the copy: the output of its top buffer,
    # which drives the copy's clk_core pin (timing is up to date by now).
    set clock_pin [get_pins ${name}_clk_core_buffer/Y]
    set arrival [sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] rise max]
    if {$arrival eq "NULL"} {
      error "two copies: no clock arrival at [get_full_name $clock_pin]"
    }
    puts "two copies: $reading clk_core reaches $name at [format %.1f [sta::time_sta_ui [$arrival arrival]]] ps\
      (late), slew [format %.1f [get_property $clock_pin slew_max]] ps"
  }
}
close $report
