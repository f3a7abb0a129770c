# PIN REGIONS
# The regions follow the placed SRAMs. Pins keep 2 um clear of the band's
# edges, the east region's edges and the channel walls, so none lies in front
# of a macro. The pins are placed and fixed here, before global placement, so
# that scan stitching finds every scan port where it stays.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clearance [expr {2 * $dbu}]

set north_bottom [$core yMax]
set south_top [$core yMin]
set macros_east [$core xMin]
set south_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set macros_east [expr {max($macros_east, [$box xMax])}]
  if {[$box yMin] + [$box yMax] < [$core yMin] + [$core yMax]} {
    set south_top [expr {max($south_top, [$box yMax])}]
    lappend south_boxes [list [$box xMin] [$box xMax]]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}

proc span {edge low high} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "%s:%.3f-%.3f" $edge [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}

# WEST EDGE, BAND
set band_low [expr {$south_top + $clearance}]
set band_high [expr {$north_bottom - $clearance}]
set_io_pin_constraint -pin_names [port_names {iq_*}] -region [span left $band_low $band_high]

# NORTH EDGE, EAST REGION
set east_low [expr {$macros_east + $clearance}]
set east_high [expr {[$core xMax] - $clearance}]
set_io_pin_constraint -pin_names [port_names {hb_*}] -region [span top $east_low $east_high]

# EAST EDGE
set_io_pin_constraint -pin_names [port_names {out_*}] -region [span right $band_low $band_high]

# SOUTH EDGE, EAST REGION
set south_ports {}
foreach pattern {ring_* scan_* test_mode core_rst_n} {
  lappend south_ports {*}[port_names $pattern]
}
set_io_pin_constraint -pin_names $south_ports -region [span bottom $east_low $east_high]

# CLOCK AT THE MIDDLE CHANNEL
# clk_core enters at the south channel mouth nearest the middle of the edge.
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set south_boxes [lsort -integer -index 0 $south_boxes]
set best {}
for {set index 1} {$index < [llength $south_boxes]} {incr index} {
  set mouth_low [lindex $south_boxes [expr {$index - 1}] 1]
  set mouth_high [lindex $south_boxes $index 0]
  if {$mouth_high - $mouth_low < 2 * $clearance} {
    continue
  }
  set distance [expr {abs(($mouth_low + $mouth_high) / 2 - $middle)}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $mouth_low $mouth_high]
  }
}
if {$best eq ""} {
  error "pins: no channel mouth on the south edge"
}
lassign $best distance mouth_low mouth_high
set_io_pin_constraint -pin_names [port_names clk_core] \
  -region [span bottom [expr {$mouth_low + $clearance}] [expr {$mouth_high - $clearance}]]

# PLACEMENT
place_pins -hor_layers M4 -ver_layers M5
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    $pin setPlacementStatus FIRM
  }
}
