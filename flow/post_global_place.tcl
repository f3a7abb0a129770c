# Cloning and stitching go by cell location, so both follow the first global
# placement. The repair and legalization of the placement stage take in the
# new inverters, clones and scan wires.
set flow_dir [file dirname [file normalize [info script]]]

source $flow_dir/clone_registers.tcl
source $flow_dir/scan_stitch.tcl

# PORT BUFFERS
# Port buffering passes by an input that drives flops alone (ring_rst_n into
# its reset synchronizer). Such a port gets a buffer here, kept from later
# repairs. A scan input gets a delay cell instead: its minimum input delay is
# 0, and sign-off found its first flop clocked 30 ps after the mean at the
# fast corner, 21 ps later than the flow's own reading.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$port getName] in $clock_ports} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set cell [expr {[string match scan_in* [$port getName]] ? "HB4xp67_ASAP7_75t_R" : "BUFx2_ASAP7_75t_L"}]
    # Bus brackets stay out of the new names, since an instance or net named
    # scan_in[0]_buffer is written escaped in the netlist and not in the SPEF.
    set base [string map {[ _ ] _} [$port getName]]
    set buffer [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
      -buffer_name ${base}_buffer -net_name ${base}_buffered]
    set_dont_touch $buffer
    puts "port buffers: [$port getName] buffered"
  }
}

# SPARE CELLS
source $flow_dir/spare_cells.tcl
