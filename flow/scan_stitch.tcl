set db [ord::get_db]
set block [ord::get_db_block]
set core_chains 16
set ring_chain 16

# CLOCK ROOT OF A NET
# Followed back through buffers, inverters and clock gates to an input port.
proc ::scan_clock_root { net } {
  set start $net
  while { 1 } {
    if { [info exists ::scan_root_of($net)] } {
      set ::scan_root_of($start) $::scan_root_of($net)
      return $::scan_root_of($net)
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        set ::scan_root_of($start) [$bterm getName]
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match ICG* $master_name] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|HB|CKINV)} $master_name] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if { $net == "NULL" } {
      return ""
    }
  }
}

# SERPENTINE ORDER
# Rows of about equal count, each as tall as the mean spacing of the flops, run in alternate directions.
proc ::scan_serpentine { flops } {
  set count [llength $flops]
  if { $count < 2 } {
    return $flops
  }
  set xs [lmap flop $flops { lindex $flop 1 }]
  set ys [lmap flop $flops { lindex $flop 2 }]
  set width [expr { max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) }]
  set height [expr { max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) }]
  set rows [expr { max(1, min($count, round(sqrt(double($count) * $height / $width)))) }]
  set sorted [lsort -integer -index 2 $flops]
  set order {}
  for { set row 0 } { $row < $rows } { incr row } {
    set first [expr { $row * $count / $rows }]
    set last [expr { ($row + 1) * $count / $rows - 1 }]
    set band [lsort -integer -index 1 [lrange $sorted $first $last]]
    if { $row % 2 } {
      set band [lreverse $band]
    }
    lappend order {*}$band
  }
  return $order
}

# SYNCHRONIZER FIRST STAGES
# Each travels with its second stage, so that it drives only that flop and no chain ends on it.
set followers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { ![string match SDFH* [[$inst getMaster] getName]] || ![regexp {(^|\.)u_\w*sync\w*\.meta} $name] } {
    continue
  }
  set second ""
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    set load [$iterm getInst]
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "D" } {
      set second $load
    } elseif { [$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$load getMaster] getName]] } {
      foreach next [[[$load findITerm Y] getNet] getITerms] {
        if { [$next isInputSignal] && [[$next getMTerm] getName] == "D" } {
          set second [$next getInst]
        }
      }
    }
  }
  if { $second == "" || ![string match SDFH* [[$second getMaster] getName]] } {
    error "scan stitch: no second stage found for synchronizer flop $name"
  }
  dict set followers $second $inst
}
set first_stages [dict values $followers]

# FLOPS BY CLOCK DOMAIN
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] || $inst in $first_stages } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set root [expr { $clock_net == "NULL" ? "" : [::scan_clock_root $clock_net] }]
  lassign [$inst getLocation] x y
  switch -- $root {
    clk_core { lappend core_flops [list $inst $x $y] }
    ring_clk { lappend ring_flops [list $inst $x $y] }
    default { error "scan stitch: the clock of [$inst getName] traces to '$root', not to clk_core or ring_clk" }
  }
}

# REGIONS OF EQUAL COUNT
# Columns by x, then each column into rows by y, give one region per clk_core chain.
set core_count [llength $core_flops]
set chain_length {}
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  lappend chain_length [expr { ($core_count + $core_chains - 1 - $chain) / $core_chains }]
}
set columns 4
set per_column [expr { $core_chains / $columns }]
set by_x [lsort -integer -index 1 $core_flops]
set chains {}
set position 0
for { set column 0 } { $column < $columns } { incr column } {
  set column_lengths [lrange $chain_length [expr { $column * $per_column }] [expr { ($column + 1) * $per_column - 1 }]]
  set column_count [tcl::mathop::+ {*}$column_lengths]
  set column_flops [lsort -integer -index 2 [lrange $by_x $position [expr { $position + $column_count - 1 }]]]
  incr position $column_count
  set row_position 0
  foreach length $column_lengths {
    lappend chains [lrange $column_flops $row_position [expr { $row_position + $length - 1 }]]
    incr row_position $length
  }
}
lappend chains $ring_flops

# CHAIN ORDER AND PORTS
proc ::scan_port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    error "scan stitch: the design has no port $name"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc ::scan_port_location { block name } {
  set bterm [$block findBTerm $name]
  lassign [$bterm getFirstPinLocation] found x y
  return [expr { $found ? [list $x $y] : {} }]
}

