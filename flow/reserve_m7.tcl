# M7 TRACK RESERVATION
# Every third M7 track belongs to the chip's beamformer bus: the tracks at
# index 0, 3, 6 and so on of the M7 grid, counted from its first track near the
# die's west edge. Each gets an obstruction over the whole die height. It is
# half a wire wide and centred on the track: with M7's 32 nm spacing no wire or
# via of this block can come near the track, while a strap or wire on the next
# track still passes, which pdngen refuses beside a full-width obstruction.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set half_width [expr {[$m7 getWidth] / 4}]
set die [$block getDieArea]

set tracks [[$block findTrackGrid $m7] getGridX]
set reserved 0
for {set index 0} {$index < [llength $tracks]} {incr index 3} {
  set x [lindex $tracks $index]
  odb::dbObstruction_create $block $m7 \
    [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
  incr reserved
}
puts "reserve_m7: $reserved of [llength $tracks] M7 tracks obstructed"
