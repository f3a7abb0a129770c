ECO 3 on the release 2.0 layout
===============================

ECO 3 adds the fresh-acknowledge flag to the configuration handshake, so that
a ``ring_load`` before a short core reset's release reaches the first group
after it (*Design review*, sixth round, H1, and *cfp: blood-flow
decorrelation processor*, section Configuration). It is the first metal-only
change: five spare cells of release 2.0 are wired into the logic, and no
cell is added, removed, resized or moved. The stage starts from release
2.0's routed database as make rebuilds it, and checks its DEF against
``eco/release_2_0_def.sha256`` first.

Cone
----

``eco/eco3.patch`` adds the flag to a copy of ``rtl/``. Its cone was written
by hand in the spare mix, on release 2.0's netlist, where the handshake FSM
is ``state[1:0]`` (IDLE 00, WAIT_ACK 01, CAPTURE 10, WAIT_RELEASE 11) and each
flop has only a QN output:

- the flag, a spare SDFHx1, with an INV on its QN for the true value;
- its next state, ``rst & ack & ~req | rst & ack_fresh``, one AO32;
- ``state[1]``'s path into CAPTURE, gated by the flag: an OA21
  ``(state[1] | ack_fresh) & y`` in place of ``y`` on the AO32 that feeds
  ``state[1]``, where ``y`` is ``(state[1] | state[0]) & rst``;
- ``req``'s hold term, dropped on a stale acknowledge: an OA21
  ``(~(WAIT_ACK & ack) | ack_fresh) & req`` in place of ``req`` on input A1
  of the OA331 that feeds ``req``.

``state[0]``, ``shadow_take`` and the rest keep their logic, since a stale
acknowledge leads to IDLE, whose code shares ``state[0]`` with CAPTURE. No
gate loses its last load, so no logic becomes dead. The first plan put the
request gate on the OA331's B1 input. Its other B inputs are high in
WAIT_ACK, so the gate did nothing there and the core would have hung with
its request high. Working the next-state table through before the cone was
written found this, and the review found it in the plan as well (*Design
review*, eighth round, J1). Sign-off's equivalence check proves the layout's
netlist against the synthesized patched RTL, which also proves the hand-made
cone.

Mapping
-------

``eco/spare_eco.py`` maps each element onto the nearest free spare of its
type, aiming at the centre of the cells it connects to, and writes the edits,
the new chain list and the list of used spares (``make eco3-map``)::

    spare_eco: fresh        -> spare_g70_invx2_1    INVx2_ASAP7_75t_L    worst driver or load  3.32 um
    spare_eco: fresh_next   -> spare_g70_ao32x1_1   AO32x1_ASAP7_75t_L   worst driver or load  4.24 um
    spare_eco: capture      -> spare_g71_oa21x2_1   OA21x2_ASAP7_75t_L   worst driver or load  3.46 um
    spare_eco: request      -> spare_g70_oa21x2_1   OA21x2_ASAP7_75t_L   worst driver or load  3.56 um
    spare_eco: ack_fresh    -> spare_g70_sdfhx1_1   SDFHx1_ASAP7_75t_R   worst driver or load 12.04 um
    spare_eco: chain 14 (1248 flops): u_persist.hist_avail[0]$_DFFE_PP_ -> spare_g70_sdfhx1_1 -> u_persist.hist_avail[2]$_DFFE_PP_
    spare_eco: clock of ack_fresh: clknet_leaf_95_clk_core, nearest sink 0.81 um
    spare_eco: 17 nets to reroute, 5 of them new

.. table:: Mapping (Manhattan distances between cell centres, um)

   ============ ====================== ============================================ ==========================
   element      spare                  inputs: driver and distance                  output: loads
   ============ ====================== ============================================ ==========================
   ack_fresh    spare_g70_sdfhx1_1     D from the AO32 1.7, SI from                 INV 3.3, chain 14's next
                (SDFHx1, RVT)          ``hist_avail[0]`` 12.0, CLK leaf 95 0.8      flop 10.7
   fresh        spare_g70_invx2_1      the flag 3.3                                 AO32 1.6, OA21 2.1
   fresh_next   spare_g70_ao32x1_1     ``ack`` 3.3, ``req`` QN 3.1, the INV 1.6,    the flag 1.7
                                       reset buffer 4.2
   capture      spare_g71_oa21x2_1     ``state[1]`` 2.8, the INV 2.1, ``y`` 3.5     ``state[1]``'s AO32 2.6
   request      spare_g70_oa21x2_1     ``WAIT_ACK & ack`` 3.0, the INV 2.1,         ``req``'s OA331 2.9
                                       ``req`` 3.6
   ============ ====================== ============================================ ==========================

