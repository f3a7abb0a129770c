# TAPS
# ASAP7 needs a tap within 30 um along both wells. With a distance of 25 a row
# gets a tap every 50 um and the next row is shifted by 25 um, so each well,
# shared by two rows, has one every 25 um. Every row segment also ends in a
# tap, the short rows of the SRAM channels too.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# SHORT ROWS
# Some tapcell builds leave row segments under 14 um beside a macro without a
# tap. Such a segment gets one at its west end.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tapped {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set has_tap 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach x [dict get $tapped [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set has_tap 1
        break
      }
    }
  }
  if {!$has_tap} {
    set inst [odb::dbInst_create $block $tap_master "TAP_SHORT_ROW_[incr added]"]
    $inst setOrient [$row getOrient]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
  }
}
puts "tapcell: $added short row segments given a tap"
