# SRAM TILES
# Lanes 0 to 2 form the north row and lanes 3 to 5 the south row, each flush
# with its core edge. A tile is bank 0, a channel, banks 1 and 2 back to back,
# and a second channel. The LEF has its pins on the west side, so MY turns
# them east, and the south row is also mirrored about x to face the band.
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
set north_y [snap [expr {[$core yMax] - $height}] [$core yMin] $row_height]
set south_y [$core yMin]
set orients {north {MY R0 MY} south {R180 MX R180}}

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
