Release 1.1
===========

Release 1.1 of cfp is commit ``95ac7aa``. It has the layout of release 1.0,
byte for byte, and new hand-off parasitics and timing models: the views now
take sign-off's own extraction of the layout (runs/views_extraction.rst), and
``make two-copies`` reads the block's paths flat in a top with two copies
(runs/two_copies_flat.rst). RTL, constraints and flow are those of release
1.0.

From a clean checkout of that commit, with an empty build folder, three
commands were run one after the other, each at 12 cores where the command
takes a count.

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

The routed DEF is the same file as release 1.0's and the closing run's
(runs/signoff_closing.rst), and sign-off gave the same figures: setup
+11.5 ps (func, SS), hold +2.0 ps (FF), 183.8 mW on the workload, 75,115
synthesized cells, 83,007 placed cells, die 65,973 um². The record check
compared them with ``runs/signoff.csv`` and passed, 16 of 16.

Own checks after ``make signoff``: latency (58,368 pixels, all 35 cycles),
four-state reset, stage fill, Vt (SLVT 15.66%), M7 reservation, fanout (29),
scan shift (17 chains, no mismatch) and floorplan (7 of 7).

The views build gave::

    abstract m7: PASS, every reserved track open, the rest of M7 and M1 to M6 blocked
    views spef: PASS, 92730 nets, capacitance 104.51 pF against 104.51 pF, largest
      difference 0.000% capacitance (none), 0.000% resistance (none)
    views: cfp_func.sdc reads without a message, clocks clk_core ring_clk
    views: cfp_shift.sdc reads without a message, clocks clk_core ring_clk
    liberty ss: PASS, 477 figures, largest difference -9.5 ps, median 0.0 ps, 0 estimates
    liberty ff: PASS, 477 figures, largest difference 7.5 ps, median 0.0 ps, 0 estimates

Against release 1.0 the models moved closer to sign-off (largest difference
19.0 to 9.5 ps at SS and 11.4 to 7.5 ps at FF), and the port delays of the
hand-off constraints moved by up to 3.8 ps with the clock arrivals.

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

Not covered by the release
--------------------------

- Two mutants survive; both change only seam-buffer entries that no port can
  show (runs/mutants_second.rst).
- The random start state rests on sign-off's gate-level runs, not on a bench
  run (*cfp specification*, Verification).
- SRAM timing, power and IR drop rest on the typical-only SRAM model and are
  estimates.
- The two-copy timing uses a top without its own routing or clock tree.
