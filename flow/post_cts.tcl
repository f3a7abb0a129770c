set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/clock_arrivals.tcl
source $flow_dir/repair.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# CLOCKS WITHOUT A TREE
# The tree builder can leave a clock of ten registers or fewer with none, so
# such a port gets a buffer of its own.
foreach clock_port {clk_core ring_clk} {
  set net [[$block findBTerm $clock_port] getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      incr direct
    }
  }
  if {$direct > 0} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
      -buffer_name ${clock_port}_root -net_name ${clock_port}_root
    puts "post_cts: $clock_port had no tree, buffered at its port"
  }
}

# UNGATED CLOCK NETS
# Buffer pins on the tree nets of clk_core that no clock gate stands ahead of,
# each with its rise arrival and place.
proc ::ungated_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc ::clock_taps {} {
  set block [ord::get_db_block]
  set taps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [string match sram_clock_* [$net getName]]
        || [::ungated_root $net] ne "clk_core"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      lassign [$inst getLocation] x y
      lappend taps [list $net [::rise_arrival $pin] $x $y]
    }
  }
  return $taps
}

set taps [::clock_taps]

# SRAM CLOCK GATES ON THE REGISTER TREE
# Each SRAM's clock gate drives its clock pin (25 fF) alone. The gate is taken
# to a strong LVT cell of the same function and set beside the pin, so that it
# also does the work of a clock buffer there. It is fed from a tree net
# through a buffer of its own, set at the tap, which keeps the feed wire and
# the gate's 5.7 fF clock input off the tree: hung on the tree directly, two
# gates on one upper net moved the IQ input registers below it up to 50 ps
# late. The feed is then moved, in a few passes, to the net whose arrival
# brings the SRAM's pin nearest its lead on the lane's registers. Each um to
# the tap is priced at 0.2 ps, and a tap over 40 um away at 100 ps. Near the
# SRAMs the taps lie one tree level or more apart (30 to 100 ps), so a late
# tap is priced three times an early one, and an early one is made up below
# with clock buffers. SRAM_LEAD and SRAM_GATE_CELL are set in the flow
# configuration, with their reasons.
set sram_lead $::env(SRAM_LEAD)
set sram_gate_cell $::env(SRAM_GATE_CELL)
set sram_gate_master [[ord::get_db] findMaster $sram_gate_cell]
if {$sram_gate_master eq "NULL"} {
  error "post_cts: no cell $sram_gate_cell"
}
set sram_feed_cell BUFx4_ASAP7_75t_L
# Feed buffer, wire and gate to the SRAM pin at the slow corner (ps); only the
# first choice of tap uses it, and the passes measure the real delay.
set sram_path_delay 60.0
proc ::nearest_tap {taps want x y taken} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best {}
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    if {[llength [lsearch -all -exact $taken $net]] >= 2} {
      continue
    }
    set distance [expr {double(abs($tap_x - $x) + abs($tap_y - $y)) / $dbu}]
    set late [expr {$arrival - $want}]
    set cost [expr {($late > 0 ? 3 * $late : -$late) + 0.2 * $distance + ($distance > 40 ? 100 : 0)}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $tap $cost]
    }
  }
  return [lindex $best 0]
}

set lane_means [dict create]
foreach pin [::register_clock_pins g_lane*/CLK] {
  regexp {^g_lane\[(\d+)\]} [get_full_name $pin] -> lane
  dict lappend lane_means $lane [::rise_arrival $pin]
}
dict for {lane arrivals} $lane_means {
  dict set lane_means $lane [::mean $arrivals]
}

set sram_feeds {}
set feed_nets {}
set index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set pin [$inst findITerm clk]
  set gate ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] || [[$gate findITerm CLK] getNet] ne "NULL"} {
    error "post_cts: [$inst getName] has no clock gate off the tree"
  }
  regexp {^g_lane\[(\d+)\]} [$inst getName] -> lane
  set target [expr {[dict get $lane_means $lane] - $sram_lead}]
  lassign [$pin getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  set outward [expr {2 * $pin_x > [$box xMin] + [$box xMax] ? 1 : -1}]
  set gate_x [expr {$pin_x + $outward * 3 * $dbu}]
  $gate swapMaster $sram_gate_master
  $gate setLocation $gate_x [expr {$pin_y - [[$gate getMaster] getHeight] / 2}]
  $gate setPlacementStatus PLACED

  lassign [::nearest_tap $taps [expr {$target - $sram_path_delay}] $gate_x $pin_y $feed_nets] net arrival tap_x tap_y
  [$gate findITerm CLK] connect $net
  set feed [insert_buffer -buffer_cell $sram_feed_cell -load_pins [get_pins [$gate getName]/CLK] \
    -location [list [expr {double($tap_x) / $dbu}] [expr {double($tap_y) / $dbu}]] \
    -buffer_name sram_clock_feed_$index -net_name sram_clock_feed_$index]
  lappend feed_nets $net
  lappend sram_feeds [list [$inst getName] [$gate getName] [get_full_name $feed] $target $gate_x $pin_y]
  incr index
}

# Tap arrivals are read again on every pass, and at most two feeds share a
# tap.
foreach pass {1 2 3 4 5 6} {
  estimate_parasitics -placement
  set taps [::clock_taps]
  set moved 0
  foreach sram_feed $sram_feeds {
    lassign $sram_feed sram gate feed target x y
    set error [expr {[::rise_arrival [get_pins $sram/clk]] - $target}]
    if {abs($error) < 5} {
      continue
    }
    set buffer [$block findInst $feed]
    set input [$buffer findITerm A]
    set current [$input getNet]
    set taken [lsearch -all -inline -not -exact $feed_nets $current]
    set want [expr {[::rise_arrival [get_pins $feed/A]] - $error}]
    lassign [::nearest_tap $taps $want $x $y $taken] net arrival tap_x tap_y
    if {$net ne $current} {
      $input disconnect
      $input connect $net
      $buffer setLocation $tap_x $tap_y
      set slot [lsearch -exact $feed_nets $current]
      set feed_nets [lreplace $feed_nets $slot $slot $net]
      incr moved
    }
  }
  puts "post_cts: SRAM feed pass $pass moved $moved feeds"
}

# DELAY PADDING
# A gate whose pin still runs more than 8 ps early gets LVT clock buffers in
# front of its clock input, one at a time, up to four.
set pad_count 0
foreach sram_feed $sram_feeds {
  lassign $sram_feed sram gate feed target x y
  for {set count 0} {$count < 4} {incr count} {
    estimate_parasitics -placement
    set error [expr {[::rise_arrival [get_pins $sram/clk]] - $target}]
    if {$error > -8} {
      break
    }
    insert_buffer -buffer_cell $sram_feed_cell -load_pins [get_pins $gate/CLK] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name sram_clock_pad_$pad_count -net_name sram_clock_pad_$pad_count
    incr pad_count
  }
}
puts "post_cts: [llength $sram_feeds] SRAM clock gates joined to the register tree, $pad_count padding buffers"
estimate_parasitics -placement
::report_clock_arrivals
::report_port_registers
source $flow_dir/scan_restitch.tcl

# CONSTRAINTS BEHIND THE TREE
# Port budgets count from the registers' mean clock arrival, which is known
# only now, so the flow SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(CFP_CONSTRAINTS)/cfp_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
::repair_setup_then_hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement
::report_clock_arrivals
report_tns
report_wns
