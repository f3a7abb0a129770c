read_db $::env(VIEWS_DB)
foreach lib_file $::env(VIEWS_LIBS) {
  read_liberty $lib_file
}

# CONSTRAINTS OF THE MODE
# The port delays are not used here, so the budgets may still count from the
# bare clock edge while the file is read.
set ::clock_tree_built 0
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_DIR)/cfp.spef

proc drives_clock {instance} {
  foreach out [get_pins -of_objects $instance -filter "direction == output"] {
    if {[sta::is_clock $out]} {
      return 1
    }
  }
  return 0
}

proc arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL" || ![regexp {\s(\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
    return {}
  }
  list $clock [sta::time_sta_ui [$path arrival]] $path
}

# A spare flop's clock pin is held by a tie cell until an ECO connects it.
proc tied_clock {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# SINKS
# Registers on a rising edge, without the SRAMs, without the clock gates,
# whose own output is a clock, and without the spare flops.
set report [open $::env(CLOCK_REPORT) w]
puts $report "mode\t$::env(CLOCK_MODE)\ncorner\t$::env(CLOCK_CORNER)"
set unclocked {}
set sinks {}
set source {}
set spares 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[tied_clock $pin]} {
    incr spares
    continue
  }
  set instance [$pin instance]
  set macro [[[sta::sta_to_db_inst $instance] getMaster] isBlock]
  if {!$macro && [drives_clock $instance]} {
    continue
  }
  lassign [arrival $pin min] clock early
  lassign [arrival $pin max] late_clock late path
  if {$clock eq "" || $late_clock ne $clock} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict lappend sinks [list $clock [expr {$macro ? "macro" : "register"}]] [list $early $late]
  if {![dict exists $source $clock]} {
    set first_input [lindex [$path pins] end-1]
    dict set source $clock [list [lindex [arrival $first_input min] 1] [lindex [arrival $first_input max] 1]]
  }
}
puts "clocks: $spares spare flops with a tied clock left out"
if {[llength $unclocked]} {
  close $report
  error "clocks: [llength $unclocked] register clock pins see no clock, [lrange $unclocked 0 4]"
}

# FIGURES OF EACH CLOCK
# Arrivals count from the ideal edge ahead of the port's driving cell, as the
# port budgets do. The line "input" gives the share of the driving cell and
# the port's wire, up to the first cell of the tree. The midpoint lies between
# the early and late arrival.
dict for {clock arrivals} $source {
  puts $report [format "input\t%s\t%.2f\t%.2f" $clock {*}$arrivals]
}
puts $report "kind\tclock\tsinks\tearly mean\tlate mean\tmean\tmin\tmax\tearliest\tlatest"
dict for {key pairs} $sinks {
  lassign $key clock kind
  set early [lmap pair $pairs { lindex $pair 0 }]
  set late [lmap pair $pairs { lindex $pair 1 }]
  set middle [lmap pair $pairs { expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0} }]
  set count [llength $pairs]
  puts $report [format "%s\t%s\t%d\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f" $kind $clock $count \
    [expr {[tcl::mathop::+ {*}$early] / $count}] [expr {[tcl::mathop::+ {*}$late] / $count}] \
    [expr {[tcl::mathop::+ {*}$middle] / $count}] [tcl::mathfunc::min {*}$middle] [tcl::mathfunc::max {*}$middle] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}
close $report
puts "clocks: $::env(CLOCK_MODE) $::env(CLOCK_CORNER) written to $::env(CLOCK_REPORT)"
