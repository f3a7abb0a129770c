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

set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [::ungated_root $net] ne "clk_core"} {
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

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM is clocked ahead of its lane's registers: its read data reaches
# them sooner, and its inputs, launched later, keep their hold. Its clock pin
# (25 fF) gets a buffer of its own beside the macro, fed from a tree net near
# it. The feed is then moved, in a few passes, to the net whose arrival brings
# the pin nearest the lead. Each um to the feed point is priced at 0.2 ps, so
# that no far net drags a long wire.
set sram_lead 60.0
set sram_buffer BUFx4_ASAP7_75t_L
proc ::nearest_tap {taps want x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best {}
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set distance [expr {double(abs($tap_x - $x) + abs($tap_y - $y)) / $dbu}]
    set cost [expr {abs($arrival - $want) + 0.2 * $distance}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $net $cost]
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
set index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne "NULL"} {
    continue
  }
  regexp {^g_lane\[(\d+)\]} [$inst getName] -> lane
  set target [expr {[dict get $lane_means $lane] - $sram_lead}]
  lassign [$pin getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  set outward [expr {2 * $pin_x > [$box xMin] + [$box xMax] ? 1 : -1}]
  set buffer_x [expr {$pin_x + $outward * 3 * $dbu}]
  $pin connect [::nearest_tap $taps [expr {$target - 25}] $buffer_x $pin_y]
  set buffer [insert_buffer -buffer_cell $sram_buffer -load_pins [get_pins [$inst getName]/clk] \
    -location [list [expr {double($buffer_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name sram_clock_buffer_$index -net_name sram_clock_$index]
  lappend sram_feeds [list [$inst getName] [get_full_name $buffer] $target $buffer_x $pin_y]
  incr index
}

foreach pass {1 2 3 4 5} {
  estimate_parasitics -placement
  set moved 0
  foreach feed $sram_feeds {
    lassign $feed sram buffer target x y
    set error [expr {[::rise_arrival [get_pins $sram/clk]] - $target}]
    if {abs($error) < 5} {
      continue
    }
    set input [[$block findInst $buffer] findITerm A]
    set want [expr {[::rise_arrival [get_pins $buffer/A]] - $error}]
    set net [::nearest_tap $taps $want $x $y]
    if {$net ne [$input getNet]} {
      $input disconnect
      $input connect $net
      incr moved
    }
  }
  puts "post_cts: SRAM feed pass $pass moved $moved buffers"
}
puts "post_cts: $index SRAM clock pins joined to the register tree"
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
