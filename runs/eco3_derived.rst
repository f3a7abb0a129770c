ECO 3 derived from synthesis
============================

Release 2.1's cone (``eco/eco3_cone.json``) was written by hand in the spare
mix. This run derives the same change's cone from synthesis instead, maps
and routes it on release 2.0's layout in a folder of its own, and proves it.
It answers whether the stage can take a change that nobody has written in
the mix, and what that costs against the hand-written cone. Release 2.1 is
not changed by it. ECO 3's derived layout was made, proved and checked by
sign-off with the derivation of ``d71d78c``; at ``bd87484``, which mends the
fault that the second change found, its cone and edits come out byte for
byte the same and make routes nothing again. The second change ran at
``bd87484``. Both start from release 2.0's layout and use ECO 3's
synthesized netlist as make rebuilds them.

Derivation
----------

``make eco3-derive`` runs ``eco/derive_cone.py`` on the synthesized netlist
of the patched RTL and release 2.0's routed DEF (method: *cfp: blood-flow
decorrelation processor*, section Metal-only ECOs)::

    derive_cone: changed u_cfg_core.req, u_cfg_core.state[1]; new u_cfg_core.ack_fresh
    derive_cone: synthesized cone 10 cells; 11 nets taken from the layout, 11 of them confirmed over their whole support
    derive_cone: 10 spare gates (AND4x1_ASAP7_75t_L, AND4x1_ASAP7_75t_L, AO21x1_ASAP7_75t_L, AO22x1_ASAP7_75t_L,
                 AO32x1_ASAP7_75t_L, AO32x1_ASAP7_75t_L, INVx2_ASAP7_75t_L, INVx2_ASAP7_75t_L, NOR2x1_ASAP7_75t_L,
                 OA331x1_ASAP7_75t_L), 1 spare flops, 2 pins moved, 3 gates left dead
    derive_cone: edited layout equal to the synthesized netlist on the random words at 20160 registers and 24 outputs

- The changed registers are those of the hand-written cone: ``req`` and
  ``state[1]`` take new next states, and ``ack_fresh`` is new.
- Synthesis also keeps ``wr_last`` of lanes 1 to 5, which the layout lacks:
  their outputs reach no register, SRAM or port (the top uses lane 0's
  alone), and the flow removed them. The derivation finds them without a
  load and leaves them out.
- Of the synthesized cone's 10 cells, every input net that the layout
  already carries (11 nets, among them the reset through ``rebuffer4611``
  and ``ack_sync`` through the complement on ``u_cfg_core._0663_``) was
  confirmed over every value of its support before it was taken.
- Its first runs stopped on three faults, each mended before this one: a
  random-word match of a seam clock gate's enable with the inverted reset,
  which the exhaustive comparison refuted (the derivation now tries the next
  candidate, and takes none that fails); a 5-input AO221 that no single spare
  matches (cells are now broken into AND, OR, XOR and NOT before the cuts);
  and the five ``wr_last`` registers above, first taken as new.
- Given release 2.0's own synthesized netlist, the derivation stops with
  ``no register's next state differs`` (exit 1).
- Before it writes the cone, the derivation applies it to its reading of the
  layout (new gates and flop, moved pins, tied pins) and evaluates that on
  the same random words: every register's next state and every output but
  ``scan_out`` must equal the synthesized netlist's. This check was added
  after the second change below, where it names the fault that the proof had
  found.

Mapping and routing
-------------------

``eco/spare_eco.py`` took the derived cone unchanged. ECO 3's five spares
stay taken (``eco/spares_used.txt``), so the nearest free ones of groups 70
and 71 come first, and group 66 gives the second AO32::

    spare_eco: eco3d_g1     -> spare_g71_and4x1_1   AND4x1_ASAP7_75t_L   worst driver or load  3.73 um
    spare_eco: eco3d_g2     -> spare_g71_ao21x1_1   AO21x1_ASAP7_75t_L   worst driver or load  4.08 um
    spare_eco: eco3d_g3     -> spare_g71_oa331x1_1  OA331x1_ASAP7_75t_L  worst driver or load  4.32 um
    spare_eco: eco3d_g4     -> spare_g71_nor2x1_1   NOR2x1_ASAP7_75t_L   worst driver or load  5.83 um
    spare_eco: eco3d_n6     -> spare_g71_invx2_1    INVx2_ASAP7_75t_L    worst driver or load  2.11 um
    spare_eco: eco3d_g5     -> spare_g71_ao32x1_1   AO32x1_ASAP7_75t_L   worst driver or load  4.02 um
    spare_eco: eco3d_g7     -> spare_g71_invx2_2    INVx2_ASAP7_75t_L    worst driver or load 17.66 um
    spare_eco: eco3d_g8     -> spare_g70_and4x1_1   AND4x1_ASAP7_75t_L   worst driver or load  4.70 um
    spare_eco: eco3d_g9     -> spare_g71_ao22x1_1   AO22x1_ASAP7_75t_L   worst driver or load  2.32 um
    spare_eco: eco3d_g10    -> spare_g66_ao32x1_1   AO32x1_ASAP7_75t_L   worst driver or load 19.76 um
    spare_eco: ack_fresh    -> spare_g70_sdfhx1_2   SDFHx1_ASAP7_75t_R   worst driver or load 13.85 um
    spare_eco: chain 14 (1248 flops): u_persist.hist_avail[0]$_DFFE_PP_ -> spare_g70_sdfhx1_2 -> u_persist.hist_avail[2]$_DFFE_PP_
    spare_eco: clock of ack_fresh: clknet_leaf_95_clk_core, nearest sink 0.65 um
    spare_eco: 35 nets to reroute, 12 of them new

