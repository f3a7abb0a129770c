Release 1.3
===========

Release 1.3 of cfp is commit ``9c96a52``. It is functional ECO 1 on the
routed layout of release 1.2: the core sees the ring's shadow-valid flag
masked by the ring reset synchronizer's output, so the two resets may come in
any order and overlap (*cfp interface*, section Resets), and the lanes' bank
assertions wait for the first edge in reset, so every RTL run passes from a
random start. ``rtl/``, ``tb/`` and ``tests/cases/`` are those of release
1.2, byte for byte, and ``signoff lock`` passes. The change is
``eco/rtl.patch``, which make applies to a copy, and ``make eco-final``
places and routes it on the release 1.2 database (run record *ECO 1 on the
release 1.2 layout*).

From a clean checkout of that commit, with an empty build folder, three
commands were run, each at 12 cores where the command takes a count.
``make views`` and the release run (with ``--out build/signoff/release``)
went side by side after ``make signoff``.

================================================ ======= ==================================================
Command                                          Result  Verdict line or summary
================================================ ======= ==================================================
``make signoff SIGNOFF_ARGS="-j 12"``            exit 0  ``SIGNOFF PASS cfp: 29 passed; not applicable:
                                                         frozen, antenna, rebuilt, levels, faults``, then
                                                         ``SIGNOFF PASS cfp_eco1: 30 passed; not
                                                         applicable: antenna, rebuilt, levels, faults``,
                                                         then every own check on the ECO layout and the
                                                         ECO's bench runs passed (81 minutes)
``make views``                                   exit 0  every view written from the ECO layout and
                                                         checked, each check seen to fail on its spoilt
                                                         copy, the LEF equal to release 1.2's
``signoff run signoff/cfp_eco1.toml --release``  exit 0  ``SIGNOFF PASS cfp_eco1: 30 passed; not
                                                         applicable: antenna, rebuilt, levels, faults``
                                                         (29 minutes)
================================================ ======= ==================================================

The release 1.2 layout that make rebuilt has the DEF hash of
``eco/release_1_2_def.sha256``, which the ECO stage checks before it starts,
and the ECO's DEF is the closing run's byte for byte (MD5
``f9b36c3f385aa71ffd1a5f584f02d7e9``).

Own checks on the ECO layout (``make eco-checks``, part of ``make signoff``)::

    latency: 58368 pixels, all 35 cycles
    gates: PASS, drain gates closed on 6225216 lane cycles and open on 186270 with no change hidden, 6349510 bank clock edges all with the chip enable high
    xcheck: PASS, iq_ready, hb_ready and out_valid known in 8054 clk_core cycles, ring_out in 268 ring_clk cycles
    stage fill: PASS, every computing stage of p06 to p35 fills at least 408 ps and every delay stage is a pure delay
    vt: PASS, SLVT 13286 of 82257 cells, 16.15% (limit 28%)
    m7: PASS, no shape on a reserved M7 track and no signal on M8 or M9
    check_fanout: PASS: 472 registers, worst g_lane[5].u_lane.vld_rd_seam[2]$_SDFF_PP0__clone4 with 29 leaf sinks (limit 32)
    scan_shift: PASS: 17 chains shifted for 1448 cycles, lengths 1247, 1247, 1247, 1247, 1247, 1247, 1247, 1247, 1247, 1247, 1247, 1247, 1247, 1248, 1247, 1246, 203
    7 passed, 0 failed                       (floorplan)
    resetorder zeros: PASS, 8.0 s
    14 of 14 runs pass                       (from zeros)
    224 of 224 runs pass                     (16 random starts)
    14 of 14 runs pass                       (unknown values)

The views build gave::

    views: LEF equal to release 1.2's, 3992 lines
    abstract m7: PASS, every reserved track open, the rest of M7 and M1 to M6 blocked
    views spef: PASS, 92048 nets, capacitance 105.87 pF against 105.87 pF, largest difference 0.000% capacitance (none), 0.000% resistance (none)
    views: cfp_func.sdc reads without a message, clocks clk_core ring_clk
    views: cfp_shift.sdc reads without a message, clocks clk_core ring_clk
    liberty ss: PASS, 477 figures, largest difference 9.1 ps, median 0.1 ps, 0 estimates
    liberty ff: PASS, 477 figures, largest difference 6.8 ps, median 0.1 ps, 0 estimates

