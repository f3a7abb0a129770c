set root [file normalize [file join [file dirname [info script]] ..]]
set out [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : "$root/build/cfp/synth"}]
file mkdir $out

# LIBRARIES
# Slow corner. LVT is read first, so it sets the units (ps, fF) and gives the
# flops. RVT is read only for the cells that the RTL instantiates (ICG, reset
# synchronizer) and for the port driver of the SDC, and is barred below.
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $nldm/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $nldm/fakeram_256x128.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
flow_source $platform/setRC.tcl

# CELLS
# Flops are held to LVT DFFHQNx1..x3, the ones with a scan twin (SDFH). Scan
# flops and clock gates are barred so that none is inferred; the instantiated
# ones stay.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFFASRHQN* DFF*_ASAP7_75t_SL
  *_ASAP7_75t_R
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 1}]

# REGISTERS
# Every register of the RTL keeps its name and polarity, constant and equal
# ones included, so that the layout and the equivalence checks pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set sources $argv
if {![llength $sources]} {
  set sources [concat $root/rtl/cfp_tables_pkg.sv \
    [lsearch -all -inline -not [lsort [glob $root/rtl/*.sv]] */cfp_tables_pkg.sv]]
}
# Logic is optimised across the module borders and only then grouped back into
# its modules, so that the flat netlist names every cell after its unit.
set_keep_hierarchy -all -across
# The reset synchronizers keep their borders, so that the test bypass stays a
# mux of its own and is never merged into the logic that it resets, where the
# crossing check could not see that test_mode blocks the raw reset.
set_keep_hierarchy cfp_reset_sync
read_rtl -top cfp -include $root/rtl $sources
read_sdc -read_dir /opt/signoff $root/constraints/cfp_func.sdc

# The port budgets count from the mean clock arrival once the tree is built, so
# the clocks are taken as ideal here. With its own tree estimate, synthesis
# would credit the tree's delay to every input path and charge it to every
# output path.
set_clock_latency 0 [all_clocks]

synthesize -effort high -stages $out/stages

# RESULTS
write_netlist -flat -paths $out/cfp.v
write_reference -findings $out/reference.found $out/reference.v
write_register_record -flat $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate > $out/estimate.rpt
report_checks -group_count 100000 -slack_max 0 -format end > $out/endpoints.rpt
report_checks -group_count 20 > $out/paths.rpt

# CELLS PER UNIT
# Standard cells only; the SRAM macros are counted apart.
foreach cell [get_lib_cells */*] { set area_of([get_name $cell]) [get_property $cell area] }
set netlist [open $out/cfp.v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+(\w+)\s+\\?(\S+)\s+\($} $line -> cell name]} continue
  if {![info exists area_of($cell)]} continue
  set unit top
  regexp {^(g_lane\[\d+\]\.u_lane|u_\w+)\.} $name -> unit
  if {[string match fakeram* $cell]} {
    incr macros($unit)
    continue
  }
  incr cells($unit)
  if {[string match *DFF* $cell]} { incr flops($unit) }
  set area($unit) [expr {[info exists area($unit)] ? $area($unit) + $area_of($cell) : $area_of($cell)}]
}
close $netlist

set report [open $out/units.rpt w]
puts $report [format "%-18s %8s %8s %10s %6s" unit cells flops area_um2 srams]
foreach unit [lsort [array names cells]] {
  foreach count {flops macros} { if {![info exists ${count}($unit)]} { set ${count}($unit) 0 } }
  puts $report [format "%-18s %8d %8d %10.1f %6d" $unit $cells($unit) $flops($unit) $area($unit) $macros($unit)]
}
close $report
