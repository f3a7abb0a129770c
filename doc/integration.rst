===============
cfp integration
===============

The cfp block is hardened flat on ASAP7, with its 18 SRAMs (fakeram
``fakeram_256x128``) inside, and is placed at the top as one macro clocked by
``clk_core`` at 680 ps and ``ring_clk`` at 20 ns. Its ports and their edges
are given in *cfp interface*, section Ports.

Clocks and resets
=================

- ``clk_core`` and ``ring_clk`` must both run while either reset is asserted,
  because every flop except the two reset synchronizers resets synchronously.
  At power-up both resets are asserted together.
- Port budgets count from the mean clock arrival at the block's registers.
  The top balances its own clock to that point. The mean insertion delay is
  given by the timing models.
- When ``core_rst_n`` is asserted, the frame-memory controller must restart
  its history stream with the group that begins at the first ``iq_first``
  beat taken after the reset. The clutter filter and the controller share the
  SoC's reset with the block, so this holds when both restart at a group.
- The configuration ring enters at ``ring_in`` and leaves at ``ring_out``.
  The block's segment is 69 bits, laid out in *cfp interface*, section
  Configuration registers.

Floorplan constraints on the top
================================

- Pins lie on the edges given in *cfp interface*, section Ports, on M4 and
  M5. The IQ pins face the clutter filter (west), the history pins the
  frame-memory controller (north) and the output pins the scan converter
  (east).
- Every third M7 track over the whole block is left free for the
  beamformer bus: the tracks at x = 0.016 + 0.192k um from the block's
  origin. The block draws routing obstructions on them, and no wire or via of
  the block, power included, lies there.
- The block's power pins are its M9 straps (VDD and VSS). The static drop
  was analysed with the chip's bumps modelled as 16 um pads at a 50 um pitch
  for each rail, fed as points across each pad on those straps. The top's
  own drop adds to the block's, so the 3% limit is shared between the
  levels.

Views
=====

All views of a release come from one routed database. ``make views`` builds
them under ``build/cfp/views``, from the final stage of the layout flow by
default. The make variables ``VIEWS_DB`` and ``VIEWS_GDS`` point it at
another database and its GDS.

.. table:: Hand-off views

   ================ ============================================================
   file             contents
   ================ ============================================================
   ``cfp.gds``      layout of the block with the standard cells and SRAMs merged
   ``cfp.lef``      abstract: die size, signal pins on M4 and M5, VDD and VSS
                    on M9, every layer in use blocked over the die
   ``cfp_ss.lib``   timing model at the slow corner (SS, 0.63 V, 100 C)
   ``cfp_ff.lib``   timing model at the fast corner (FF, 0.77 V, 0 C)
   ``cfp.v``        routed netlist, without fillers, decaps and taps
   ``cfp.spef``     parasitics of the routed netlist, from one extraction
   ``cfp.sdc``      functional constraints of the block
   ================ ============================================================

The build also checks the views before it ends:

- the abstract has the die's size and a pin with a shape for every port;
- each Liberty file reads back in OpenSTA with the same ports as the
  abstract, and ``clk_core`` is a clock pin in both;
- the clock-to-output of ``out_valid`` is smaller in the FF model than in
  the SS model. Both values, and the setup time of ``iq_valid``, are printed.

Notes on the timing models
--------------------------

- Each model is written with only its own corner's libraries loaded. With
  both corners in one session the fast model would carry the slow
  clock-to-output and hide hold misses at the top.
- No driving cell is counted into the models. Both are written from the
  functional constraints with their ``set_driving_cell`` lines left out, so
  the top must time the drivers of the ports, ``clk_core`` included, with its
  own cells and wires.
- The clock tree of the block is inside the model (``min_clock_tree_path``
  and ``max_clock_tree_path`` on each clock pin), with no source latency.
  The top's tree must allow for that latency.
- The derates of the functional constraints (0.95 early, 1.05 late, and 0.90
  and 1.10 on the SRAM cells) are already in the arcs. The top should not
  derate the cfp cell again.
- The models are in functional mode, with ``scan_en`` and ``test_mode`` at 0.
  These two ports have no arcs, and shift timing is not modelled. The
  ``scan_in`` ports keep the setup and hold checks of their flops.
- Exceptions with ``-to`` or ``-through`` are not carried into the models.
  An arc whose path crosses between ``clk_core`` and ``ring_clk`` can
  therefore be tighter than the block's own constraints.
- The SRAM model is typical only, and both corners read that one view. Any
  arc whose worst path starts or ends at an SRAM, or runs through one, is an
  estimate at both corners.
