ECO 1, random and unknown starts
================================

Every RTL run of the ECO bench must pass from a random start in Verilator and
from unknown values in the four-state simulator. The ECO bench is the release
bench's twelve runs and the two reset-order runs (see the record of the ECO's
reset order).

On release 1.2, Verilator runs from a random start stopped on the lanes'
bank-access assertions in 4 of 16 seeds. The assertions were judged while the
third stage of the reset synchronizer still held its power-up value, so the
lanes' registers held random values too. The patch makes the assertions wait
for the first clock edge that sees the domain in reset. The change feeds only
the assertions, and synthesis removes it.

Runs
----

.. table:: Make targets

   ============================== =================================================================
   target                         runs
   ============================== =================================================================
   ``eco-bench``                  the 14 runs from zeros in Verilator, built and run as sign-off
                                  does
   ``eco-bench-random``           the 14 runs from 16 seeds (``+verilator+rand+reset+2
                                  +verilator+seed+N``, N = 1 to 16)
   ``eco-bench-unknown``          the 14 runs from unknown values in the four-state simulator
   ============================== =================================================================

Each target runs on the patched RTL, or on rtl/ as released with
``ECO_BENCH_RTL=release``. A run passes when its exit status is 0 and its last
line is ``BENCH PASS`` with no ``BENCH FAIL`` or ``%Error`` line. A missing
binary, a crash or a timeout of 120 s fails the run, and one failed run fails
the target. Six runs go in parallel.

Result
------

On release 1.2 the same four seeds stop every run of the release bench at time
zero::

    [0] %Error: cfp_lane.sv:426: Assertion failed in cfp_tb.dut.g_lane[0].u_lane.unnamedblk9: 'assert' failed.
    workload: 12 of 16 pass, failed: seed-6 seed-7 seed-9 seed-15
    first-1: 12 of 16 pass, failed: seed-6 seed-7 seed-9 seed-15
    144 of 224 runs pass

The reset-order runs fail from every seed. In seeds 2 and 5 they stop on the
same assertions, because the bench's own variables take other random values and
move the draw. In the other seeds they fail on the reset order alone, with the
same 42 and 39 cases as from zeros.

On the patched RTL::

    workload: 16 of 16 pass
    resetorder: 16 of 16 pass
    resetorder-2: 16 of 16 pass
    224 of 224 runs pass

.. table:: Before and after

   ===================================== ================ ================
   starts                                release 1.2      patched RTL
   ===================================== ================ ================
   zeros, release bench (12 runs)        12 of 12         12 of 12
   zeros, reset-order runs               0 of 2           2 of 2
   16 seeds, release bench               144 of 192       192 of 192
   16 seeds, reset-order runs            0 of 32          32 of 32
   unknown values, release bench         12 of 12         12 of 12
   unknown values, reset-order runs      0 of 2           2 of 2
   ===================================== ================ ================

The 16 seeds of the 14 runs take about 75 s on six cores, and the unknown
starts about 5 s.

Not checked here
----------------

- Random two-state starts in the four-state simulator.
- Gate-level runs. Sign-off repeats the release bench on the netlists from
  three random starts and from all ones.
