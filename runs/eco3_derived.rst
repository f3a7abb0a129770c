ECO 3 derived from synthesis
============================

Release 2.1's cone (``eco/eco3_cone.json``) was written by hand in the spare
mix. This run derives the same change's cone from synthesis instead, maps
and routes it on release 2.0's layout in a folder of its own, and proves it.
It answers whether the stage can take a change that nobody has written in
the mix, and what that costs against the hand-written cone. Release 2.1 is
not changed by it. The figures below come from the derivation of
``57ff073``, from release 2.0's layout and ECO 3's synthesized netlist
as make rebuilds them. The derivation's method is in *cfp: blood-flow
decorrelation processor*, section Metal-only ECOs.

Derivation
----------

``make eco3-derive`` runs ``eco/derive_cone.py`` on the synthesized netlist
of the patched RTL and release 2.0's routed DEF::

    derive_cone: changed u_cfg_core.req, u_cfg_core.state[1]; new u_cfg_core.ack_fresh
    derive_cone: synthesized cone 10 cells; 11 nets taken from the layout, 11 of them confirmed over their whole support
    derive_cone: 4 spare gates (AO21x1_ASAP7_75t_L, AO21x1_ASAP7_75t_L, AO32x1_ASAP7_75t_L, INVx2_ASAP7_75t_L),
                 1 spare flops, 2 pins moved, 0 gates left dead
    derive_cone: edited layout equal to the synthesized netlist on the random words at 20160 registers and 24 outputs

- The changed registers are those of the hand-written cone: ``req`` and
  ``state[1]`` take new next states, and ``ack_fresh`` is new. Synthesis
  also keeps ``wr_last`` of lanes 1 to 5, which the layout lacks: their
  outputs reach no register, SRAM or port (the top uses lane 0's alone), and
  the flow removed them. The derivation finds them without a load and leaves
  them out.
- Each changed register first gets the search for one spare gate on one pin
  of its existing data cone. Both were found:

  - ``req``: an AO21 ``(rst & ack_fresh) | u_cfg_core._0667_`` on input C1
    of the OA331 ``u_cfg_core._1062_``, in place of the reset net
    (``_0667_`` is the cone's ``~(WAIT_ACK & ack)``);
  - ``state[1]``: an AO21 ``(y & ack_fresh) | u_cfg_core._0664_`` on input
    B2 of the AO32 ``u_cfg_core._1054_``, in place of ``y``, the pin that the
    hand-written cone also takes.

- The new flag's next state is covered from the synthesized cone: one AO32
  ``rst & ack & ~req | rst & ack_fresh``, the hand-written cone's. The INV on
  the flag's QN serves all three gates, since at equal cost an inverter on an
  input, which later gates share, is chosen over one on an output.
- Of the synthesized cone's 10 cells, every net that the layout already
  carries (11) was confirmed over every value of its support before it was
  taken. Before the cone is written, the layout with it applied is evaluated
  on the same 4,096 random words, and every register's next state and every
  output but ``scan_out`` equal the synthesized netlist's.
- Given release 2.0's own synthesized netlist, the derivation stops with
  ``no register's next state differs`` (exit 1).

Mapping and routing
-------------------

``eco/spare_eco.py`` took the derived cone unchanged. ECO 3's five spares
stay taken (``eco/spares_used.txt``), so group 71's come first::

    spare_eco: eco3d_n2     -> spare_g71_invx2_1    INVx2_ASAP7_75t_L    worst driver or load  3.32 um
    spare_eco: eco3d_g1     -> spare_g71_ao32x1_1   AO32x1_ASAP7_75t_L   worst driver or load  3.64 um
    spare_eco: eco3d_p3     -> spare_g71_ao21x1_1   AO21x1_ASAP7_75t_L   worst driver or load  3.73 um
    spare_eco: eco3d_p4     -> spare_g71_ao21x1_2   AO21x1_ASAP7_75t_L   worst driver or load  3.81 um
    spare_eco: ack_fresh    -> spare_g71_sdfhx1_1   SDFHx1_ASAP7_75t_R   worst driver or load 11.50 um
    spare_eco: chain 14 (1248 flops): u_persist.hist_avail[0]$_DFFE_PP_ -> spare_g71_sdfhx1_1 -> u_persist.hist_avail[2]$_DFFE_PP_
    spare_eco: clock of ack_fresh: clknet_leaf_95_clk_core, nearest sink 1.35 um
    spare_eco: 16 nets to reroute, 5 of them new

The metal-only session (``make eco3-derived``, the same ``eco/metal_eco.tcl``
as ECO 3) found the cells unchanged and routed with 0 violations; fill, the
final report and the GDS followed. The flow's report gave ECO 3's worst
slacks: +9.59 ps setup and +8.18 ps hold.

Proof and sign-off checks
-------------------------

- The routed netlist against release 2.1's ECO netlist (both without
  ``scan_out``, registers compared after the reset, ``scan_en`` and
  ``test_mode`` at 0): ``EQUIVALENT (exit 0)``.
- The same proof with one pin of the derived cone spoilt (the flag's next
  state on ``~state[1]`` in place of ``~req``, in a scratch folder):
  ``NOT-EQUIVALENT (exit 1)``, a difference at ``iq_ready`` in frame 32,
  with the new flop named as the suspect cell.
- ``make eco3-derived-signoff``, sign-off's own checks on the derived layout
  with the patched RTL (``signoff run signoff/cfp_eco3.toml -D
  build=build/eco3_derived/view --only
  equiv,structure,slack,electrical,clocks,routing``):
  ``SIGNOFF PARTIAL cfp_eco3 (not signed off): 6 passed``, each of the six
  passing: equivalence with the patched RTL (6 of 6), structure (6 of 6),
  slack (42 of 42), electrical rules (13 of 13), clocks (16 of 16) and
  routing (6 of 6), in 29 minutes at ``-j 6``. Its figures: setup +12.4 ps,
  hold +3.8 ps, wire length 722,880 um.

.. table:: Timing of the changed paths, func mode, sign-off (ps)

   ========================================= ============== ==============
   path                                      hand-written   derived
   ========================================= ============== ==============
   setup into ``req``, SS                    +210.3         +202.2
   setup into ``state[1]``, SS               +271.1         +263.1
   setup into the flag, SS                   +422.0         +430.5
   hold into the flag's SI, FF               +23.1          +23.0
   hold out of the flag, FF                  +28.7          +29.3
   hold into the flag's D, FF                +43.2          +43.4
   worst setup, SS / worst hold, FF          +12.4 / +3.8   +12.4 / +3.8
   ========================================= ============== ==============

Against the hand-written cone
-----------------------------

.. table:: Cones of ECO 3 on release 2.0's layout

   ===================== ======================= ======================= ===========================
   figure                hand-written (2.1)      derived                 derived, whole data cones
   ===================== ======================= ======================= ===========================
   spare gates           4 (INV, AO32, 2 OA21)   4 (INV, AO32, 2 AO21)   10, and a TIEHI
   spare flops           1                       1                       1
   nets rerouted         17 (5 new)              16 (5 new)              35 (12 new)
   gates left dead       0                       0                       3, inputs tied low
   pins moved            ``_1054_/B2``,          ``_1054_/B2``,          the data pins of ``req``
                         ``_1062_/A1``           ``_1062_/C1``           and ``state[1]``
   ===================== ======================= ======================= ===========================

The derived cone is as small as the hand-written one. Release 2.1 keeps the
hand-written cone, which sign-off signed off; the derived layout was not
given the release's other checks (DRC, LVS, benches on its netlist, the
stage goals).

