# PIN PLACES
# The block is pin-compatible with release 1.2, so every signal pin stands
# exactly where release 1.2 placed it: iq_ on the west edge of the band,
# hb_ on the north edge of the east region, out_ on the east edge, ring,
# scan, test and reset pins on the south edge of the east region, and
# clk_core at the south channel mouth nearest the middle. Letting the pin
# placer choose again moved most pins by a few um on a new placement. The
# pins are fixed here, before global placement, so that scan stitching finds
# every scan port where it stays.
set block [ord::get_db_block]

source [file join [file dirname [file normalize [info script]]] pin_places.tcl]
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$port getBPins]
  if {![llength $pins]} {
    error "pins: [$port getName] has no place"
  }
  foreach pin $pins {
    $pin setPlacementStatus FIRM
  }
}
