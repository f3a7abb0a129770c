Release 2.0
===========

Release 2.0 of cfp is commit ``61087e6``. It writes ECO 1 and
ECO 2 into ``rtl/`` (run record *ECOs written into the RTL*) and lays the
block out anew with release 1.2's outline, pins and pin order, macro places
and orientations, power grid and M7 reservation. The standard cells are
placed, clocked and routed afresh, with 80 groups of spare cells (run record
*Spare cells*), chains ordered by clock gate and an 8 ps hold margin (run
record *Hold at the fast corner*). The function is release 1.4's. ``tb/``,
``tests/cases/`` and ``signoff/cfp.limits.toml`` are the locked ones, and
``signoff lock`` passes. One configuration, ``signoff/cfp.toml``, signs it
off.

The first release layout let the pin placer choose again, and most pins moved
by a few um, so the LEF differed from release 1.2's (``make views`` failed
on it). The pins are now placed from ``flow/pin_places.tcl``, written by
``scripts/pin_places.py`` from the routed DEF of release 1.4, whose pins are
release 1.2's, and the LEF is release 1.2's byte for byte.

Runs
----

``make signoff`` ran on a clean checkout of commit ``3496ee3`` with an empty
build folder. The commits from there to ``61087e6`` add records,
notes, the recorded figures and the README; none changes a file that the
flow or sign-off reads. The release run and ``make views`` then ran side by
side in the same checkout at ``61087e6``, at 12 cores where the
command takes a count.

================================================== ======= ==================================================
Command                                            Result  Verdict line or summary
================================================== ======= ==================================================
``make signoff SIGNOFF_ARGS="-j 12 --record"``     exit 0  at ``3496ee3``: ``SIGNOFF PASS cfp: 28 passed;
                                                           not applicable: frozen, antenna, rebuilt,
                                                           levels, faults, record``, then every own check
                                                           and every bench run passed (67 minutes, 21 of
                                                           them beside a CI run)
``signoff run signoff/cfp.toml --release``         exit 0  at ``61087e6``: ``SIGNOFF PASS cfp: 29 passed;
                                                           not applicable: frozen, antenna, rebuilt,
                                                           levels, faults`` (29 minutes)
``make views``                                     exit 0  at ``61087e6``: every view written and checked, each check seen
                                                           to fail on its spoilt copy, the LEF equal to
                                                           release 1.2's (10 minutes)
``signoff run signoff/cfp.toml --release``         exit 0  again at ``61087e6``, after the views:
                                                           ``SIGNOFF PASS cfp: 29 passed; not applicable:
                                                           frozen, antenna, rebuilt, levels, faults`` (36
                                                           minutes, beside a CI run)
================================================== ======= ==================================================

The own checks of ``make signoff`` on the release layout::

    latency: 58368 pixels, all 35 cycles
    gates: PASS, ... 69012 seam clock edges all in their write windows and none in 9666 last-frame words at seam addresses
    xcheck: PASS, iq_ready, hb_ready and out_valid known in 8054 clk_core cycles, ring_out in 268 ring_clk cycles
    stage fill: PASS, every computing stage of p06 to p35 fills at least 408 ps and every delay stage is a pure delay
    vt: PASS, SLVT 14718 of 83106 cells, 17.71% (limit 28%)
    m7: PASS, no shape on a reserved M7 track and no signal on M8 or M9
    check_fanout: PASS: 472 registers, worst g_lane[5].u_lane.vld_rd_seam[2]$_SDFF_PP0_ with 29 leaf sinks (limit 32)
    scan_shift: PASS: 17 chains shifted for 1448 cycles, lengths 1247 (13 chains), 1248, 1247, 1246, 203
    floorplan: 7 passed, 0 failed
    spare cells: PASS, 80 groups, every type within 20.0 um of all 556 registers

