# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 STRAP OFFSET
# M7 joins M6 to M8, and every third M7 track is reserved (reserve_m7.tcl).
# The offset is that of the first strap's centre from the core's west edge.
# VSS comes first and takes the first free track of a group, VDD the second,
# and the pitch is a whole number of groups, so every M7 strap stays on a free
# track.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set m7 [[ord::get_db_tech] findLayer M7]
set m7_width [expr {double([$m7 getWidth]) / $dbu}]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_first [lsearch -exact -integer -sorted -bisect $m7_tracks [expr {[$core xMin] + $dbu}]]
incr m7_first
while {$m7_first % 3 != 1} {
  incr m7_first
}
set m7_offset [expr {double([lindex $m7_tracks $m7_first] - [$core xMin]) / $dbu}]
set m7_pitch [expr {28 * 3 * double([lindex $m7_tracks 1] - [lindex $m7_tracks 0]) / $dbu}]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_width -pitch $m7_pitch -offset $m7_offset

# M8 and M9 carry no signals and M9 is thin, so their straps stand at the
# deck's 1 um wide-metal spacing.
add_pdn_stripe -grid core -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 2.0

# Cut pitches above M6 keep the via arrays to the deck's V6 and V8 spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM GRID
# M5 straps cross each SRAM to reach its M4 supply pins
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
