source $::env(SCRIPTS_DIR)/load.tcl
load_design 0_base.odb 0_base.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# BASE LAYERS BEFORE THE CHANGE
proc base_layers {block} {
  set cells {}
  foreach inst [$block getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $cells]
}
set cells_before [base_layers $block]

# The guides of the released routing are read back, so that only the nets
# that the edits touch are routed again.
global_route -start_incremental

# EDITS
proc eco_connect {inst_name pin net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on $inst_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    puts "eco: new net $net_name"
  }
  # The spares and their tie nets are dont_touch in the release layout, and
  # stay so after the change.
  set locked {}
  foreach object [list $inst [$iterm getNet] $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend locked $object
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $locked {
    $object setDoNotTouch 1
  }
}
source $::env(ECO_EDITS)

# The change is metal-only: every cell keeps its master, place and orientation.
if {[base_layers $block] ne $cells_before} {
  error "eco: the edits changed the cells"
}

# ROUTING
# Incremental routing takes up exactly the nets whose pins the edits changed.
# Their old wires are left for the router, which keeps what still serves.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

if {[base_layers $block] ne $cells_before} {
  error "eco: routing changed the cells"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
puts "eco: routed"