set ordered_chains {}
set chain 0
foreach members $chains {
  if { [llength $members] == 0 } {
    error "scan stitch: chain $chain has no flops"
  }
  set order [::scan_serpentine $members]

  # Run the chain from the end nearer to its scan_in pin.
  set in_point [::scan_port_location $block "scan_in\[$chain\]"]
  if { [llength $in_point] == 2 } {
    lassign [lindex $order 0] - first_x first_y
    lassign [lindex $order end] - last_x last_y
    lassign $in_point in_x in_y
    if { abs($last_x - $in_x) + abs($last_y - $in_y) < abs($first_x - $in_x) + abs($first_y - $in_y) } {
      set order [lreverse $order]
    }
  }
  set flops {}
  foreach member $order {
    set inst [lindex $member 0]
    if { [dict exists $followers $inst] } {
      lappend flops [dict get $followers $inst]
    }
    lappend flops $inst
  }
  lappend ordered_chains $flops
  incr chain
}

# STITCHING
set scan_tie_net [$block findNet scan_tie_low]
set buffer_spec [expr { [info exists ::env(MIN_BUF_CELL_AND_PORTS)] ? $::env(MIN_BUF_CELL_AND_PORTS) : {BUFx2_ASAP7_75t_R A Y} }]
set chain 0
foreach flops $ordered_chains {
  set previous [::scan_port_net $block "scan_in\[$chain\]"]
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties scan_out low. The buffer that the tie drives now takes the last flop.
  set out_net [::scan_port_net $block "scan_out\[$chain\]"]
  set reconnected 0
  set net $out_net
  while { !$reconnected } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      break
    }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if { [string match TIE* $driver_master] } {
      $driver disconnect
      set buffer [odb::dbInst_create $block [$db findMaster [lindex $buffer_spec 0]] "scan_out_buffer_$chain"]
      [$buffer findITerm [lindex $buffer_spec 1]] connect $previous
      [$buffer findITerm [lindex $buffer_spec 2]] connect $net
      lassign [[lindex $flops end] getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set reconnected 1
    } elseif { [regexp {^(BUF|HB)} $driver_master] } {
      set input [$driver_inst findITerm A]
      set input_net [$input getNet]
      set input_driver "NULL"
      foreach iterm [$input_net getITerms] {
        if { [$iterm isOutputSignal] } {
          set input_driver $iterm
        }
      }
      if { $input_driver != "NULL" && [string match TIE* [[[$input_driver getInst] getMaster] getName]] } {
        $input disconnect
        $input connect $previous
        set reconnected 1
      } else {
        set net $input_net
      }
    } else {
      break
    }
  }
  if { !$reconnected } {
    error "scan stitch: scan_out\[$chain\] is not driven by a tie cell or a buffer of one"
  }
  incr chain
}

# UNUSED TIES
foreach inst [$block getInsts] {
  if { ![string match TIE* [[$inst getMaster] getName]] } {
    continue
  }
  set output_net "NULL"
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set output_net [$iterm getNet]
    }
  }
  if { $output_net == "NULL" || [llength [$output_net getITerms]] + [llength [$output_net getBTerms]] <= 1 } {
    odb::dbInst_destroy $inst
    if { $output_net != "NULL" } {
      odb::dbNet_destroy $output_net
    }
  }
}
if { $scan_tie_net != "NULL" && [$block findNet scan_tie_low] != "NULL" } {
  error "scan stitch: SI pins are still tied low after stitching"
}

# CHAIN DESCRIPTION
if { [info exists ::env(SCAN_CHAIN_FILE)] } {
  set chain_file $::env(SCAN_CHAIN_FILE)
} else {
  set chain_file $::env(RESULTS_DIR)/scan_chains.txt
}
set dbu [$block getDbUnitsPerMicron]
set stream [open $chain_file w]
set chain 0
foreach flops $ordered_chains {
  set clock [expr { $chain == $ring_chain ? "ring_clk" : "clk_core" }]
  puts $stream "chain $chain $clock scan_in\[$chain\] scan_out\[$chain\] [llength $flops]"
  set span 0
  lassign [[lindex $flops 0] getLocation] last_x last_y
  foreach inst $flops {
    puts $stream [string map {\\ {}} [$inst getName]]
    lassign [$inst getLocation] x y
    incr span [expr { abs($x - $last_x) + abs($y - $last_y) }]
    lassign [list $x $y] last_x last_y
  }
  puts [format "scan stitch: chain %2d on %-8s %5d flops, %6.0f um from flop to flop" \
    $chain $clock [llength $flops] [expr { double($span) / $dbu }]]
  incr chain
}
close $stream
puts "scan stitch: chains written to $chain_file"
