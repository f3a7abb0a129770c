Release 2.1
===========

Release 2.1 of cfp is release 2.0's layout with ECO 3, the first metal-only
change, made from five of its spare cells (run record *ECO 3 on the release
2.0 layout*). ``rtl/`` is release 2.0's and locked, and the change is
``eco/eco3.patch`` on a copy of it. ``make signoff`` rebuilds release 2.0's
layout, checks its DEF against the released hash, runs ECO 3's stage on it,
and signs off both layouts, ``signoff/cfp.toml`` on release 2.0's and
``signoff/cfp_eco3.toml`` on the ECO's. The locked
``signoff/cfp_eco3.limits.toml`` gives the same limits as cfp's.

Runs
----

Release 2.1 is commit ``b4aa2b5``. ``make signoff`` ran on a clean checkout
of commit ``e9d3c88`` with an empty build folder, at 12 cores for sign-off.
The commits from there to ``b4aa2b5`` add records, notes, the recorded
figures, the Liberty comparison target and a corrected comment in
``signoff/cfp_eco3.toml``. None changes what the flow, the stage or sign-off
reads otherwise. The release run then ran on a clean checkout of ``b4aa2b5``
with an empty build folder, after ``make eco3`` had rebuilt both layouts
there, and the views ran in the recording run's checkout, brought to
``b4aa2b5``, where make found nothing to rebuild. The commits after
``b4aa2b5`` add records and notes and rename one comment in
``eco/spare_eco.py``, which makes the mapping run again with the same
edits.

================================================== ======= ==================================================
Command                                            Result  Verdict line or summary
================================================== ======= ==================================================
``make signoff SIGNOFF_ARGS="-j 12 --record"``     exit 0  at ``e9d3c88``: ``SIGNOFF PASS cfp: 28 passed;
                                                           not applicable: frozen, antenna, rebuilt,
                                                           levels, faults, record`` and ``SIGNOFF PASS
                                                           cfp_eco3: 29 passed; not applicable: antenna,
                                                           rebuilt, levels, faults, record``, then every own
                                                           check on the ECO layout, every bench run and the
                                                           new logic's mutants on ECO 3's RTL passed
                                                           (106 minutes)
``signoff run signoff/cfp_eco3.toml --release``    exit 0  at ``b4aa2b5``: ``SIGNOFF PASS cfp_eco3: 30
                                                           passed; not applicable: antenna, rebuilt,
                                                           levels, faults`` (43 minutes with the rebuild of
                                                           both layouts)
``make eco3-liberty``                              exit 0  at ``b4aa2b5``: the views of both layouts written
                                                           and checked, each check seen to fail on its
                                                           spoilt copy, both LEFs equal to release 1.2's,
                                                           the ECO's Liberty within 0.87 ps (SS) and 0.56 ps
                                                           (FF) of release 2.0's (10 minutes)
``make eco3-two-copies``                           exit 0  at ``b4aa2b5``: the block's own figures in both
                                                           copies (13 minutes, run record *Two copies read
                                                           flat*)
================================================== ======= ==================================================

The release 2.0 DEF that the run rebuilt has the released hash (MD5
``9508208e...``), and the ECO DEF is the one that the working tree gave, byte
for byte (MD5 ``7d7e26a4...``). The release run's clean checkout rebuilt the
same two DEFs again, and its 96 figures equal the recording run's, all but
the RTL simulation time.

The own checks on the ECO layout and ECO 3's RTL::

    latency: 58368 pixels, all 35 cycles
    gates: PASS, ... 69012 seam clock edges all in their write windows and none in 9666 last-frame words at seam addresses
    xcheck: PASS, iq_ready, hb_ready and out_valid known in 8054 clk_core cycles, ring_out in 268 ring_clk cycles
    stage fill: PASS, every computing stage of p06 to p35 fills at least 408 ps and every delay stage is a pure delay
    vt: PASS, SLVT 14718 of 83106 cells, 17.71% (limit 28%)
    m7: PASS, no shape on a reserved M7 track and no signal on M8 or M9
    check_fanout: PASS: 472 registers, worst g_lane[5].u_lane.vld_rd_seam[2]$_SDFF_PP0_ with 29 leaf sinks (limit 32)
    scan_shift: PASS: 17 chains shifted for 1448 cycles, lengths 1247 (13 chains), 1248, 1248, 1246, 203
    floorplan: 7 passed, 0 failed
    spare cells: PASS, 80 groups, every type within 20.0 um of all 556 registers

With the five used spares left out, each type is still within 16.6 um of
every handshake and synchronizer register. The second OA21 is now 19.8 um
away (16.4 um on release 2.0), since groups 70 and 71 each gave theirs.

The bench runs on ECO 3's RTL: 14 of 14 from zeros, 224 of 224 from 16
random starts, 14 of 14 from unknown values, the handshake at 8, 20, 40, 58,
80 and 118 cycles with 0 lost loads of 240 phases each and 0 stability
violations, stale acknowledge 0 lost of 177 offsets, loads around resets of
8, 20 and 40 cycles with no older first group after a load before the
release (0 of 270, 310 and 374) and every load in the pending copy within
9.23 ring cycles, and fetch reset with 295 offsets (252 on the defaults, 43
programmed) and none failed. The new logic's mutants: 12 of 12 caught (run
record *ECO 3, bench runs on the patched RTL*). After the release, the
loads-around run on the ECO netlist (``make eco3-netlist-around``, at
``767bb40``) found no older first group at 8, 20 and 40 cycles either.