The two hand-off SDC files equal release 1.2's but for the comment that
names their layout, so the port references are unchanged.

Before and after
----------------

=============================== ================= =================
Figure                          Release 1.2       Release 1.3
=============================== ================= =================
Setup, func SS                  +14.7 ps          +14.7 ps
Setup, shift SS                 +141.7 ps         +141.7 ps
Hold, FF (both modes)           +0.9 ps           +0.9 ps
Power, sign-off figure          149.9 mW          149.9 mW
Cells added / removed           n/a               2 / 1
Cells resized / moved           n/a               0 / 0
Nets rerouted                   n/a               10
Synthesized cells               74,845            74,791 (patched)
Placed cells                    82,256            82,257
Hold buffers (census)           1,031             1,031
IR drop VDD / VSS               1.48% / 1.64%     1.48% / 1.64%
SLVT share                      16.2%             16.2%
Reset order                     81 cases fail     all pass
Random starts (224 runs)        144 pass          224 pass
=============================== ================= =================

The synthesized count is that of the patched synthesis, which groups the
back end differently. The layout keeps every released cell but the swept
AO32.

CI
--

``.ci/run`` on a fresh clone of commit ``e7a987a`` (release 1.3 with this
record), with an empty ``HOME`` and an empty build folder, ran ``make ci`` in
1,608 s on an otherwise idle machine and printed ``8 passed, 0 failed``. Its
equivalence step proved the routed netlist against the synthesized one from
reset (``EQUIVALENT (exit 0)``), and its ECO steps ran the ECO's function
checks with mutants and the ECO stage through the GDS. The difference step
inside the ECO stage ends ``NOT-EQUIVALENT (exit 1)``, the answer that it
expects. An earlier run on commit ``443b11e`` also printed ``8 passed,
0 failed``.

Deliverables
------------

========================================== ==========================================
Deliverable                                Built by
========================================== ==========================================
RTL of release 1.2 (rtl/), ECO patch       committed; ``make eco-rtl`` applies the patch
Testbench (tb/) and the ECO's benches      ``make bench``, ``make eco-bench``
Flow configuration and hooks (flow/)       ``make final`` (release 1.2 layout)
ECO stage (eco/)                           ``make eco-final``
GDS, routed DEF                            ``make eco-final``
LEF, netlist, SPEF                         ``make views``
Liberty at SS and FF                       ``make views``
SDC for func and shift                     ``make views``
Pictures                                   ``make layout-picture``, ``make eco-picture``
Sign-off and own checks                    ``make signoff``
Integration notes                          doc/integration.rst
========================================== ==========================================

Release 1.2 stays buildable from commit ``6319472`` in a checkout of its own,
with the same commands. Commits after ``9c96a52`` add the handshake and
fetch-reset benches, the set-arc timing report, the fifth review's record,
the interface's four-ring-cycle minimum for the core reset, and records. They
change no design, constraint, flow or sign-off file.

Not covered by the release
--------------------------

- A core reset shorter than about two ``ring_clk`` cycles can leave the
  configuration handshake never idle, so that later loads are lost. The
  fault is release 1.2's and remains. The interface now asks for four
  ``ring_clk`` cycles, at which every phase passes (run record *ECO 1,
  configuration handshake after a short core reset*).
- The ECO stage does not stitch new flops and stops on a patch that adds one.
- Hold at FF stays +0.9 ps on a scan path and +1.4 ps at an SRAM input.
- Two mutants survive, the same as in release 1.2.
- The new path from ``ring_rst_n`` into a ``clk_core`` register in test mode
  was not run through ATPG.
- SRAM timing, power and IR drop rest on the typical-only SRAM model and are
  estimates.
