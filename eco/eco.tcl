source $::env(SCRIPTS_DIR)/load.tcl
load_design 0_base.odb 0_base.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The guides of the base routing are read back, so that only the nets
# that the edits touch are routed again.
global_route -start_incremental

# EDITS
set ::eco_new_cells {}
set ::eco_touched_nets {}
source $::env(ECO_EDITS)

foreach name [lsort -unique $::eco_touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    puts "eco: net $name has no pins left and is removed"
    odb::dbNet_destroy $net
  }
}

# ROOM FOR THE NEW CELLS
# Each new cell takes the run of abutting fillers in its row that is nearest
# to its place and just wide enough. The fill step puts a filler into any
# space that the cell leaves over.
set spacers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match FILLER_* [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend spacers [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
}
set removed_spacers {}
foreach inst $::eco_new_cells {
  set master [$inst getMaster]
  set width [$master getWidth]
  lassign [$inst getLocation] x y
  set best {}
  foreach row [$block getRows] {
    set row_y [[$row getBBox] yMin]
    if {abs($row_y - $y) > [$master getHeight] || ![dict exists $spacers $row_y]} continue
    set run [lsort -integer -index 0 [dict get $spacers $row_y]]
    for {set first 0} {$first < [llength $run]} {incr first} {
      set start [lindex $run $first 0]
      set end $start
      set names {}
      for {set next $first} {$next < [llength $run] && $end - $start < $width} {incr next} {
        lassign [lindex $run $next] x_min x_max name
        if {$x_min != $end || [lsearch -exact $removed_spacers $name] >= 0} break
        set end $x_max
        lappend names $name
      }
      if {$end - $start < $width} continue
      set cost [expr {abs($start - $x) + abs($row_y - $y) + [llength $names] * $units / 10}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $start $row_y [$row getOrient] $names]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no room near [$inst getName]"
  }
  lassign $best cost start row_y orient names
  foreach name $names {
    odb::dbInst_destroy [$block findInst $name]
    lappend removed_spacers $name
  }
  puts "eco: fillers [join $names { }] make room for [$inst getName]"
  $inst setOrient $orient
  $inst setLocation $start $row_y
}
# PLACEMENT
# Every cell of the base layout is locked, so only the new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::eco_new_cells $inst] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $::eco_new_cells {
  lassign [$inst getLocation] x y
  puts [format "eco: placed %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

# ROUTING
foreach name [lsort -unique $::eco_touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
puts "eco: routed"
