Release 3.0
===========

Release 3.0 of cfp is commit ``9fb5fb8``. It is a new base layout of the
same slot as release 2.1 (release 1.2's outline, pins, pin order, macro
places, power grid and M7 reservation, and a LEF equal to release 1.2's),
built for the 1.6 GHz grade (``clk_core`` 625 ps) and signed off on the same
layout at 1.47 GHz (680 ps). ECO 3 is written into ``rtl/`` (run record *ECO
3 written into the RTL*), so the function is release 2.1's. The pipeline is
unchanged: the plan from the paths of release 2.1 at 625 ps found no stage
to split (run records *Release 2.1 at 625 ps* and *Flow attempts at 625 ps*,
*Design review*, ninth round). What changed in the flow:

- synthesis and the flow take the grade's period from ``CORE_PERIOD``
  (625), and every constraint file reads it;
- flops stay LVT after the floorplan's repair, which had left almost all of
  them RVT (33 ps more from clock to output);
- the routed repair extracts as sign-off does, within 1.8 ps on the worst
  100 setup paths (run record *Routed extraction against sign-off's*).

``tb/``, ``tests/cases/``, ``tb/pending`` and both limits files are the
locked ones, and ``signoff lock`` passes. ``signoff/cfp_1600.toml`` signs off
the 1.6 GHz grade and ``signoff/cfp.toml`` the 1.47 GHz grade, each with its
SDC per mode at its own period (``vars``) and its own design file, so that
the benches and the power run use its period.

Runs
----

``make signoff`` ran on a clean checkout of commit ``eb9f0c5`` with an empty
build folder. The commits from there to ``9fb5fb8`` change documents and
add the recorded figures (``runs/signoff.csv``), which the flow does not
read. The release runs then ran in a clean checkout of ``9fb5fb8`` with an
empty build folder, after ``make final``, one after the other, at 12 cores
where the command takes a count.

================================================== ======= ==================================================
Command                                            Result  Verdict line or summary
================================================== ======= ==================================================
``make signoff SIGNOFF_ARGS="-j 12 --record"``     exit 0  at ``eb9f0c5``: ``SIGNOFF PASS cfp_1600: 28
                                                           passed`` and ``SIGNOFF PASS cfp: 28 passed``
                                                           (not applicable: frozen, antenna, rebuilt,
                                                           levels, faults, record), every own check, every
                                                           bench run and the flag's mutants passed (6,273 s)
``make final``                                     exit 0  at ``9fb5fb8``: the layout again, DEF byte for
                                                           byte the recording run's (290 s)
``signoff run signoff/cfp_1600.toml --release``    exit 0  at ``9fb5fb8``: ``SIGNOFF PASS cfp_1600: 29
                                                           passed; not applicable: frozen, antenna,
                                                           rebuilt, levels, faults`` (2,210 s)
``signoff run signoff/cfp.toml --release``         exit 0  at ``9fb5fb8``: ``SIGNOFF PASS cfp: 29 passed;
                                                           not applicable: frozen, antenna, rebuilt,
                                                           levels, faults`` (1,898 s)
``make views``                                     exit 2  at ``9fb5fb8``, with ``-k``: every view written,
                                                           the LEF equal to release 1.2's, the SPEF equal
                                                           to sign-off's, the four SDC files read back, the
                                                           SS models within 5.9 ps of sign-off; the FF model
                                                           check failed on ``ring_load`` hold (71.0 ps), so
                                                           its spoilt-model input was not run (301 s)
``make two-copies``                                exit 0  at ``9fb5fb8``: the block's own +16.4 ps of
                                                           setup (SS) and +5.8 ps of hold (FF) in both
                                                           copies (624 s)
================================================== ======= ==================================================

Three clean builds (the second attempt, the recording run and the release
checkout) gave the same DEF byte for byte (MD5 ``2e740dde...``).

CI (``.ci/run``) on a fresh clone of ``1c86377`` with an empty ``HOME``
printed "6 passed, 0 failed" and "ci time: 766 s": sign-off's function
checks with mutants 411 s, the flow at 625 ps through detailed routing and
GDS 302 s, early sign-off of the placed layout 234 s, the floorplan check
3 s, the flow and M7 checks 30 s and the routed netlist's equivalence 197 s.
The views and the two copies of the release checkout ran beside it for its
first ten minutes.

What failed first
-----------------

- The first full run of ``cfp_1600`` failed power: sign-off ran its
  workload at the bench period of ``design.json`` (0.68 ns) against the
  SDC's 0.625 ns. ``design.json`` now gives 625 ps, the grade the layout is
  built for, and ``cfp.toml`` reads a copy at 680 ps that make writes
  (``build/cfp/design_1470.json``). Every bench run passed at 625 ps first
  (``make benches``).
- ``make views`` fails one figure of the FF model check: the hold of
  ``ring_load``, 46.0 ps in the model against -25.0 ps derived from
  sign-off. Sign-off's file keeps only the worst-slack endpoint of a port,
  and for ``ring_load`` that is now the enable of the ring's staging clock
  gate (hold slack 117 ps), whose clock runs ahead of the segment flops that
  set the model's figure. The model is the stricter figure. The check stays
  as it is and this is a listed miss (*cfp integration*, section Models
  against sign-off). Every other view and check passed.

Before and after
----------------

Release 2.1's figures at 680 ps are those of its release run, and at 625 ps
those of the start record. Release 3.0's are those of the recording run.

.. table:: Release 2.1 against release 3.0

   =============================== ================================ ================================
   figure                          release 2.1                      release 3.0
   =============================== ================================ ================================
   WNS, func SS, 625 ps            -42.6 ps                         +16.4 ps, ``p05_pix`` to ``p06_sr``
   TNS, func SS, 625 ps            -17.01 ns (1,180 endpoints)      0
   WNS, func SS, 680 ps            +12.4 ps, ``mul_qq`` to          +71.4 ps
                                   ``prod_qq``
   TNS, func SS, 680 ps            0                                0
   WNS, shift SS, 625 / 680 ps     n/a / +157.0 ps                  +112.1 / +167.1 ps
   hold, FF (both modes)           +3.8 ps, a scan hop              +5.8 ps, an SRAM write-data pin
   cells synthesized               74,652 (680 ps)                  76,346 (625 ps)
   cells placed                    83,106, 1,600 spares             86,023, 1,640 spares
   registers, flops added          19,829 and the spare flag, 0     19,829, 0
   RVT flops (spares aside)        18,425                           0
   SLVT share                      17.71%                           19.68%
   hold buffers                    382 (64 on scan inputs)          986 (199 on scan inputs)
   power on the workload           148.7 mW at 680 ps, 1,474 nJ     161.7 mW at 625 ps, 1,480 nJ;
                                                                    152.2 mW at 680 ps, 1,509 nJ
   static IR drop                  1.71% VDD, 1.49% VSS             1.61% at 625 ps, 1.49% at 680 ps
   wire length                     722,879 um                       744,974 um
   wire capacitance (sign-off)     109.42 pF                        111.47 pF
   stage fill, p06 to p31          at least 408 ps at 680 ps        at least 375 ps at 625 ps and
                                                                    408 ps at 680 ps
   lane depth D, seam words        6, 6                             6, 6
   latency, frame cycles           35, 256                          35, 256
   =============================== ================================ ================================

The pipeline is release 2.1's in every unit (*cfp specification*, table
Latency budget): the lanes write back D = 6 cycles after their read with a
seam buffer of 6 words, and the back end runs 35 stages from the drain read
to the output with the pad stages 32 to 34. Every computing stage from p06
to p31 fills 77.0% to 90.6% of 625 ps and at least 70.1% of 680 ps.

Own checks
----------

The own checks of the recording run, on the release layout::

    latency: 58368 pixels, all 35 cycles
    gates: PASS, ... 69012 seam clock edges all in their write windows and none in 9666 last-frame words at seam addresses
    xcheck: PASS, iq_ready, hb_ready and out_valid known in 8054 clk_core cycles, ring_out in 268 ring_clk cycles
    stage fill: PASS, every computing stage of p06 to p35 fills at least 375 ps and every delay stage is a pure delay
    stage fill: PASS, every computing stage of p06 to p35 fills at least 408 ps and every delay stage is a pure delay
    vt: PASS, SLVT 16933 of 86023 cells, 19.68% (limit 28%)
    m7: PASS, no shape on a reserved M7 track and no signal on M8 or M9
    check_fanout: PASS: 515 registers, worst g_lane[5].u_lane.vld_rd_seam[3]$_SDFF_PP0__clone6 with 29 leaf sinks (limit 32)
    scan_shift: PASS: 17 chains shifted for 1450 cycles, lengths 1250 (12 chains), 1249 (4 chains), 203
    floorplan: 7 passed, 0 failed
    spare cells: PASS, 82 groups, every type within 20.0 um of all 557 registers

Every bench run on ``rtl/``, at the bench period of 625 ps (``make
benches``): 14 of 14 from zeros, 224 of 224 from 16 random starts, 14 of 14
from unknown values, the handshake at 8, 20, 40, 58, 80 and 118 cycles with
0 lost loads of 240 phases and 0 stability violations, stale acknowledge 0
lost of 177 offsets, loads around a short reset with 0 late loads and 0 first
groups on the older configuration after a load before the release (270, 310
and 374 such loads at 8, 20 and 40 cycles), and fetch reset over 295 offsets
(252 on the defaults, 43 programmed, 0 failed). The mutants of the fresh-acknowledge flag (``make handshake-mutants``): 12 of 12 caught, 3 more listed as equivalent with their reasons.

Two copies of the block read flat at 625 ps on the 3.0 views (``make
two-copies``) give the block's own figures in both copies: +16.4 ps of setup
at SS (``u_norm.p06_sr[31]``) and +5.8 ps of hold at FF (an SRAM write-data
pin, an estimate), with the top's buffer bringing ``clk_core`` to each copy
40.4 ps late at SS.

Not checked
-----------

- Sign-off's own DRC deck ran on 137 of the die's 682 windows, as it draws
  them. The other windows were not checked by that deck.
- The SRAM figures rest on its typical-only model and are estimates, the
  worst hold of both grades (an SRAM write-data pin at FF) among them.
- The metal-only ECO stage had no run on this layout. The loads-around run
  on its routed netlist (``make netlist-around``, port checks only, about 32
  minutes) ran after the release commit and passed: at 8, 20 and 40 cycles,
  480 cases each, 0 late loads, and 0 first groups on the older
  configuration after 270, 311 and 373 loads before the release.
- The views' FF model check fails on the ``ring_load`` hold (above), and its
  spoilt-model input was checked by hand to fail, not by the build, which
  stops at the first failure.
- Each layout was built once at a fixed thread count. How far a change that
  should not matter moves the SLVT count or the hold buffers was not
  measured.
