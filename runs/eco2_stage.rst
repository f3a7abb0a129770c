ECO 2 on the release 1.3 layout
===============================

Functional ECO 2 changes the configuration handshake so that it recovers from
a core reset of any length from 8 ``clk_core`` cycles, and holds the
ring-reset mask open in test mode (*cfp: blood-flow decorrelation processor*,
section Functional ECO 2). It is made on release 1.3's routed database, which
make rebuilds through release 1.2's flow and ECO 1's stage and checks against
the hash in ``eco2/release_1_3_def.sha256``. The clean rebuild of the closing
run matched that hash.

Synthesized difference
----------------------

ECO 2's RTL is ``rtl/`` with ECO 1's patch and ``eco2/rtl.patch`` applied in
turn. It was synthesized with the released script, and compared register by
register with ECO 1's synthesized netlist, without a constant on
``test_mode`` so that the mask's test-mode term shows::

    diagnosis: points that differ, with registers paired by name or behaviour (6): u_cfg_core.state[0]$_DFFE_PP_:data,
      u_cfg_core.shadow_take$_DFFE_PP_:data, u_cfg_core.req$_DFFE_PP_:data, u_cfg_ring.staged$_DFFE_PP_:data and 2 more
    Verdict: NOT-EQUIVALENT (exit 1)

The two more are ``u_cfg_ring.shadow_valid`` and the enable of the shadow's
clock gate ``u_cfg_ring.u_shadow_gate.u_icg``. ``state[1]`` keeps its next
state, since IDLE leads only to WAIT_ACK. The lanes' flag changes no cell: a
netlist synthesized with release 1.3's form of the flag is byte for byte the
one synthesized from ECO 2's RTL.

The report marks its list of differences as cut short even though it lists
all six that it found. ``eco/cone_patch.py`` now takes such a list as
complete when it holds every difference found; sign-off's equivalence check
of the result would catch a missed point. It also copies a clock gate's
enable cone, since the report names that point as the gate's input. ECO 1's
edits come out of the changed script byte for byte as before.

Cone copy
---------

Each changed cone was copied from ECO 2's netlist and cut where release
1.3's layout already carries the same signal::

    cone patch: 5 changed registers, 8 cells added, 8 cells removed, 0 new flops

The core's side takes five cells (two OA331, an OA21, an AO32 and an AND4) for
``state[0]``, ``req`` and ``shadow_take``, and replaces two released gates and
ECO 1's two cells. The ring's side takes an AND3 and two AO21 for ``staged``,
``shadow_valid`` and the gate's enable, and replaces four released gates. No
flop is added, so no scan chain changes, and the stage's stop on a new flop
did not apply.

Placement and routing
---------------------

Every released cell is locked, and each new cell takes the filler run nearest
to its connections::

    eco: fillers FILLER_394_4513 FILLER_394_4519 make room for u_cfg_core.eco2_cell_1059
    eco: placed u_cfg_core.eco2_cell_1058 OA21x2_ASAP7_75t_L at 248.508 98.550
    eco: placed u_cfg_ring.eco2_cell_0731 AO21x1_ASAP7_75t_L at 251.316 104.760
    [INFO DRT-0199]   Number of violations = 0.
    eco: routed

The OA21 lands about 11 um below the other core cells, at the centre of its
inputs' drivers, which include a scan-enable buffer; its path keeps 274 ps of
setup. Eight nets lost every pin and were removed. Incremental global and
detailed routing wired the 41 nets that gained or lost a pin with no
violation, and the flow's fill, final report and GDS steps followed. From
ECO 2's RTL to the GDS the stage takes about four and a half minutes: 46 s
for synthesis and the difference, 2.5 minutes for the cone copy and 72 s for
the layout. ``doc/eco2_cells.png`` shows the cells, the swept cells' places
and the new wiring (``make eco2-picture``).

Targets and result
------------------

The targets were set in ``signoff/cfp_eco2.toml`` from the cone patch before
the layout run. Sign-off's frozen check measured them against release 1.3's
DEF:

