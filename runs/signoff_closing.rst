Closing sign-off run
====================

The closing run was made from a clean checkout of commit ``622d86e`` with an
empty build folder, by ``make signoff SIGNOFF_ARGS="--record -j 12"``. The
layout came out byte for byte as the development layout of commit ``8021a03``
(same DEF), 7 minutes from synthesis to GDS, and the sign-off command took 35
minutes. The verdict line read::

    SIGNOFF PASS cfp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Results
-------

=========== ======= =========================================================
check       verdict figure
=========== ======= =========================================================
slack       PASS    42 of 42; setup +11.5 ps (func SS), +159 ps (shift SS);
                    hold +2.0 ps (FF, both modes), +16.4 ps (SS)
clocks      PASS    16 of 16
sdc         PASS    21 of 21, with the scan ports' functional-mode entries
constrained PASS    19 of 19
exceptions  PASS    3 of 3
electrical  PASS    13 of 13
crossings   PASS    7 of 7
equiv, rtl  PASS    6 of 6, 7 of 7
gatesim     PASS    24 of 24
bench       PASS    16 of 16
coverage    PASS    3 of 3
mutants     PASS    29 of 30 caught over all modules, 19 of 20 in control
power       PASS    183.8 mW on the workload (estimate)
ir          PASS    1.70% on VDD, 1.54% on VSS (estimate)
routing,    PASS    6 of 6, 3 of 3, 7 of 7
drc, lvs
goals       PASS    2 of 2 (die area 65,973 um², frozen outline 65,974)
=========== ======= =========================================================

Lock, design, size (75,115 synthesized cells against the planned 85,000),
placement, structure, grid, macros, corners and parasitics passed as well,
and the run wrote its figures to ``runs/signoff.csv``.

Own checks on the same layout, run by ``make signoff`` after the command,
all passed:

- latency: 58,368 pixels of four runs, all 35 cycles
- four-state reset: ``iq_ready``, ``hb_ready`` and ``out_valid`` known in
  8,054 clk_core cycles, ``ring_out`` in 268 ring_clk cycles
- stage fill: every computing stage at least 408 ps, lowest p12 at 514 ps
  (75.5%)
- Vt: SLVT 15.66% of 83,007 cells
- M7: no shape on the 1,583 reserved tracks
- fanout: worst 29 leaf sinks
- scan shift: 17 chains shifted for 1,449 cycles with no mismatch, lengths
  1,248 or 1,249 on clk_core and 203 on ring_clk
- floorplan: outline, utilization, macros, keep-outs, pins, scan chains and
  routing layers, 7 passed

Five worst setup paths
----------------------

At SS in the functional mode. Each is a multiplier or squarer compressed and
summed in one pipeline stage, about 600 ps of clock-to-output and logic with
short wires, so the array's depth limits it rather than placement.

====================================== ====================================== ======== =========
Start                                  End                                    Slack    Logic ps
====================================== ====================================== ======== =========
``g_lane[0].u_lane.rd_word[20]``       ``g_lane[0].u_lane.mul_qq[1][17]``     +11.5    597
``g_lane[0].u_lane.rd_word[20]``       ``g_lane[0].u_lane.mul_qq[1][16]``     +12.5    598
``u_norm.p09_am[1]``                   ``u_norm.p10_a_sq[24]``                +12.7    601
``u_contrast.p20_slope[1]``            ``u_contrast.p21_product[14]``         +12.9    623
``u_contrast.p20_slope[1]``            ``u_contrast.p21_product[19]``         +13.3    619
====================================== ====================================== ======== =========

The lane path multiplies an SRAM word (``rd_word``, registered) in a tree of
``FAx1`` cells ending in a carry chain of ``MAJx2`` cells. The normalizer's
path squares the mantissa for ``p10``, and the contrast path multiplies the
segment slope by the offset in ``p21``. The flow read +8.4 ps at SS on its own
extraction, 3.1 ps below sign-off.

Figures of the closure
----------------------

================================ ================= =================
Figure                           Third run         Closing run
                                 (``3c7eca7``)     (``622d86e``)
================================ ================= =================
Verdict                          FAIL, 25 passed   PASS, 28 passed
Setup, func SS                   +15.7 ps          +11.5 ps
Hold, FF                         +8.8 ps           +2.0 ps
Hold buffers                     about 8,800       829
Cells in the layout              about 90,000      83,025
Power on the workload            183.5 mW          183.8 mW
IR drop VDD / VSS                1.81% / 1.95%     1.70% / 1.54%
Flow's port margins (setup/hold) 20 / 25 ps        guard 14 / 6 ps in,
                                                   7 / 3 ps out
================================ ================= =================
