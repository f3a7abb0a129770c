Third whole sign-off run
========================

The third run was made on the layout of commit ``3c7eca7`` (the reset
synchronizers' borders kept in synthesis), with ``--record``. The flow
reported +6.8 ps of setup, +0.5 ps of hold and no router violation. While
it ran, the RTL in the working tree changed (the test bypass of the reset
synchronizer), so the checks that read the RTL late in the run (the RTL
comparison) did not read the layout's RTL. Those were repeated on the next
layout, below.

Results
-------

=========== ========== ===================================================
check       verdict    figure or failing line
=========== ========== ===================================================
slack       PASS       setup +15.7 ps (func SS), +149 ps (shift SS);
                       hold +8.8 ps (FF), 42 of 42 items
clocks      PASS       16 of 16
parasitics  PASS       3 of 3
electrical  PASS       13 of 13
ir          PASS       1.81% on VDD, 1.95% on VSS (bump feed points,
                       2.0 mW a SRAM)
power       PASS       workload of the bench
routing     PASS       6 of 6
lvs         PASS       7 of 7
gatesim     PASS       24 of 24
bench,      PASS       16, 3 and 6 of each
coverage,
equiv
sdc         FAIL       input_delay/func: scan_in[0] ... [0, 0] ns against the
                       mean clock arrival at SS (max above 0); the same for
                       scan_out
crossings   FAIL       reset/core_rst_n: ring_rst_n reaches
                       u_cfg_ring.u_shadow_gate.u_icg.ENA, which is no
                       flip-flop
rtl         ERROR      the RTL changed in the working tree during the run
=========== ========== ===================================================

Lock, design, size, placement, structure, grid, macros, corners,
constrained, exceptions, DRC (3 of 3), mutants and goals passed, and the run
wrote its figures to ``runs/signoff.csv`` (power 183.5 mW on the workload,
setup +15.7 ps, hold +8.8 ps). The verdict line read::

    SIGNOFF FAIL cfp (not signed off): 25 passed; failed: rtl, crossings, sdc

Fixes and the check that followed
---------------------------------

- **Crossings.** Keeping the synchronizer's hierarchy did not stop synthesis
  from adding the consensus term to the test bypass. The bypass is now an
  ``INVx1`` and an ``AO22x1`` instantiated in the wrapper (commit
  ``8adc9db``). On that layout a run of crossings, structure, equiv, rtl,
  parasitics and slack passed all six, with the flow at +6.8 ps of setup and
  +8.0 ps of hold.
- **Scan port delays in the functional mode.** Sign-off wants a maximum
  above zero. The functional SDC now gives the scan ports 10 ps of maximum
  delay and 0 of minimum.
- **RTL comparison.** Passed, 7 of 7, on the layout of ``8adc9db``.

Own checks on the layout of ``8adc9db``: SLVT 15.3%, fanout 29 sinks at
most, stage fill passed (lowest p18 at 536 ps, 79%), M7 reservation passed,
latency 35 cycles for 43,008 pixels, four-state reset check passed.
