set db [ord::get_db]
set block [ord::get_db_block]
set fanout_limit 32
set clone_limit 28 ;# leaves room for the scan link added later

# LEAF SINKS THROUGH BUFFERS AND INVERTERS
proc ::clone_leaf_sinks { net inverted } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV|HB|CKINV)} $master_name] } {
      lappend ::clone_tree $inst
      set next_inverted [expr { [regexp {^(INV|CKINV)} $master_name] ? !$inverted : $inverted }]
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend sinks {*}[::clone_leaf_sinks [$output getNet] $next_inverted]
        }
      }
    } else {
      lassign [$iterm getAvgXY] found x y
      if { !$found } {
        lassign [$inst getLocation] x y
      }
      lappend sinks [list $iterm $inverted $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend ::clone_port_sinks $bterm
  }
  return $sinks
}

# SPLIT BY LOCATION INTO EQUAL GROUPS
proc ::clone_split { sinks parts } {
  if { $parts <= 1 } {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 2 }]
  set ys [lmap sink $sinks { lindex $sink 3 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 2 : 3 }]
  set sorted [lsort -integer -index $axis $sinks]
  set low_parts [expr { $parts / 2 }]
  set low_count [expr { ([llength $sorted] * $low_parts + $parts / 2) / $parts }]
  return [concat \
    [::clone_split [lrange $sorted 0 [expr { $low_count - 1 }]] $low_parts] \
    [::clone_split [lrange $sorted $low_count end] [expr { $parts - $low_parts }]]]
}

proc ::clone_centre { sinks } {
  set x 0
  set y 0
  foreach sink $sinks {
    set x [expr { $x + [lindex $sink 2] }]
    set y [expr { $y + [lindex $sink 3] }]
  }
  set count [llength $sinks]
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}

# The cell is centred on the point and kept inside the core.
proc ::clone_place { inst point } {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set x [expr { [lindex $point 0] - [$master getWidth] / 2 }]
  set y [expr { [lindex $point 1] - [$master getHeight] / 2 }]
  set x [expr { max([$core xMin], min($x, [$core xMax] - [$master getWidth])) }]
  set y [expr { max([$core yMin], min($y, [$core yMax] - [$master getHeight])) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# CANDIDATE REGISTERS
set candidates {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^(SDFH|DFFHQN)} $master_name] } {
    continue
  }
  set leaf [lindex [split [$inst getName] ./] end]
  if { [regexp {^(rot|fidx|vld)_} $leaf] } {
    lappend candidates $inst
  }
}
if { [llength $candidates] == 0 } {
  error "register cloning: no register named rot_*, fidx_* or vld_* found"
}

# CLONING
set total_clones 0
set total_inverters 0
foreach inst $candidates {
  set name [$inst getName]
  set output [$inst findITerm QN]
  set net [$output getNet]
  if { $net == "NULL" } {
    continue
  }
  set ::clone_tree {}
  set ::clone_port_sinks {}
  set sinks [::clone_leaf_sinks $net 0]
  set fanout [expr { [llength $sinks] + [llength $::clone_port_sinks] }]
  if { $fanout <= $fanout_limit } {
    continue
  }

  # The original keeps the group nearest to it, with any output ports.
  set parts [expr { ([llength $sinks] + $clone_limit - 1) / $clone_limit }]
  set groups [::clone_split $sinks $parts]
  lassign [$inst getLocation] origin_x origin_y
  set nearest 0
  set best_distance -1
  set index 0
  foreach group $groups {
    lassign [::clone_centre $group] x y
    set distance [expr { abs($x - $origin_x) + abs($y - $origin_y) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best_distance $distance
      set nearest $index
    }
    incr index
  }

  regexp {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> vt
  set inverter_master [$db findMaster INVx2_ASAP7_75t_$vt]
  set clone_index 0
  set index 0
  foreach group $groups {
    if { $index == $nearest } {
      incr index
      continue
    }
    incr index
    incr clone_index
    set clone [odb::dbInst_create $block [$inst getMaster] ${name}_clone$clone_index]
    foreach pin {CLK D SE SI} {
      set pin_net [[$inst findITerm $pin] getNet]
      if { $pin_net != "NULL" } {
        [$clone findITerm $pin] connect $pin_net
      }
    }
    set clone_net [odb::dbNet_create $block ${name}_clone${clone_index}_q]
    [$clone findITerm QN] connect $clone_net
    ::clone_place $clone [::clone_centre $group]

    set inverted_sinks [lsearch -all -inline -index 1 $group 1]
    if { [llength $inverted_sinks] > 0 } {
      set inverter [odb::dbInst_create $block $inverter_master ${name}_clone${clone_index}_inv]
      set inverted_net [odb::dbNet_create $block ${name}_clone${clone_index}_qb]
      [$inverter findITerm A] connect $clone_net
      [$inverter findITerm Y] connect $inverted_net
      ::clone_place $inverter [::clone_centre $inverted_sinks]
      incr total_inverters
    }
    foreach sink $group {
      lassign $sink iterm inverted
      $iterm disconnect
      $iterm connect [expr { $inverted ? $inverted_net : $clone_net }]
    }
  }
  incr total_clones $clone_index

  # Buffers and inverters left without loads are removed, deepest first.
  foreach cell [lreverse $::clone_tree] {
    set loads 0
    foreach iterm [$cell getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        set cell_net [$iterm getNet]
        incr loads [expr { [llength [$cell_net getITerms]] - 1 + [llength [$cell_net getBTerms]] }]
      }
    }
    if { $loads == 0 } {
      foreach iterm [$cell getITerms] {
        set cell_net [$iterm getNet]
        if { $cell_net != "NULL" && [$iterm isOutputSignal] } {
          $iterm disconnect
          odb::dbNet_destroy $cell_net
        }
      }
      odb::dbInst_destroy $cell
    }
  }
  puts [format "register cloning: %-50s %4d sinks, %2d clones" $name $fanout $clone_index]
}
puts "register cloning: [llength $candidates] registers checked, $total_clones clones, $total_inverters inverters added"
