# CLOCK WIRE ESTIMATE
# The platform prices clock wires at the M1 to M3 average, far above M5, on
# which the tree's long wires will run.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would balance the SRAMs on a macro tree of their own, apart
# from the registers. Their clock pins are taken off here and hung on the
# register tree once it stands (post_cts.tcl).
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clocks $pin [$pin getNet]
  $pin disconnect
}
puts "pre_cts: [expr {[llength $::sram_clocks] / 2}] SRAM clock pins taken off the tree"
