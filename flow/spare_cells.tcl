# SPARE CELLS
# Groups of unused cells for metal-only ECOs, placed after the first global
# placement so that the registers of the configuration handshake and of the
# reset synchronizers have their places. Every group holds the same mix. Its
# inputs are tied low through the group's own TIELO, its outputs stay open,
# and its cells are locked and kept from repair.
# Logic is LVT like the logic around it, and the flops are RVT SDFHx1 like
# most of the core's.
set spare_mix {
  INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L
  NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AND3x1_ASAP7_75t_L AND4x1_ASAP7_75t_L
  AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_L AO32x1_ASAP7_75t_L OA21x2_ASAP7_75t_L
  OA331x1_ASAP7_75t_L AO22x1_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L
  SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_L
}
set spare_pitch 30.0         ;# um between groups of the even grid
set spare_cover 12.0         ;# um from a handshake or synchronizer register to its group
set spare_search 20.0        ;# um that a group may move along its row
set spare_reach 24.0         ;# um from any point of a row to the nearest grid or fill centre
set spare_step 5.0           ;# um between the points of that check
set spare_logic {u_cfg_core.* u_cfg_ring.* u_core_reset_sync.* u_ring_reset_sync.*}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# FREE SITES
# Each row keeps the spans taken by fixed cells (taps, end caps), by macros
# with their halos and by groups already placed. Placed standard cells do not
# count, since detailed placement moves them off the spares afterwards.
set macro_halo [expr {[info exists ::env(MACRO_PLACE_HALO)] ? [lindex $::env(MACRO_PLACE_HALO) 0] : 0}]
set blocked {}
set macro_areas {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      set west [set south [set east [set north [expr {round($macro_halo * $dbu)}]]]]
    } else {
      lassign [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] west south east north
    }
    lappend macro_areas [list [expr {[$box xMin] - $west}] [expr {[$box yMin] - $south}] \
      [expr {[$box xMax] + $east}] [expr {[$box yMax] + $north}]]
    lappend blocked [lindex $macro_areas end]
  } elseif {[$inst isFixed]} {
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set taken {}
  foreach area $blocked {
    lassign $area x0 y0 x1 y1
    if {$y0 < [$box yMax] && $y1 > [$box yMin]} {
      lappend taken [list $x0 $x1]
    }
  }
  lappend rows [dict create row $row y [$box yMin] x0 [$box xMin] x1 [$box xMax] \
    site [[$row getSite] getWidth] taken $taken]
}
set rows [lsort -integer -index 3 $rows]

proc spare_fits {taken x0 x1} {
  foreach span $taken {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# Two rows, one above the other, take half a group each, both runs starting
# at the same site. Rows nearest to y are tried first, and in each row the
# start nearest to x. Returns the lower and upper row indices and the start.
proc spare_find {rows x y width search} {
  set order {}
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set distance [expr {abs([dict get [lindex $rows $index] y] - $y)}]
    if {$distance <= $search} {
      lappend order [list $index $distance]
    }
  }
  set best {}
  set best_cost {}
  foreach candidate [lsort -integer -index 1 $order] {
    lassign $candidate index distance
    if {$best_cost ne "" && $distance >= $best_cost} break
    set lower [lindex $rows $index]
    set site [dict get $lower site]
    foreach shift [spare_shifts $search $site] {
      if {$best_cost ne "" && abs($shift) + $distance >= $best_cost} break
      set start [expr {[dict get $lower x0] + (($x + $shift - [dict get $lower x0]) / $site) * $site}]
      set end [expr {$start + $width}]
      if {![spare_free $lower $start $end]} continue
      set upper [spare_upper $rows $lower $start $end]
      if {$upper eq ""} continue
      set best [list $index $upper $start]
      set best_cost [expr {abs($shift) + $distance}]
      break
    }
  }
  return $best
}

proc spare_free {row start end} {
  expr {$start >= [dict get $row x0] && $end <= [dict get $row x1] \
    && [spare_fits [dict get $row taken] $start $end]}
}

proc spare_upper {rows lower start end} {
  set height [[[dict get $lower row] getSite] getHeight]
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set row [lindex $rows $index]
    if {[dict get $row y] == [dict get $lower y] + $height && [spare_free $row $start $end]} {
      return $index
    }
  }
  return ""
}

proc spare_shifts {search site} {
  set shifts {0}
  for {set step $site} {$step <= $search} {incr step $site} {
    lappend shifts $step [expr {-$step}]
  }
  return $shifts
}