- The OA331 has C1 tied high, so group 71's spare TIEHI drives a new net.
- The moved data pins leave three gates of the FSM without a load
  (``u_cfg_core._1054_``, ``_1061_``, ``_1062_``). Their 16 input pins went
  to the tie-low net of group 70 or 71, 4.4 to 4.7 um away, and their outputs
  stay open.
- The metal-only session (``make eco3-derived``, the same
  ``eco/metal_eco.tcl`` as ECO 3) found the cells unchanged, routed with 0
  violations, and fill, the final report and the GDS followed. The flow's
  report gave the same worst slacks as ECO 3's layout: +9.59 ps setup and
  +8.18 ps hold.

Proof and sign-off checks
-------------------------

- The routed netlist against release 2.1's ECO netlist (both without
  ``scan_out``, registers compared after the reset, ``scan_en`` and
  ``test_mode`` at 0): ``EQUIVALENT (exit 0)``.
- The same proof with one pin of the derived cone spoilt (the flag's next
  state on ``~state[1]`` in place of ``~req``, in a scratch folder):
  ``NOT-EQUIVALENT (exit 1)``, a difference at ``iq_ready`` in frame 32, with
  ``req`` and ``state[1]``'s data named.
- ``make eco3-derived-signoff``, sign-off's own checks on the derived layout
  with the patched RTL (``signoff run signoff/cfp_eco3.toml -D
  build=build/eco3_derived/view --only
  equiv,structure,slack,electrical,clocks,routing``):
  ``SIGNOFF PARTIAL cfp_eco3 (not signed off): 6 passed``, each of the six
  passing: equivalence with the patched RTL (6 of 6), structure (6 of 6),
  slack (42 of 42), electrical rules (13 of 13), clocks (16 of 16) and
  routing (6 of 6), in 26 minutes at ``-j 6``. Its figures: setup +12.4 ps,
  hold +3.8 ps, wire length 722,950 um.

.. table:: Timing of the changed paths, func mode, sign-off (ps)

   ========================================= ============== ==============
   path                                      hand cone      derived cone
   ========================================= ============== ==============
   setup into ``req``, SS                    +210.3         +241.8
   setup into ``state[1]``, SS               +271.1         +295.1
   setup into the flag, SS                   +422.0         +362.6
   hold into the flag's SI, FF               +23.1          +23.0
   hold out of the flag, FF                  +28.7          +30.7
   hold into the flag's D, FF                +43.2          +56.5
   worst setup, SS / worst hold, FF          +12.4 / +3.8   +12.4 / +3.8
   ========================================= ============== ==============

A second change
---------------

``make derive-check`` gives the derivation a change in another module and
clock domain: ``eco/derive_check.patch`` makes the ring's ``load_count``
saturate at 255. It is no change of the design and is never released. The
patched copy is synthesized with the same script, and the routed result is
proved against that synthesized netlist (same job as above)::

    derive_cone: changed u_cfg_ring.load_count[0] ... u_cfg_ring.load_count[7]; new none
    derive_cone: synthesized cone 12 cells; 18 nets taken from the layout, 18 of them confirmed over their whole support
    derive_cone: 12 spare gates (AO22x1 x6, AO32x1 x2, INVx2, NOR2x1, OA331x1 x2), 0 spare flops, 8 pins moved, 6 gates left dead
    derive_cone: edited layout equal to the synthesized netlist on the random words at 20159 registers and 24 outputs
    spare_eco: 51 nets to reroute, 13 of them new

- The spares lie 11.0 to 28.4 um from their drivers and loads (groups 21,
  66, 67, 70, 71 and 77; ECO 3's five stay taken), one TIEHI of group 70 is
  used, and 30 input pins of six dead gates are tied low.
- Routing: 0 violations. The flow's report: +9.59 ps setup, +8.11 ps hold.
- Proof: ``EQUIVALENT (exit 0)`` in 142 s. The whole target took 3 min 16 s
  after synthesis.
- Its first run was ``NOT-EQUIVALENT (exit 1)``: a difference at
  ``out_data[1]`` in frame 98, after 19 minutes. The derivation had tied the
  inputs of ``u_cfg_ring._0706_``, an INV whose only load was a gate left
  dead, although the new cone takes its output for ``load_count[7]``: the
  dead-logic pass did not count the cone's own inputs as loads. It now does,
  and the check of the edited layout above was added; on the first run's
  cone it names ``load_count[7]``'s next state. With the fix, ECO 3's
  derived cone and edits are byte for byte the same as before, so the ECO 3
  results above stand.

Against the hand-written cone
-----------------------------

.. table:: The two cones on release 2.0's layout

   ============================= ======================= =============================
   figure                        hand-written cone       derived cone
   ============================= ======================= =============================
   spare gates                   4 (INV, AO32, 2 OA21)   10, and a TIEHI
   spare flops                   1                       1
   nets rerouted                 17 (5 new)              35 (12 new)
   gates left dead               0                       3, inputs tied low
   existing pins moved           2 (gate inputs)         2 (register data pins)
   ============================= ======================= =============================

The derived cone is larger because synthesis rebuilds the FSM's next-state
logic for ``req`` and ``state[1]`` as a whole, where the hand-written cone
gates two nets inside the existing logic. The derivation only replaces whole
data cones of registers, and does not look for a smaller patch at a point
inside them. Release 2.1 keeps the hand-written cone, which needs 5 spares
against 12 and half the rerouted nets. The derived layout was not given the
release's other checks (DRC, LVS, benches on its netlist, the stage goals,
whose 17-net bound is the hand-written cone's).
