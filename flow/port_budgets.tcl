# REFERENCE ARRIVALS
# Early and late arrival of a clock's rising edge at a pin, counted from the
# edge, at one corner.
proc ::budget_arrival {clock pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  set pattern [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock]
  if {![regexp $pattern $text -> early late]} {
    error "port budgets: $clock has no rising arrival at [get_full_name $pin] ($corner)"
  }
  set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  return [list [expr {$early - $rise}] [expr {$late - $rise}]]
}

# The register whose midway arrival lies nearest the clock's mean at one
# corner, with its early and late arrival. Sign-off times that corner alone,
# so this is the register it counts the port delays from. The choice is kept
# for the rest of one reading of the SDC.
array unset ::budget_references
proc ::budget_reference {clock corner} {
  if {[info exists ::budget_references($clock,$corner)]} {
    return $::budget_references($clock,$corner)
  }
  set mean [mean_clock_arrival $clock $corner]
  set best {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    set gating 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gating 1
      }
    }
    if {$gating} {
      continue
    }
    lassign [::budget_arrival $clock $pin $corner] early late
    set gap [expr {abs(($early + $late) / 2 - $mean)}]
    set name [get_full_name $pin]
    if {$best eq "" || $gap < [lindex $best 0] || ($gap == [lindex $best 0] && [string compare $name [lindex $best 1]] < 0)} {
      set best [list $gap $name $early $late]
    }
  }
  if {$best eq ""} {
    error "port budgets: $clock reaches no register at $corner"
  }
  set ::budget_references($clock,$corner) [lrange $best 1 end]
  return $::budget_references($clock,$corner)
}

# PORT DELAYS
# A budget is first set as given and kept. Behind the tree, align_port_budgets
# then moves each kept delay by what the flow and sign-off read differently at
# the corner that binds it: the maximum at the slow corner, the minimum at the
# fast one.
set ::port_budgets {}

proc ::set_port_budget {direction reference side budget ports} {
  set_${direction}_delay {*}$reference -$side $budget $ports
  if {[llength $reference] < 4} {
    return
  }
  foreach port $ports {
    lappend ::port_budgets [list $direction $reference $side $budget $port]
  }
}

# Sign-off counts every port delay from its own register's late arrival for a
# maximum and early arrival for a minimum. The flow does the same at inputs,
# but at outputs it takes the reference as a capture clock (early for setup,
# late for hold, less the common-path credit to the launching register), so
# each output is measured on its worst path against the output delay (a
# set_max_delay from a reset port may end there too). Every path is read
# before any delay moves, so the design is timed once.
proc ::align_port_budgets {} {
  set moved {}
  foreach entry $::port_budgets {
    lassign $entry direction reference side budget port
    set clock [lindex $reference 1]
    set pin [lindex $reference 3]
    set corner [dict get {max slow min fast} $side]
    lassign [::budget_reference $clock $corner] name early late
    set target [expr {$side eq "max" ? $late : $early}]
    if {$direction eq "input"} {
      lassign [::budget_arrival $clock $pin $corner] own_early own_late
      set own [expr {$side eq "max" ? $own_late : $own_early}]
      lappend moved [list $direction $reference $side [expr {$budget + $target - $own}] $port]
      continue
    }
    set end {}
    foreach path [find_timing_paths -to $port -path_delay $side -group_path_count 10 -endpoint_path_count 10 -scenes $corner] {
      if {[$path is_output_delay] && ($end eq "" || [$path slack] < [$end slack])} {
        set end $path
      }
    }
    if {$end eq ""} {
      continue
    }
    set own [sta::time_sta_ui [expr {[$end target_clk_arrival] + [$end check_crpr] - [$end target_clk_time]}]]
    lappend moved [list $direction $reference $side [expr {$budget + $own - $target}] $port]
  }
  foreach entry $moved {
    lassign $entry direction reference side delay port
    set_${direction}_delay {*}$reference -$side $delay $port
  }
  set ::port_budgets {}
}
