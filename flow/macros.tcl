# SRAM TILES
# Lanes 0 to 2 form the north row and lanes 3 to 5 the south row, each against
# its core edge. A tile is bank 0, a channel, banks 1 and 2 back to back, and a
# second channel. The LEF has its pins on the west side with the clock and
# address at the top, so MY turns the pins east and the north row is mirrored
# about x to bring that end down to the band.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

set west_gap [expr {round(20.0 * $dbu)}]
set channel [expr {round(10.0 * $dbu)}]

proc snap {value origin step} {
  return [expr {$origin + (($value - $origin) / $step) * $step}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend macros $inst
  }
}
if {[llength $macros] != 18} {
  error "macros: expected 18 fakeram_256x128, found [llength $macros]"
}

set master [[lindex $macros 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set tile_pitch [expr {3 * $width + 2 * $channel}]
set orients {north {R180 MX R180} south {MY R0 MY}}

# PINS ON THE M4 TRACKS
# Mirrored about x, the pins land half an M4 pitch off the tracks that suit the
# unmirrored row. Each row is moved off the row grid by what its pins need,
# the north row down and the south row up, so both stay inside the core.
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m4_first [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_first}]
set clock_pin [[$master findMTerm clk] getBBox]
set pin_y [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2}]

set north_y [snap [expr {[$core yMax] - $height}] [$core yMin] $row_height]
set north_pin [expr {$north_y + $height - $pin_y}]
set north_y [expr {$north_y - ($north_pin - $m4_first) % $m4_pitch}]
set south_y [$core yMin]
set south_pin [expr {$south_y + $pin_y}]
set south_y [expr {$south_y + ($m4_first - $south_pin) % $m4_pitch}]

foreach inst $macros {
  set name [$inst getName]
  if {![regexp {g_lane\D*?(\d+)} $name -> lane] || ![regexp {u_bank(\d)} $name -> bank]} {
    error "macros: no lane or bank in $name"
  }
  set side [expr {$lane < 3 ? "north" : "south"}]
  set tile [expr {$lane % 3}]
  set tile_x [snap [expr {[$core xMin] + $west_gap + $tile * $tile_pitch}] [$core xMin] $site_width]
  set bank1_x [snap [expr {$tile_x + $width + $channel}] [$core xMin] $site_width]
  set x [lindex [list $tile_x $bank1_x [expr {$bank1_x + $width}]] $bank]
  set y [expr {$side eq "north" ? $north_y : $south_y}]

  $inst setOrient [lindex [dict get $orients $side] $bank]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
