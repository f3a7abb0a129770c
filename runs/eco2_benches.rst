ECO 2, bench runs on the patched RTL
====================================

ECO 2's patched RTL (``build/eco2/rtl``, release 1.3's RTL with
``eco2/rtl.patch``) must pass every RTL run that release 1.3 passes: the
release bench's twelve runs, the two reset-order runs (*ECO 1, reset order*),
both from zeros, from 16 random starts and from unknown values, and the
fetchreset run of the handshake bench (*ECO 1, ring reset during the first
fetch after a core reset*). The handshake runs themselves are in the run record
*ECO 2, configuration handshake after a core reset*.

Runs
----

The ECO 1 targets now take a third RTL, ``ECO_BENCH_RTL=eco2`` and
``ECO_HANDSHAKE_RTL=eco2``, which builds from ``eco2/design.json`` into
``build/eco2/bench_patched`` and ``build/eco2/handshake_patched``. The ECO 2
targets call them with that setting.

.. table:: Make targets

   ========================== ================================================================
   target                     runs
   ========================== ================================================================
   ``eco2-bench``             ``eco-bench``, the 14 runs from zeros in Verilator
   ``eco2-bench-random``      ``eco-bench-random``, the 14 runs from 16 seeds
                              (``+verilator+rand+reset+2 +verilator+seed+N``, N = 1 to 16)
   ``eco2-bench-unknown``     ``eco-bench-unknown``, the 14 runs from unknown values in the
                              four-state simulator
   ``eco2-fetch-reset``       ``eco-fetch-reset``, the ring reset at 118 offsets after a core
                              reset of four ring cycles
   ========================== ================================================================

Each run is judged as for ECO 1. A run passes on exit status 0 and a last line
``BENCH PASS``, and a missing binary, a crash or a timeout of 120 s fails it.
The fetchreset run also fails on a failed offset, a missing summary or
stability line and, as every run of the handshake bench now does, on a change
of the shadow while the core takes it. Six runs go in parallel.

Results
-------

.. table:: Runs passed

   ===================================== ====================== ==================
   runs                                  release 1.3's RTL      ECO 2's RTL
   ===================================== ====================== ==================
   zeros, release bench (12 runs)        12 of 12               12 of 12
   zeros, reset-order runs               2 of 2                 2 of 2
   16 seeds, release bench               192 of 192             192 of 192
   16 seeds, reset-order runs            32 of 32               32 of 32
   unknown values, release bench         12 of 12               12 of 12
   unknown values, reset-order runs      2 of 2                 2 of 2
   fetchreset, 118 offsets               118, 0 failed          118, 0 failed
   ===================================== ====================== ==================

Release 1.3's column comes from ``make eco-bench``, ``make eco-bench-random``,
``make eco-bench-unknown`` and ``make eco-fetch-reset`` (``ECO_BENCH_RTL`` and
``ECO_HANDSHAKE_RTL`` at their default, ``eco``), ECO 2's from the four ECO 2
targets, all run on the same tree. From ``make eco2-bench``::

    resetorder zeros: PASS, 7.4 s
    resetorder-2 zeros: PASS, 4.7 s
    14 of 14 runs pass

and in the reset-order logs::

    reset order: 148 offsets checked, 0 failed; other cases: 1 checked, 0 failed
    reset order: 74 offsets checked, 0 failed; other cases: 6 checked, 0 failed

From ``make eco2-bench-random`` every run shows ``16 of 16 pass``, and then
``224 of 224 runs pass``. ``make eco2-bench-unknown`` ends with ``14 of 14 runs
pass``, and its reset-order logs give the same case counts as from zeros.

The fetchreset run splits its outcomes exactly as on release 1.3's RTL::

    outcomes: defaults 0 to 75, programmed 76 to 117
    stability: 3286 captures, 0 violations
    fetch reset: 118 offsets, 76 on the defaults, 42 programmed, 0 failed, BENCH PASS

Every one of the 118 offset lines, with the cycle of the first fetch and the
state of ``ring_rst_n`` at it, is the same on both RTLs. The core reset of this
run lasts four ring cycles, so the acknowledge is low well before the core
leaves reset, and the core's new wait for a low acknowledge never holds it.

The 14 runs from zeros take about 10 s on six cores after the build, the 16
seeds about 77 s and the unknown starts about 5 s.

The mask seen to matter
-----------------------

With ECO 2's core half, a reset order that needs the mask is rare. To show
that the reset-order bench still sees it, we ran ``make eco-bench`` on a copy
of ECO 2's RTL in ``build/eco2/nomask`` whose ``cfp.sv`` passes
``shadow_valid`` to the core unmasked::

    resetorder zeros: PASS, 7.4 s
    resetorder-2 zeros: FAIL (BENCH FAIL (3 errors)), 3.9 s
    13 of 14 runs pass

The twelve release-bench runs and the first reset-order run pass on that copy.
The copy is not in a make target; the command was ``make eco-bench
ECO_BENCH_RTL=eco2 ECO_BENCH_DIR=build/eco2/nomask ECO_BENCH_SOURCES=...
ECO_BENCH_INC=build/eco2/nomask/rtl`` with the copy's sixteen files.

Not checked here
----------------

- The fetchreset run after a core reset shorter than four ring cycles, where
  the first fetch could wait for the acknowledge to fall.
- Sign-off's gate-level runs of the benches on an ECO 2 netlist, and the
  mutants, scan shift and equivalence rows of the test plan in
  *cfp: blood-flow decorrelation processor*, section Functional ECO 2.
- Random two-state starts in the four-state simulator.
