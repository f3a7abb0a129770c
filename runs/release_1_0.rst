Release 1.0
===========

Release 1.0 of cfp is commit ``e92f25b``. From a clean checkout of that commit,
with an empty build folder, three commands were run one after the other, each
at 12 cores where the command takes a count.

============================================ ======= ==================================================
Command                                      Result  Verdict line or summary
============================================ ======= ==================================================
``make signoff SIGNOFF_ARGS="-j 12"``        exit 0  ``SIGNOFF PASS cfp: 29 passed; not applicable:
                                                     frozen, antenna, rebuilt, levels, faults``, then
                                                     every own check passed
``make views``                               exit 0  every view written and checked, each check seen to
                                                     fail on its spoilt copy
``signoff run signoff/cfp.toml --release``   exit 0  ``SIGNOFF PASS cfp: 29 passed; not applicable:
                                                     frozen, antenna, rebuilt, levels, faults``
============================================ ======= ==================================================

The layout is the same DEF, byte for byte, as the closing run's
(runs/signoff_closing.rst), and both sign-off runs gave the same figures:
setup +11.5 ps (func, SS), hold +2.0 ps (FF), 183.8 mW on the workload, 75,115
synthesized cells, die 65,973 um². The record check compared them with
``runs/signoff.csv`` and passed, 16 of 16.

Own checks after ``make signoff``: latency (all pixels 35 cycles), four-state
reset, stage fill, Vt (SLVT 15.66%), M7 reservation, fanout (29), scan shift
(17 chains, no mismatch) and floorplan (7 of 7).

The views build gave::

    abstract m7: PASS, every reserved track open, the rest of M7 and M1 to M6 blocked
    views: cfp_func.sdc reads without a message, clocks clk_core ring_clk
    views: cfp_shift.sdc reads without a message, clocks clk_core ring_clk
    liberty ss: PASS, 477 figures, largest difference 19.0 ps, median 1.3 ps, 0 estimates
    liberty ff: PASS, 477 figures, largest difference 11.4 ps, median 0.5 ps, 0 estimates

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