# GROUPS
proc spare_group {block db rows_name index upper_index start group mix} {
  upvar 1 $rows_name rows
  set lower [lindex $rows $index]
  set upper [lindex $rows $upper_index]
  set prefix spare_g${group}
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${prefix}_tielo]
  set net [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $net
  set cells [concat [list $tie] [lmap name $mix {
    set cell [lindex [split $name _] 0]
    odb::dbInst_create $block [$db findMaster $name] ${prefix}_[string tolower $cell]_[incr count($cell)]
  }]]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        $iterm connect $net
      }
    }
  }

  # Cells go in turn to the lower and the upper row.
  set x [dict create 0 $start 1 $start]
  set turn 0
  foreach inst $cells {
    set row [expr {$turn ? $upper : $lower}]
    set width [[$inst getMaster] getWidth]
    $inst setOrient [[dict get $row row] getOrient]
    $inst setLocation [dict get $x $turn] [dict get $row y]
    $inst setPlacementStatus FIRM
    dict incr x $turn $width
    set turn [expr {!$turn}]
  }
  foreach turn {0 1} position [list $index $upper_index] {
    set row [lindex $rows $position]
    dict lappend row taken [list $start [dict get $x $turn]]
    lset rows $position $row
  }
  return [llength $cells]
}

set width 0
foreach name [concat TIELOx1_ASAP7_75t_L $spare_mix] {
  incr width [[$db findMaster $name] getWidth]
}
set half [expr {($width + 1) / 2 + [[[lindex [$block getRows] 0] getSite] getWidth] * 4}]
set search [expr {round($spare_search * $dbu)}]

# Centres of the even grid, shifted by half a pitch on every other line and
# left out over macros and their halos, and one centre for each cluster of handshake and synchronizer registers, taken
# greedily where the most uncovered registers lie within the cover radius.
set die [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set centres {}
set line 0
for {set y [expr {[$die yMin] + $pitch / 2}]} {$y < [$die yMax]} {incr y $pitch} {
  set offset [expr {($line % 2) * $pitch / 2}]
  for {set x [expr {[$die xMin] + $pitch / 2 + $offset}]} {$x < [$die xMax]} {incr x $pitch} {
    set open 1
    foreach area $macro_areas {
      lassign $area x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set open 0
      }
    }
    if {$open} {
      lappend centres [list $x $y grid]
    }
  }
  incr line
}

# Row area that the grid leaves far from any group, in the channels between
# macros and along their edges, gets groups of its own: points every few um
# along the rows are taken in turn, and one that lies further than the reach
# from every centre becomes a centre.
set step [expr {round($spare_step * $dbu)}]
set reach [expr {round($spare_reach * $dbu)}]
foreach entry $rows {
  if {([dict get $entry y] - [$die yMin]) % $step >= [[[dict get $entry row] getSite] getHeight]} continue
  for {set x [dict get $entry x0]} {$x < [dict get $entry x1]} {incr x $step} {
    if {![spare_fits [dict get $entry taken] $x [expr {$x + 1}]]} continue
    set y [dict get $entry y]
    set near 0
    foreach centre $centres {
      if {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y) <= $reach} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend centres [list $x $y fill]
    }
  }
}

set registers {}
foreach pattern $spare_logic {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend registers [$inst getLocation]
    }
  }
}
set cover [expr {round($spare_cover * $dbu)}]
set logic_groups 0
while {[llength $registers]} {
  set best {}
  set best_count -1
  foreach point $registers {
    set count 0
    foreach other $registers {
      if {hypot([lindex $point 0] - [lindex $other 0], [lindex $point 1] - [lindex $other 1]) <= $cover} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best $point
      set best_count $count
    }
  }
  lappend centres [list {*}$best logic] [list {*}$best logic]
  incr logic_groups 2
  set registers [lmap point $registers {
    expr {hypot([lindex $point 0] - [lindex $best 0], [lindex $point 1] - [lindex $best 1]) > $cover ? $point : [continue]}
  }]
}

set group 0
set cells 0
set missed 0
foreach centre $centres {
  lassign $centre x y kind
  set place [spare_find $rows [expr {$x - $half / 2}] $y $half $search]
  if {![llength $place]} {
    incr missed
    continue
  }
  incr cells [spare_group $block $db rows {*}$place $group $spare_mix]
  incr group
}

set spares [get_cells spare_*]
set_dont_touch $spares
set_dont_touch [get_nets spare_*]
global_connect
set fill_groups [llength [lsearch -all -index 2 $centres fill]]
puts "spare cells: $group groups ($fill_groups filling the channels, $logic_groups at the handshake and synchronizers), $cells cells, $missed centres without room"
