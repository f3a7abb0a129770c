set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHAIN ORDER BEHIND THE TREE
# The chains were stitched by location before the tree was built, so a scan
# input was often captured by a leaf clocked well after the one that launched
# it, and hold repair then filled the chains with delay cells. Each chain keeps
# its flops and its ports, and is run again in order of falling clock arrival:
# arrivals are taken in bins of a few ps, latest bin first, and each bin is
# walked by nearest neighbour from where the last one ended. A synchronizer's
# first stage stays right ahead of its second.
set arrival_bin 2.0
set chain_count 17

proc ::restitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Back from a net, through buffers, to the flop or port that drives it.
proc ::restitch_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $bterm $net]
      }
    }
    set driver [::restitch_driver $net]
    if {$driver eq "NULL"} {
      error "scan restitch: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop $inst $net]
    }
    if {![regexp {^(BUF|HB)} $master]} {
      error "scan restitch: [$inst getName] ($master) stands in a chain"
    }
    set net [[$inst findITerm A] getNet]
  }
}

# The clock gate above a flop, through the tree's buffers and inverters, or
# the clock port for a flop under no gate.
proc ::restitch_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    if {[info exists ::restitch_gate_of($net)]} {
      return $::restitch_gate_of($net)
    }
    set driver [::restitch_driver $net]
    if {$driver eq "NULL"} {
      set gate [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gate [$driver_inst getName]
      break
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      error "scan restitch: the clock of [$inst getName] comes from [$driver_inst getName] ($master)"
    }
    set net [[$driver_inst findITerm A] getNet]
  }
  set ::restitch_gate_of([[$inst findITerm CLK] getNet]) $gate
  return $gate
}

proc ::restitch_arrival {inst} {
  return [::rise_arrival [get_pins [$inst getName]/CLK]]
}

set moved_total 0
set gate_hops 0
set chain_orders {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  lassign [::restitch_source $out_net] kind last last_net
  if {$kind ne "flop"} {
    error "scan restitch: scan_out\[$chain\] is not driven by a flop"
  }

  # Walk the chain back to its scan input.
  set flops [list $last]
  set inst $last
  while {1} {
    lassign [::restitch_source [[$inst findITerm SI] getNet]] kind source head_net
    if {$kind eq "port"} {
      break
    }
    set inst $source
    set flops [linsert $flops 0 $inst]
    if {[llength $flops] > 100000} {
      error "scan restitch: chain $chain does not reach a scan input"
    }
  }
  set in_net [[[lindex $flops 0] findITerm SI] getNet]

  # Units of one flop, or a synchronizer's two stages.
  set units {}
  for {set index 0} {$index < [llength $flops]} {incr index} {
    set inst [lindex $flops $index]
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {(^|\.)u_\w*sync\w*\.meta} $name] && $index + 1 < [llength $flops]} {
      set second [lindex $flops [incr index]]
      set arrival [expr {([::restitch_arrival $inst] + [::restitch_arrival $second]) / 2.0}]
      lassign [$second getLocation] x y
      lappend units [list [list $inst $second] $arrival $x $y]
    } else {
      lassign [$inst getLocation] x y
      lappend units [list [list $inst] [::restitch_arrival $inst] $x $y]
    }
  }

  # Units under one clock gate stay together, so that a scan input is
  # launched and captured under the same gate and the clock paths part only
  # below it. Gates go in order of falling mean arrival, and inside a gate
  # the bins of arrival go latest first, each walked by nearest neighbour.
  set gates [dict create]
  foreach unit $units {
    dict lappend gates [::restitch_gate [lindex $unit 0 0]] $unit
  }
  set gate_order {}
  dict for {gate members} $gates {
    set sum 0.0
    foreach unit $members {
      set sum [expr {$sum + [lindex $unit 1]}]
    }
    lappend gate_order [list $gate [expr {$sum / [llength $members]}]]
  }
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  lassign [$bterm getFirstPinLocation] found here_x here_y
  set order {}
  foreach entry [lsort -real -decreasing -index 1 $gate_order] {
    set bins [dict create]
    foreach unit [dict get $gates [lindex $entry 0]] {
      dict lappend bins [expr {int(floor([lindex $unit 1] / $arrival_bin))}] $unit
    }
    foreach key [lsort -integer -decreasing [dict keys $bins]] {
      set left [dict get $bins $key]
      while {[llength $left]} {
        set best 0
        set best_distance -1
        set index 0
        foreach unit $left {
          set distance [expr {abs([lindex $unit 2] - $here_x) + abs([lindex $unit 3] - $here_y)}]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
          incr index
        }
        set unit [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order {*}[lindex $unit 0]
        set here_x [lindex $unit 2]
        set here_y [lindex $unit 3]
      }
    }
  }
  incr gate_hops [expr {[dict size $gates] - 1}]

  # Wire lengths before and after, flop to flop.
  set before 0
  set after 0
  foreach list [list $flops $order] variable {before after} {
    for {set index 1} {$index < [llength $list]} {incr index} {
      lassign [[lindex $list [expr {$index - 1}]] getLocation] x0 y0
      lassign [[lindex $list $index] getLocation] x1 y1
      incr $variable [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
  }

  # Reconnect the scan inputs and the chain's last output.
  set previous $in_net
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne $previous} {
      $scan_input disconnect
      $scan_input connect $previous
      incr moved_total
    }
    set previous [[$inst findITerm QN] getNet]
  }
  # The output stage that the old last flop drove now hangs on the new one.
  set stage ""
  set net $out_net
  while {[set inst [[::restitch_driver $net] getInst]] ne $last} {
    set stage $inst
    set net [[$inst findITerm A] getNet]
  }
  if {$stage eq ""} {
    error "scan restitch: scan_out\[$chain\] is driven by its flop with no buffer"
  }
  [$stage findITerm A] disconnect
  [$stage findITerm A] connect $previous
  lappend chain_orders $order
  puts [format "scan restitch: chain %2d  %5d flops  %8.0f um flop to flop before, %8.0f after" \
    $chain [llength $order] [expr {double($before) / $dbu}] [expr {double($after) / $dbu}]]
}

# BUFFERS LEFT WITHOUT A LOAD
set removed 1
set removed_total 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1)} {
      set input_net [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      incr removed_total
    }
  }
}
puts "scan restitch: $moved_total scan inputs moved, $gate_hops hops from one clock gate to another, $removed_total buffers without a load removed"

# CHAIN FILE
# The same list that the first stitch wrote, in the new order.
set stream [open $::env(RESULTS_DIR)/scan_chains.txt w]
set chain 0
foreach order $chain_orders {
  set clock [expr {$chain == $chain_count - 1 ? "ring_clk" : "clk_core"}]
  puts $stream "chain $chain $clock scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
  foreach inst $order {
    puts $stream [string map {\\ {}} [$inst getName]]
  }
  incr chain
}
close $stream
