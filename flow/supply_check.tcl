read_db $::env(SUPPLY_DB)
set block [ord::get_db_block]
set report [open $::env(SUPPLY_REPORT) w]
set supply_nets {VDD VSS}

# GRID OF EACH NET
# A grid in pieces stops check_power_grid with an error, so it is caught and
# the net is reported broken.
foreach net_name $supply_nets {
  set error_file $::env(SUPPLY_DIR)/grid_$net_name.rpt
  file delete $error_file
  set failed [catch {check_power_grid -net $net_name -error_file $error_file} result]
  set faults 0
  if {[file exists $error_file]} {
    set stream [open $error_file]
    set faults [regexp -all -line {^violation type:} [read $stream]]
    close $stream
  }
  if {!$failed && $result == 1 && $faults == 0} {
    puts $report "grid $net_name: connected"
  } else {
    puts $report "grid $net_name: broken, $faults faults"
  }
}

# SUPPLY PINS OF EVERY INSTANCE
set pin_net {POWER VDD GROUND VSS}
set classes {sram cell tie spare tap fill}
foreach class $classes {
  dict set instances $class 0
  dict set pins $class 0
  dict set off $class 0
}
set off_lines {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    set class sram
  } elseif {$type eq "CORE_WELLTAP"} {
    set class tap
  } elseif {$type eq "CORE_SPACER"} {
    set class fill
  } elseif {[string match spare_g* [$inst getName]]} {
    set class spare
  } elseif {$type in {CORE_TIEHIGH CORE_TIELOW}} {
    set class tie
  } else {
    set class cell
  }
  dict incr instances $class
  set found {}
  foreach iterm [$inst getITerms] {
    set sig_type [[$iterm getMTerm] getSigType]
    if {![dict exists $pin_net $sig_type]} {
      continue
    }
    lappend found $sig_type
    dict incr pins $class
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "none" : [$net getName]}]
    if {$net_name ne [dict get $pin_net $sig_type]} {
      dict incr off $class
      lappend off_lines "off $class: [$inst getName] [[$iterm getMTerm] getName] on $net_name"
    }
  }
  foreach sig_type {POWER GROUND} {
    if {[llength [lsearch -all -exact $found $sig_type]] != 1} {
      dict incr off $class
      lappend off_lines "off $class: [$inst getName] has [llength [lsearch -all -exact $found $sig_type]] $sig_type pins"
    }
  }
}
foreach class $classes {
  puts $report [format "pins %s: %d instances, %d supply pins, %d off their net" $class \
    [dict get $instances $class] [dict get $pins $class] [dict get $off $class]]
}
foreach line [lrange $off_lines 0 19] {
  puts $report $line
}

# NETS
foreach net_name $supply_nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts $report "net $net_name: missing"
    continue
  }
  puts $report [format "net %s: %s, %d pins, %d ports" $net_name [$net getSigType] \
    [llength [$net getITerms]] [llength [$net getBTerms]]]
}
puts $report "end"
close $report
