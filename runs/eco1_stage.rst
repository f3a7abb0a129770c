ECO 1 on the release 1.2 layout
===============================

Functional ECO 1 masks the shadow-valid flag that the core samples with the
ring reset synchronizer's output, so that no order of the two resets lets the
core take the old shadow (*cfp: blood-flow decorrelation processor*, section
Functional ECO 1). It is made on release 1.2's routed database, which make
rebuilds from ``rtl/`` with the hash that ``eco/release_1_2_def.sha256``
holds, so nothing that the change does not need is moved or rerouted.

Synthesized difference
----------------------

The patched copy was synthesized with the released script. Outside the
configuration path its netlist differs from the released one only in how the
optimizer grouped logic (u_norm has 8,478 cells against 8,550, u_persist 3,621
against 3,642), so a netlist difference says nothing. Register by register
the two netlists differ at one register only::

    diagnosis: points that differ, with registers paired by name or behaviour (1): u_cfg_core.shadow_take$_DFFE_PP_:data
    Verdict: NOT-EQUIVALENT (exit 1)

The assertions of the lanes change no cell.

Cone copy
---------

``eco/cone_patch.py`` takes shadow_take's next-state cone from the patched
netlist and cuts it where the routed layout already carries the same signal,
found by simulating both netlists on the same 4,096 random values at every
register, macro and port. Five of the cone's inputs have twins in the layout
(shadow_take, the decoded state and acknowledge term and its complement,
shadow_valid and a leaf of the core reset tree), and the ring reset
synchronizer's output is taken from u_stage2 itself. What is left is two
cells::

    cone patch: 1 changed registers, 2 cells added, 1 cells removed, 0 new flops

The AND4 (``u_cfg_core.eco1_cell_1051``) combines the synchronizer output,
shadow_valid, the state term and the reset; the AO21
(``u_cfg_core.eco1_cell_1052``) holds shadow_take outside the capture. The
released AO32 ``u_cfg_core._1038_`` loses its only load and is swept, and its
output net goes with it.

Placement and routing
---------------------

Every released cell is locked. Each new cell takes the filler run nearest to
its connections in its row, one filler each, and detailed placement leaves it
there::

    eco: fillers FILLER_380_4515 make room for u_cfg_core.eco1_cell_1051
    eco: fillers FILLER_393_4503 make room for u_cfg_core.eco1_cell_1052
    eco: placed u_cfg_core.eco1_cell_1051 AND4x1_ASAP7_75t_L at 248.346 105.840
    eco: placed u_cfg_core.eco1_cell_1052 AO21x1_ASAP7_75t_L at 247.698 109.350

The wires of the ten nets that gained or lost a pin are taken off, and
incremental global routing and detailed routing wire them again with no
violation. The flow's fill, final report and GDS steps follow. The whole
stage, from the patched synthesis to the GDS, takes about two minutes.
``doc/eco1_cells.png`` shows the two cells, the swept cell's place and the
new wiring.

Targets and result
------------------

The targets were set in ``signoff/cfp_eco1.toml`` from the synthesized
difference before the layout run. Sign-off's frozen check measured them on
the ECO layout against the release 1.2 DEF:

============== ====== =======
figure         target result
============== ====== =======
cells_added    2      2
cells_removed  1      1
cells_resized  0      0
cells_moved    0      0
nets_rerouted  10     10
============== ====== =======

Ports, pins, pin order, outline, placement and clock tree are unchanged, the
swept AO32 aside. The worst slacks equal release 1.2's at the precision that
sign-off reports them (setup 0.014667 ns in func at SS, hold 0.000906 ns at
FF). The new cone's paths into shadow_take keep at least 251 ps of setup at
SS (from the core reset's third stage) and 52 ps of hold at FF (shadow_take
onto itself).

The mask works only if the ring reset reaches ``shadow_take`` before a core
released in the same overlap can sample it, at least 2.7 ns (the fifth
``clk_core`` edge) after the core's release. Sign-off does not time that
path, because it runs through the set arc of the synchronizer's second stage.
``make eco-set-arc`` times it with the set arcs enabled, on sign-off's
slow-corner parasitics of the ECO layout::

    89.0  151.0 v u_ring_reset_sync.u_stage2/QN (DFFASRHQNx1_ASAP7_75t_R)
     0.0  207.0 v u_cfg_core.shadow_take$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
          207.0   data arrival time

Not covered
-----------

- The stage stops on a patch that adds a flop, because it does not stitch
  new flops into the scan chains. ECO 1 adds none.
- The net matching is by simulation. A false match would be caught by
  sign-off's equivalence check of the ECO netlist against the patched
  synthesis, which passed, and by its RTL check.
