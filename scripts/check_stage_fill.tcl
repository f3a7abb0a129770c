# LIBRARIES AND LAYOUT
# Inputs come from the environment that check_stage_fill.py sets.
foreach lef $::env(STAGE_LEFS) {
  read_lef $lef
}
foreach lib $::env(STAGE_LIBS) {
  read_liberty $lib
}
read_def $::env(STAGE_DEF)
read_sdc $::env(STAGE_SDC)

# PARASITICS
# A placed layout has no clock tree yet, so its clocks stay ideal and its wires
# are estimated from the placement.
if { $::env(STAGE_SPEF) ne "" } {
  read_spef $::env(STAGE_SPEF)
  set_propagated_clock [all_clocks]
  set parasitics "SPEF, propagated clocks"
} else {
  source $::env(STAGE_SET_RC)
  estimate_parasitics -placement
  set parasitics "placement estimate, ideal clocks"
}

set out [open $::env(STAGE_TABLE) w]
puts $out "parasitics\t$parasitics"
puts $out "period\t[get_property [get_clocks clk_core] period]"

# STAGE REGISTERS
# STAGE_EXEMPT lists stage:pattern pairs (05:*, 25:c) of registers that must be
# pure delays. Only their fan-in is traced.
set registers [dict create]
set stage_pins [dict create]
set exempt_pins {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  dict set registers $name 1
  if { ![regexp {(?:^|[./])p([0-9][0-9])_([A-Za-z0-9_]*?)(?:\\?\[|\$|$)} $name -> stage base] } {
    continue
  }
  set data_pin ""
  foreach pin [get_pins -of_objects $cell] {
    if { [get_property $pin lib_pin_name] eq "D" } {
      set data_pin $pin
    }
  }
  if { $data_pin eq "" } {
    puts $out "error\t$name has no D pin"
    continue
  }
  set exempt 0
  foreach entry $::env(STAGE_EXEMPT) {
    lassign [split $entry :] exempt_stage pattern
    if { $exempt_stage eq $stage && [string match $pattern $base] } {
      set exempt 1
    }
  }
  puts $out "register\t$stage\t$base\t$name\t[get_property $cell ref_name]\t$exempt"
  dict lappend stage_pins $stage $data_pin
  if { $exempt } {
    lappend exempt_pins $data_pin
  }
}

# WORST PATH PER STAGE
# One full report per stage, with the launch clock expanded so that the driver
# can take the clock arrival at the launching register from it.
set report $::env(STAGE_REPORT)
close [open $report w]
dict for {stage pins} $stage_pins {
  set marker [open $report a]
  puts $marker "STAGE $stage"
  close $marker
  report_checks -to $pins -path_delay max -group_path_count [llength $pins] -endpoint_path_count 1 \
    -unique_paths_to_endpoint -format full_clock_expanded -digits 2 >> $report
}

# FAN-IN OF THE PURE DELAYS
# Every cell between an exempt register's D pin and the registers or ports
# behind it, for the driver to tell a pure delay from logic.
proc driver_of { pin } {
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" } {
    return {}
  }
  foreach driver [get_pins -of_objects $net] {
    if { [get_property $driver direction] eq "output" } {
      return [list pin $driver]
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    return [list port $port]
  }
  return {}
}

foreach pin $exempt_pins {
  set queue [list $pin]
  set seen [dict create]
  while { [llength $queue] > 0 } {
    set sink [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign [driver_of $sink] driver_kind driver
    if { $driver_kind eq "" } {
      puts $out "fanin\t[get_full_name $sink]\tundriven\t-\t-"
      continue
    }
    if { $driver_kind eq "port" } {
      puts $out "fanin\t[get_full_name $sink]\tport\t[get_full_name $driver]\t-"
      continue
    }
    set cell [get_cells -of_objects $driver]
    set cell_name [get_full_name $cell]
    set kind [expr {[dict exists $registers $cell_name] ? "register" : "gate"}]
    puts $out "fanin\t[get_full_name $sink]\t$kind\t$cell_name\t[get_property $cell ref_name]"
    if { $kind eq "register" || [dict exists $seen $cell_name] } {
      continue
    }
    dict set seen $cell_name 1
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      lappend queue $input
    }
  }
}

close $out