Before and after
----------------

Release 2.0's figures are those of sign-off's cfp run and ECO 3's those of
its cfp_eco3 run, both in the recording run above.

=============================== ============================================= =============================================
Figure                          Release 2.0                                   Release 2.1
=============================== ============================================= =============================================
Cells added, removed, resized,  n/a                                           0, 0, 0, 0 (sign-off frozen, goals)
moved
Nets rerouted                   n/a                                           17, as predicted
Setup, func SS                  +12.4 ps, ``mul_qq`` to ``prod_qq``           +12.4 ps, the same path
Setup into ``u_cfg_core.req``   +237.0 ps                                     +210.3 ps
Setup, shift SS                 +157.0 ps                                     +157.0 ps
Hold, FF (both modes)           +3.8 ps, scan hop between two drain gates     +3.8 ps, the same path
Hold into and out of the flag   n/a                                           +23.1 ps into its SI, +28.7 ps out
Power, sign-off figure          149.9 mW on a 9,797 ns workload               148.7 mW on a 9,917 ns workload
Workload energy                 1,468.9 nJ                                    1,474.4 nJ
IR drop VDD / VSS               1.71% / 1.50%                                 1.71% / 1.49%
Synthesized cells               74,660                                        74,652 (ECO 3's RTL)
Placed cells                    83,106, 1,600 spares                          83,106, 1,600 spares, 5 used
Wire length                     722,826 um                                    722,879 um
Scan chains                     1,246 to 1,248 and 203 flops                  chain 14 1,248 with the flag, shift 1,248
Coverage, lines / branches      99.1% / 96.6%                                 99.1% / 96.7%
Mutants, all / control          29 of 30, 20 of 20                            29 of 30, 20 of 20
Older first group after a       15, 14 and 9 at 8, 20 and 40 cycles           0, 0 and 0
short core reset
=============================== ============================================= =============================================

The power figure is lower because the workload run takes 120 ns longer: its
first fetch after the power-up reset takes a second round trip, and the
block idles meanwhile. Its energy is 0.4% higher. Sign-off's mutant 21 (a
seam-buffer write in a group's last frame) survives in both runs, as before.

Views
-----

``make eco3-liberty`` writes the views of release 2.0's layout (``make
views``) and of the ECO's (``make eco3-views``), each from its own layout and
checked against its own sign-off run, and then compares the two Liberty
models table by table::

    views: LEF equal to release 1.2's, 3992 lines
    views: LEF equal to the base layout's, 3992 lines
    liberty ss: PASS, 477 figures, largest difference -6.2 ps, median 0.0 ps, 0 estimates
    liberty ff: PASS, 477 figures, largest difference -6.1 ps, median 0.0 ps, 0 estimates
    liberty compare: 157 of 2390 tables differ, worst 0.870
    liberty compare: 147 of 2390 tables differ, worst 0.560
    liberty compare: FAIL, 1 tables differ by more than 2.0, such as ('clk_core', 'clk_core/min_pulse_width/rise_constraint')

The last line is the spoilt copy. The largest changes are the early
clock-to-output arcs of ``iq_ready``, ``hb_ready`` and ``out_valid`` (0.87 ps
at SS), whose flops share clock leaf 95 with the flag, and the setup of
``core_rst_n`` (0.73 ps). The SDC of each mode is written and read back
without a message. The chain list of the ECO layout is
``build/eco3/patch/scan_chains.txt``.

CI
--

``.ci/run`` on a fresh clone of ``9d2fd75`` with an empty ``HOME`` printed "7
passed, 0 failed" in 1,179 s (19 minutes 39 seconds), with a gate-level
build on two cores beside it. On a fresh clone of ``f287ff9``, on an
otherwise idle machine, it printed the same in 1,090 s (18 minutes 10
seconds). The function lane runs
sign-off's lock, design, bench, coverage and mutant checks on ECO 3's RTL,
and the flow lane the flow through GDS, early sign-off of the placed layout,
the floorplan, flow, M7 and routed-netlist equivalence checks, and ECO 3's
stage with sign-off's frozen check.

The landing check of ``5a069e0`` stopped after 321 s: the mutant check ended
with ``OSError(28, 'No space left on device')`` and the flow with ``[ERROR
ODB-0172] cannot write the database``. The machine's disk was full of the
build folders of earlier release and recording runs. Once they were removed
(92 GB free), ``.ci/run`` on a fresh clone of ``5a069e0`` with an empty
``HOME`` printed "7 passed, 0 failed" in 1,277 s (21 minutes 17 seconds),
with single-core analysis scripts beside it. ``.ci/run`` now stops at once
when the build folder or ``TMPDIR`` has under 15 GB free (a whole run leaves
5.4 GB in ``build/``); with ``CI_MIN_FREE_GB=100000`` it printed "not enough
free disk at .: 82 GB, 100000 GB needed" and "0 passed, 1 failed". On a fresh clone of ``c0e442b``, which adds the disk check
and the derived cone's targets, ``.ci/run`` printed "7 passed, 0 failed" in
1,147 s (19 minutes 7 seconds) on an otherwise idle machine. On a fresh clone of ``b70f7ef``, which adds the derivation's search for
one gate on one pin, it printed the same in 1,223 s (20 minutes 23 seconds).
