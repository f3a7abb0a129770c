set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
set scan_enable_port [$block findBTerm scan_en]
if { $scan_enable_port == "NULL" } {
  error "scan swap: the design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if { $scan_enable == "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# SCAN INPUT TIE
# Every SI pin shares one tie cell until the chains are stitched after global placement.
if { [info exists ::env(TIELO_CELL_AND_PORT)] } {
  lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_pin
} else {
  lassign {TIELOx1_ASAP7_75t_R L} tie_cell tie_pin
}
set tie_master [$db findMaster $tie_cell]
if { $tie_master == "NULL" } {
  error "scan swap: tie cell $tie_cell is not loaded"
}
set scan_tie [odb::dbInst_create $block $tie_master scan_tie_low]
set scan_tie_net [odb::dbNet_create $block scan_tie_low]
[$scan_tie findITerm $tie_pin] connect $scan_tie_net

# FLOP SWAP
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match DFFASRHQN* $master_name] } {
    incr kept
    continue
  }
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master_name -> drive vt] } {
    if { [regexp {^(DFF|DHL|DLL|SDF)} $master_name] } {
      error "scan swap: [$inst getName] is a $master_name, which has no scan twin here"
    }
    continue
  }
  # The floorplan's repair swaps Vt with ideal clocks and no wires, and it
  # leaves most flops RVT, whose clock-to-output at SS is about 33 ps longer
  # than LVT's on every path they start. Flops are LVT by intent, so an RVT
  # flop returns to LVT here, and an SLVT one stays.
  if { $vt == "R" } {
    set vt L
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if { $scan_master == "NULL" } {
    error "scan swap: SDFHx${drive}_ASAP7_75t_$vt is not loaded"
  }

  # odb cannot swap to a master with more pins, so the flop is rebuilt under its own name.
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $scan_tie_net
  if { $status != "NONE" } {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

if { $swapped == 0 } {
  error "scan swap: no DFFHQN flop found"
}
puts "scan swap: $swapped flops now SDFH, $kept reset synchronizer flops kept"