and its bench runs on ``rtl/``: 14 of 14 from zeros, 224 of 224 from 16
random starts, 14 of 14 from unknown values, the handshake at 8, 20, 40, 58,
80 and 118 cycles with 0 lost loads of 240 phases each and 0 stability
violations, stale acknowledge 0 lost of 177 offsets, loads around resets of
8, 20 and 40 cycles with 0 late loads of 480 cases each, and fetch reset 118
offsets (76 on the defaults, 42 programmed) with none failed.

The routed DEF of the recording run is the one that the same commit gave in
the working tree, byte for byte (MD5 ``9508208e...``). ``make views`` ran in
a second checkout of ``61087e6`` linked to the same build folder. Its flow
stamp holds the checkout's path, so it rebuilt the flow from the netlist
while the release run was at its power step. The rebuilt DEF was the same
file byte for byte, but the GDS was written again (its header carries the
time), during the run. The release run was therefore made again once the
build folder stood still, and passed in the same way (last row).


Before and after
----------------

Release 1.4's figures are those of its release run (run record *Release
1.4*). Release 2.0's are those of the recording run above. The hold buffers
are counted by ``make hold-census`` on each final netlist.

=============================== ============================================= =============================================
Figure                          Release 1.4                                   Release 2.0
=============================== ============================================= =============================================
Setup, func SS                  +14.7 ps, ``u_persist.p30_low[4]`` to         +12.4 ps, ``g_lane[1].u_lane.mul_qq[1][1]`` to
                                ``p31_disp[9]``                               ``prod_qq[22]``
Setup, shift SS                 +141.6 ps, from ``core_rst_n``                +157.0 ps, from ``core_rst_n``
Hold, FF (both modes)           +0.9 ps, seam entry to seam entry ``SI``      +3.8 ps, ``g_lane[2].u_lane.p01_word[51]`` to
                                across two clock gates                        ``SI`` of ``g_lane[0].u_lane.p01_word[49]``,
                                                                              across two lanes' drain gates
Power, sign-off figure          149.9 mW                                      149.9 mW
Leakage                         not kept                                      2.49 mW, spares 1.2 uW
IR drop VDD / VSS               1.48% / 1.64%                                 1.71% / 1.50%
Synthesized cells               74,660 (ECO 2's RTL)                          74,660 (``rtl/``, the same netlist)
Placed cells                    82,257                                        83,106, of which 1,600 spares
Spare cells                     none                                          80 groups, 1,600 cells, 183.1 um²
Hold buffers                    1,031                                         382
  scan input / functional /     737 / 206 / 88                                64 / 251 / 67
  port
SLVT share                      16.15%                                        17.71%
Wire length                     not kept                                      722,826 um
Scan chains                     1,246 to 1,248 and 203 flops                  1,246 to 1,248 and 203 flops, the same
LEF                             release 1.2's                                 release 1.2's
CI, fresh clone, empty HOME     1,219 s (10 steps, three configurations)      991 s (6 steps, one configuration), beside
                                                                              the second release run
=============================== ============================================= =============================================

The worst hold path is one of the 260 hops of the scan chains from one clock
gate to another. It meets the flow's own 3 ps aim by 0.8 ps. The SLVT share
rose by 1.6 points on the new placement. Its cause was not looked into.

CI
--

``.ci/run`` on a fresh clone with an empty ``HOME`` printed "6 passed, 0
failed" in 991 s on commit ``c486391`` (beside the second release run, at 10
cores) and in 1,269 s on ``3496ee3`` (beside the recording run). Neither ran
on an idle machine. The function lane runs sign-off's lock, design, bench,
coverage and mutant checks, and the flow lane the flow through GDS, early
sign-off of the placed layout, and the floorplan, flow, M7 and equivalence
checks.

What was not run
----------------

- No metal-only ECO was made with the spare cells, and the ECO stage was not
  run on this layout.
- The two-copies flat timing at a top (``make two-copies``) was not repeated
  on the release 2.0 views.
