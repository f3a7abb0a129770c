# CLOCK WIRE ESTIMATE
# The platform prices clock wires at the M1 to M3 average, far above M5, on
# which the tree's long wires will run.
set_wire_rc -clock -layer M5

# SRAM CLOCK GATES OFF THE TREE
# Each SRAM is clocked through a clock gate of its own, which drives the
# SRAM's clock pin and nothing else. The tree builder would balance these
# gates on a branch of their own, apart from the registers. Their clock inputs
# are taken off here and hung on the register tree once it stands
# (post_cts.tcl), which also sets the SRAM's lead on its lane.
set ::sram_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]] || $loads != 1} {
    error "pre_cts: the clock pin of [$inst getName] is not driven by a clock gate of its own"
  }
  set gate [$driver getInst]
  [$gate findITerm CLK] disconnect
  lappend ::sram_gates [list [$gate getName] [$inst getName]]
}
puts "pre_cts: [llength $::sram_gates] SRAM clock gates taken off the tree"
