Release 1.2
===========

Release 1.2 of cfp is commit ``6319472``. It recovers power on the SRAM
clocks with the function, outline, limits and testbench of release 1.1: each
SRAM is clocked through a clock gate of its own, enabled by the bank's chip
enable, and the lanes' drain word runs on a gate of its own
(runs/power_recovery.rst). The clock tree hangs the SRAM gates on the
register tree through feed buffers, with a 45 ps SRAM lead
(runs/sram_clock_gates.rst). The testbench (tb/ and tests/cases/) is the one
of release 1.1, byte for byte, and ``signoff lock`` passes.

From a clean checkout of that commit, with an empty build folder, three
commands were run, each at 12 cores where the command takes a count.
``make views`` and the release run (with ``--out build/signoff/release``)
went side by side after ``make signoff``. The release run took 32 minutes.

================================================ ======= ==================================================
Command                                          Result  Verdict line or summary
================================================ ======= ==================================================
``make signoff SIGNOFF_ARGS="-j 12"``            exit 0  ``SIGNOFF PASS cfp: 29 passed; not applicable:
                                                         frozen, antenna, rebuilt, levels, faults``, then
                                                         every own check passed
``make views``                                   exit 0  every view written and checked, each check seen to
                                                         fail on its spoilt copy
``signoff run signoff/cfp.toml --release -j 12`` exit 0  ``SIGNOFF PASS cfp: 29 passed; not applicable:
                                                         frozen, antenna, rebuilt, levels, faults``
================================================ ======= ==================================================

The routed DEF and the synthesized netlist are the same files as those of
the closing run (runs/signoff_closing_1_2.rst), byte for byte, and sign-off
gave the same figures: setup +14.7 ps (func, SS), hold +0.9 ps (FF),
149.9 mW on the workload, 74,845 synthesized cells, 82,256 placed cells, die
65,973 um². The record check compared them with ``runs/signoff.csv``, which
the closing run had renewed, and passed, 16 of 16. The ``make signoff`` run
took 47 minutes.

Own checks after ``make signoff``::

    latency: 58368 pixels, all 35 cycles
    gates: PASS, drain gates closed on 6225216 lane cycles and open on 186270 with no change hidden, 6349510 bank clock edges all with the chip enable high
    xcheck: PASS, iq_ready, hb_ready and out_valid known in 8054 clk_core cycles, ring_out in 268 ring_clk cycles
    stage fill: PASS, every computing stage of p06 to p35 fills at least 408 ps and every delay stage is a pure delay
    vt: PASS, SLVT 13286 of 82256 cells, 16.15% (limit 28%)
    m7: PASS, no shape on a reserved M7 track and no signal on M8 or M9
    check_fanout: PASS: 472 registers, worst g_lane[5].u_lane.vld_rd_seam[2]$_SDFF_PP0__clone4 with 29 leaf sinks (limit 32)
    scan_shift: PASS: 17 chains shifted for 1448 cycles, lengths 1247, 1247, 1247, 1247, 1247, 1247, 1247, 1247, 1247, 1247, 1247, 1247, 1247, 1248, 1247, 1246, 203

and the floorplan check passed 7 of 7.

Before and after
----------------

=============================== ================= =================
Figure                          Release 1.1       Release 1.2
=============================== ================= =================
Setup, func SS                  +11.5 ps          +14.7 ps
Setup, shift SS                 +159 ps           +141.7 ps
Hold, FF (both modes)           +2.0 ps           +0.9 ps
Synthesized cells               75,115            74,845
Placed cells                    83,007            82,256
Clock gates                     115               139
Hold buffers (census)           829               1,031
  scan input / functional /     561 / 211 / 57    737 / 206 / 88
  port
IR drop VDD / VSS               1.70% / 1.54%     1.48% / 1.64%
SLVT share                      15.7%             16.2%
Power, sign-off figure          183.8 mW          149.9 mW
=============================== ================= =================

Power on the workload by class, from the same script, workload and SRAM
allowance (runs/power_recovery.rst):

==================================== ========= ========= =========
Class                                1.1 mW    1.2 mW    Change
==================================== ========= ========= =========
SRAMs (Liberty)                      74.79     43.10     -31.69
Clock buffers                        13.05     11.19     -1.86
Clock gates                          0.08      0.34      +0.26
Registers                            33.15     32.40     -0.75
Other logic                          26.62     26.72     +0.10
Hold buffers                         0.12      0.16      +0.04
**Cells and SRAMs**                  147.79    113.91    -33.88
SRAM allowance                       36.00     36.00     0
**Sign-off figure**                  183.79    149.91    -33.88
==================================== ========= ========= =========

The views build gave::

    abstract m7: PASS, every reserved track open, the rest of M7 and M1 to M6 blocked
    views spef: PASS, 92047 nets, capacitance 105.87 pF against 105.87 pF, largest
      difference 0.000% capacitance (none), 0.000% resistance (none)
    views: cfp_func.sdc reads without a message, clocks clk_core ring_clk
    views: cfp_shift.sdc reads without a message, clocks clk_core ring_clk
    liberty ss: PASS, 477 figures, largest difference 9.1 ps, median 0.1 ps, 0 estimates
    liberty ff: PASS, 477 figures, largest difference 6.8 ps, median 0.1 ps, 0 estimates

Each Liberty model is written in a session with only its own corner's
libraries loaded, and from constraints without ``set_driving_cell``. The
references of the hand-off constraints moved with the new tree: on
``clk_core`` from 355.9 to 342.5 ps (late, SS) and from 183.1 to 176.8 ps
(early, FF).

CI
--

``.ci/run`` on a fresh clone of commit ``3dfb5a1`` (release 1.2 with this
record), with an empty ``HOME`` and an empty build folder, ran ``make ci``
in 1,006 s and printed ``6 passed, 0 failed``. Its equivalence step proved
the routed netlist against the synthesized one from reset (``EQUIVALENT
(exit 0)``).

Deliverables
------------

========================================== ==========================================
Deliverable                                Built by
========================================== ==========================================
RTL (rtl/), model (model/)                 committed; ``make model`` checks the model
Testbench (tb/), twelve runs               ``make bench``
Flow configuration and hooks (flow/)       ``make final``
GDS, routed DEF                            ``make final``
LEF, netlist, SPEF                         ``make views``
Liberty at SS and FF                       ``make views``
SDC for func and shift                     ``make views``
Picture by unit                            ``make layout-picture``
Two-copy timing report                     ``make two-copies``
Sign-off and own checks                    ``make signoff``
Integration notes                          doc/integration.rst
========================================== ==========================================

Release 1.1 stays buildable from commit ``95ac7aa`` in a checkout of its own,
with the same commands.

Not covered by the release
--------------------------

- Hold at FF is +0.9 ps on a scan path between two seam-buffer words and
  +1.4 ps at an SRAM input, thinner than release 1.1's +2.0 ps.
- The SRAM clock leads spread from 21 to 51 ps around their 45 ps target.
- Two mutants survive, the same as in release 1.1; no mutant of sign-off's
  sample fell inside the new gate enables, which only the clock-gate window
  check watches.
- ``vld_drain_bank`` stays on the free clock (about 0.15 mW).
- The random start state rests on sign-off's gate-level runs, not on a bench
  run.
- SRAM timing, power and IR drop rest on the typical-only SRAM model and are
  estimates.
- The two-copy timing uses a top without its own routing or clock tree.