============== ====== =======
figure         target result
============== ====== =======
cells_added    8      8
cells_removed  8      8
cells_resized  0      0
cells_moved    0      0
nets_rerouted  41     41
============== ====== =======

Ports, pins, pin order, outline, placement and clock tree are unchanged, the
eight swept cells aside. The worst slacks equal release 1.3's at the
precision that sign-off reports them (setup 0.014667 ns in func at SS, hold
0.000906 ns at FF), and so do power (149.9 mW) and IR drop (1.48% VDD, 1.64%
VSS).

The new cones as sign-off's timer reads them (``make eco2-cone-paths``)::

    cone: SS setup u_cfg_core.state[0]$_DFFE_PP_/D +379.3 ps from u_cfg_core.state[1]$_DFFE_PP_/QN
    cone: SS setup u_cfg_core.req$_DFFE_PP_/D +214.7 ps from u_core_reset_sync.held_n$_DFF_P_/QN
    cone: SS setup u_cfg_core.shadow_take$_DFFE_PP_/D +274.5 ps from u_core_reset_sync.held_n$_DFF_P_/QN
    cone: SS setup u_cfg_ring.staged$_DFFE_PP_/D +11667.1 ps from ring_load
    cone: SS setup u_cfg_ring.shadow_valid$_DFFE_PP_/D +19653.4 ps from u_ring_reset_sync.held_n$_DFF_P_/QN
    cone: SS setup u_cfg_ring.u_shadow_gate.u_icg/ENA +19557.0 ps from u_ring_reset_sync.held_n$_DFF_P_/QN
    cone: FF hold u_cfg_core.state[0]$_DFFE_PP_/D +43.5 ps from u_cfg_core.u_ack_sync.q$_DFF_P_/QN
    cone: FF hold u_cfg_core.req$_DFFE_PP_/D +50.4 ps from u_cfg_core.state[1]$_DFFE_PP_/QN
    cone: FF hold u_cfg_core.shadow_take$_DFFE_PP_/D +50.5 ps from u_cfg_core.shadow_take$_DFFE_PP_/QN
    cone: FF hold u_cfg_ring.staged$_DFFE_PP_/D +57.7 ps from u_cfg_ring.staged$_DFFE_PP_/QN
    cone: FF hold u_cfg_ring.shadow_valid$_DFFE_PP_/D +44.7 ps from u_cfg_ring.u_req_sync.q$_DFF_P_/QN
    cone: FF hold u_cfg_ring.u_shadow_gate.u_icg/ENA +101.7 ps from u_cfg_ring.u_req_sync.q$_DFF_P_/QN

A first version of this report ran its own session of the open timer on
sign-off's parasitics. It read the ring ports' input delays against their
reference pin otherwise than sign-off does and showed -3.9 ps of hold from
``ring_load`` into ``staged``, which sign-off does not have. The report now
takes sign-off's own slack rows.

The ring reset's path through the synchronizer's set arc into
``shadow_take``, which sign-off does not time, is 222.6 ps at SS with the set
arcs enabled (``make eco2-set-arc``), against 207.0 ps on release 1.3 and the
2.7 ns that the mask needs.

Checks seen to fail
-------------------

- The start check against a spoilt hash::

      build/eco1/final/cfp.def: FAILED
      sha256sum: WARNING: 1 computed checksum did NOT match

- The cone copy on a copy of the difference report that claims one
  difference more than it lists::

      cone patch: FAIL, the equivalence report gives no complete list of differences

- The cone report on endpoints that the shell had mangled (an unquoted
  ``$_DFFE_PP_``): each endpoint printed as missing and the target failed.

Not covered
-----------

- The net matching is by simulation. A false match would be caught by
  sign-off's equivalence check of the ECO netlist against ECO 2's RTL, which
  passed, and by its RTL check.
- The set-arc path is timed by the open timer alone, on sign-off's slow-corner
  parasitics, and is not a sign-off figure.