The last column is the derivation's first form, which replaced the whole
data cone of each changed register (``d71d78c``): it took group 70 and 71's
spares and one of group 66, 17.7 and 19.8 um from their loads for two of
them, and left three FSM gates dead with 16 pins tied low. It routed with 0
violations, was proved ``EQUIVALENT`` against release 2.1's netlist and
``NOT-EQUIVALENT`` with one pin spoilt, and passed the same six sign-off
checks (setup +12.4 ps, hold +3.8 ps). The search for one gate on one pin
was added after it.

A second change
---------------

``make derive-check`` gives the derivation a change in another module and
clock domain: ``eco/derive_check.patch`` makes the ring's ``load_count``
saturate at 255. It is no change of the design and is never released. The
patched copy is synthesized with the same script, and the routed result is
proved against that synthesized netlist (same job as above)::

    derive_cone: changed u_cfg_ring.load_count[0] ... u_cfg_ring.load_count[7]; new none
    derive_cone: synthesized cone 12 cells; 18 nets taken from the layout, 18 of them confirmed over their whole support
    derive_cone: 12 spare gates (AO21x1 x5, AO22x1 x2, INVx2 x2, NAND2x1, OA331x1 x2), 0 spare flops, 8 pins moved, 0 gates left dead
    derive_cone: edited layout equal to the synthesized netlist on the random words at 20159 registers and 24 outputs
    spare_eco: 36 nets to reroute, 13 of them new

- Six of the eight bits take one gate on one pin of their counter logic;
  bits 0 and 5 take their whole data cones, which share two OA331 and an
  INV.
- Routing: 0 violations. Proof: ``EQUIVALENT (exit 0)``.
- Its first run was ``NOT-EQUIVALENT (exit 1)``: a difference at
  ``out_data[1]`` in frame 98, after 19 minutes. That form covered whole data
  cones only, and had tied the inputs of ``u_cfg_ring._0706_``, an INV whose
  only load was a gate left dead, although the new cone takes its output for
  ``load_count[7]``: the dead-logic pass did not count the cone's own inputs
  as loads. It now does, and the check of the edited layout was added; on
  that run's cone it names ``load_count[7]``'s next state. With whole data
  cones and the fix, the change took 12 gates and 51 nets and was proved
  ``EQUIVALENT`` in 142 s.
