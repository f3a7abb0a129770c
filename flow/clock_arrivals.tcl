# CLOCK ARRIVALS
# Prints the clock arrival at every register and SRAM clock pin, at the slow
# corner with late derates: the spread per clock and, for each lane, the mean
# of its registers against each of its SRAMs.
proc ::rise_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc ::mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

proc ::register_clock_pins {pattern} {
  set pins {}
  foreach pin [get_pins -hierarchical $pattern] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc ::report_clock_arrivals {} {
  set clocks [dict create]
  set lanes [dict create]
  set srams {}
  foreach pin [::register_clock_pins */CLK] {
    set clock [get_property $pin clocks]
    if {[llength $clock] != 1} {
      continue
    }
    set arrival [::rise_arrival $pin]
    dict lappend clocks [get_full_name $clock] $arrival
    if {[regexp {^g_lane\[(\d+)\]} [get_full_name $pin] -> lane]} {
      dict lappend lanes $lane $arrival
    }
  }
  foreach pin [get_pins -hierarchical */clk] {
    if {[regexp {^g_lane\[(\d+)\]\.u_lane\.u_bank(\d)} [get_full_name $pin] -> lane bank]} {
      lappend srams [list $lane $bank [::rise_arrival $pin]]
    }
  }
  puts "clock arrivals (ps)     sinks    min   mean    max  spread"
  dict for {clock arrivals} $clocks {
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts [format "  %-20s %6d %6.1f %6.1f %6.1f %6.1f" $clock [llength $arrivals] \
      $low [::mean $arrivals] $high [expr {$high - $low}]]
  }
  puts "SRAM lead (ps)          lane registers   bank 0  bank 1  bank 2"
  foreach lane [lsort -integer [dict keys $lanes]] {
    set mean [::mean [dict get $lanes $lane]]
    set leads {}
    foreach bank {0 1 2} {
      set entry [lsearch -inline -regexp $srams "^$lane $bank "]
      lappend leads [expr {$entry eq "" ? "   -" : [format %6.1f [expr {$mean - [lindex $entry 2]}]]}]
    }
    puts [format "  lane %d          %6.1f mean   %s" $lane $mean [join $leads "  "]]
  }
}

# Registers that ports launch or capture, against the mean of their clock
proc ::report_port_registers {} {
  set inputs [delete_from_list [all_inputs] [get_ports {clk_core ring_clk core_rst_n ring_rst_n scan_en test_mode}]]
  set pins {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [get_pins -quiet [get_full_name [get_cells -of_objects [get_property $path endpoint]]]/CLK]
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [get_property $path startpoint]
  }
  set means [dict create]
  set registers [dict create]
  foreach pin [::register_clock_pins */CLK] {
    set clock [get_property $pin clocks]
    if {[llength $clock] != 1} {
      continue
    }
    dict lappend means [get_full_name $clock] [::rise_arrival $pin]
    dict set registers [get_full_name $pin] 1
  }
  set worst [dict create]
  foreach pin [lsort -unique [concat {*}$pins]] {
    set name [get_full_name $pin]
    if {![dict exists $registers $name]} {
      continue
    }
    set clock [get_full_name [get_property $pin clocks]]
    set offset [expr {[::rise_arrival $pin] - [::mean [dict get $means $clock]]}]
    dict update worst $clock entry {
      if {![info exists entry] || abs($offset) > abs([lindex $entry 1])} {
        set entry [list $name $offset [expr {[info exists entry] ? [lindex $entry 2] + 1 : 1}]]
      } else {
        lset entry 2 [expr {[lindex $entry 2] + 1}]
      }
    }
  }
  dict for {clock entry} $worst {
    lassign $entry name offset count
    puts [format "port registers of %s: %d, worst %+.1f ps from the mean at %s" $clock $count $offset $name]
  }
}