The handshake's flops are in chain 13, the longest (1,248), so the flag joins
the nearest pair of consecutive flops on root-clock leaves in a shorter
chain: chain 14 grows from 1,247 to 1,248, and the shift count stays 1,248.
The flag's SE comes from the next flop's SE net (``net4259``, true
polarity). Its clock is ``clknet_leaf_95_clk_core``, the ungated leaf of the
FSM flops, and its reset term is ``net4600``, the buffered core reset after
the synchronizer's test mux. The new chain list has the flag in chain 14,
whose inversion count changes by one. The scan shift check passes on the ECO
netlist with it and fails with release 2.0's list ("17 chains did not shift
cleanly").

Edits and routing
-----------------

``eco/metal_eco.tcl`` runs on a copy of release 2.0's database after fill.
It cuts each spare pin off its group's tie net and connects it, moves the two
FSM pins, and stops if any cell changed master, place or orientation.
Incremental global and detailed routing then take up the nets whose pins
changed::

    eco: new net eco3_fresh_n
    eco: new net eco3_capture
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    eco: routed

From the patched RTL to the GDS the stage takes 1 minute 46 seconds, most of
it synthesis and the flow's GDS step. ``doc/eco3_cells.png`` shows the five
spares (red) and the wires of the nets that gained a pin (``make
eco3-picture``).

Three things failed first:

- The first session stopped at the first edit ("Attempt to disconnect term A
  of dont_touch instance spare_g70_invx2_1"). The session now lifts
  ``dont_touch`` on the instance and nets of each edit and sets it again.
- The first routed trial removed the touched nets' wires before routing, as
  the earlier base-layer stage did. The detailed router then ripped up one
  neighbouring net (``u_cfg_core._0302_``) to clear its violations, and 18
  nets changed against 17 predicted. Left in place, the old wires are taken
  up by incremental routing, and exactly the 17 nets change.
- The mapping's DEF reader missed the timing buffers, whose component lines
  carry a ``SOURCE`` attribute, so the reset buffer was left out of the
  distances. Every component is read now. The picks did not change.

Targets and result
------------------

The targets were set in ``signoff/cfp_eco3.toml`` from the mapping's cone
report before the layout run. Sign-off's frozen check measured them against
release 2.0's DEF in the recording run (run record *Release 2.1*):

.. table:: ECO 3 targets

   ================= ====== =====================================================
   figure            target result
   ================= ====== =====================================================
   cells added       0      0
   cells removed     0      0
   cells resized     0      0
   cells moved       0      0
   nets rerouted     ≤ 17   17 (5 new, 10 that gained or lost a pin, both tie
                            nets)
   ================= ====== =====================================================

The frozen check found 0 changes to the base layers, ports, pins, pin order
and outline, and sign-off asked for no exception.

.. table:: Slack at the changed endpoints (ps; sign-off's cfp and cfp_eco3 runs of the recording run)

   ====================================== ============ ========== ==========
   endpoint                               check        release    ECO 3
                                                       2.0
   ====================================== ============ ========== ==========
   ``u_cfg_core.req`` D                   setup, SS    +237.0     +210.3
   ``u_cfg_core.state[1]`` D              setup, SS    +295.8     +271.1
   flag D                                 setup, SS    (spare)    +422.0
   flag SI, from ``hist_avail[0]``        hold, FF     (spare)    +23.1
   ``hist_avail[2]`` SI                   hold, FF     +28.7      +28.7
                                                       (from
                                                       ``[0]``)   (from the
                                                                  flag)
   flag D, from ``req``                   hold, FF     (spare)    +43.2
   ``u_cfg_core.state[1]`` D              hold, FF     +58.7      +58.4
   ====================================== ============ ========== ==========

The review estimated about 21 ps of hold at FF out of a joined RVT spare
flop (specification, section Spare cells). Routed, the flag launches into
the next flop's SI with +28.7 ps, and its own SI takes +23.1 ps, both above
the flow's 8 ps margin, so no spare buffer was needed. The block's worst
hold (+3.8 ps) and setup (+12.4 ps) paths are those of release 2.0 and did
not move.

Not done
--------

- The cone was remapped by hand. The stage does not find the difference or
  map a synthesized cone onto the mix by itself.
- The stage has no step that puts a spare BUFx2 on a hold path. ECO 3 did
  not need one.
