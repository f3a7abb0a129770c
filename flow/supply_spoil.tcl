read_db $::env(SUPPLY_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set net_name $::env(SPOIL_NET)
set net [$block findNet $net_name]

# SRAM PIN OFF ITS NET
if {$::env(SPOIL) eq "pin"} {
  set rams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      lappend rams [$inst getName]
    }
  }
  set inst [$block findInst [lindex [lsort $rams] 0]]
  [$inst findITerm $net_name] disconnect
  set spoilt "[$inst getName] $net_name taken off $net_name"
}

# GRID IN TWO PIECES
# The rail segments in the SRAM channels are each held by a single via stack,
# so taking out the M2 to M3 via of one cuts the rail and its cells off.
if {$::env(SPOIL) eq "split"} {
  set rails {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
        if {[[$via getBottomLayer] getName] eq "M2"} {
          lappend vias $box
        }
      } elseif {[[$box getTechLayer] getName] eq "M2"} {
        lappend rails $box
      }
    }
  }
  foreach rail $rails {
    set held {}
    foreach via $vias {
      if {[$via xMax] > [$rail xMin] && [$via xMin] < [$rail xMax]
          && [$via yMax] > [$rail yMin] && [$via yMin] < [$rail yMax]} {
        lappend held $via
      }
    }
    if {[llength $held] == 1} {
      set via [lindex $held 0]
      set spoilt [format "M2 to M3 via of %s at (%.3f, %.3f) um removed, the only one on the rail from x = %.3f to %.3f um" \
        $net_name [expr {double([$via xMin] + [$via xMax]) / 2 / $dbu}] [expr {double([$via yMin] + [$via yMax]) / 2 / $dbu}] \
        [expr {double([$rail xMin]) / $dbu}] [expr {double([$rail xMax]) / $dbu}]]
      odb::dbSBox_destroy $via
      break
    }
  }
}

if {![info exists spoilt]} {
  error "spoilt: nothing to spoil for $::env(SPOIL) on $net_name"
}
puts "spoilt: $spoilt"
write_db $::env(SPOIL_DB)
