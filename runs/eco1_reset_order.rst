ECO 1, reset order
==================

Release 1.2 asked the SoC to release ``core_rst_n`` together with or after
``ring_rst_n``. The first functional ECO drops that rule, and *cfp interface*,
section Resets (table Reset order) and section Collisions and order, now gives
the outcome of every order. When the two resets overlap, the core never takes
the shadow held before the ring reset and runs on the defaults until the first
transfer after a ``ring_load`` that follows the ring's release.

On release 1.2 a core that leaves reset between the fall of ``ring_rst_n`` and
the ring's clearing edge (the second ``ring_clk`` edge after the pin falls) can
still see the acknowledge high and the shadow-valid flag set, so it takes the
old shadow. The patch masks the flag with the ring reset synchronizer's output,
which falls with the pin.

The bench
---------

``eco/tb/cfp_reset_order_tb.sv`` drives the block from the vectors of the
release bench's reset case, which the model writes: one group on the defaults
and two groups on two programmed configurations, all with ensembles of eight.
In the model every pixel of lane 0 differs between any two of the three, so a
group on the wrong configuration fails every checked pixel.

Each case starts with a core reset held over four ring cycles and released just
after a ``ring_clk`` edge, so the fetch that follows takes the same cycles
every time. In the cycle in which that fetch completes the acknowledge is still
high. The resets of the case are placed from there, and then:

- the first group after the resets must run on the defaults (all 1,536
  pixels),
- the other programmed configuration is shifted in and loaded after that
  group's first beat, and the next group must run on it (256 pixels of lane 0).

The two programmed configurations alternate, so the shadow held before the ring
reset always differs from the value loaded after it. Both resets keep their
minimum lengths (8 ``clk_core`` cycles, 4 ``ring_clk`` cycles) or longer. The
bench also checks that ``iq_ready``, ``hb_ready`` and ``out_valid`` are low
during the core reset and on the first edge after it, and has a watchdog.

.. table:: Runs

   ============================== ======================================================================
   plusargs                       cases
   ============================== ======================================================================
   ``+test=resetorder``           core reset in the cycle of the fetch, ring reset one cycle later, core
                                  released 7 to 154 cycles after the ring pin falls (148 offsets, one
                                  round trip of five ring cycles), from 45.5 cycles before to 101.4
                                  cycles after the clearing edge. From offset 127 on the core is
                                  released after the ring.
   ``+test=resetorder +seed=2``   ring reset 0 to 146 cycles after the fetch in steps of two (74
                                  phases over one round trip), core reset one cycle later and released
                                  at its minimum. Then a load between the two releases, in both orders
                                  of assertion (the first group runs on the loaded value), a ring reset
                                  alone, and a core reset after the ring's release with and without a
                                  load.
   ============================== ======================================================================

Both runs also start with the power-up, both resets from time zero and a first
group on the defaults.

Result
------

On release 1.2 the core takes the old shadow whenever it leaves reset more than
about five cycles before the clearing edge while the acknowledge is high::

    ERROR 6742.880 ns cycle 9916: core first at 0, core released at 7 (45.5 cycles before the clearing edge, before the ring): group 0 on the defaults: 1536 pixels differ;
      group 0 on the defaults: lane 0 pixel 0 out_data 69448, expected 929ca
    ERROR 147783.040 ns cycle 217328: core first at 0, core released at 48 (5.3 cycles before the clearing edge, before the ring): group 0 on the defaults: 1536 pixels differ;
    pass core first at 0, core released at 49 (4.1 cycles before the clearing edge, before the ring), fetched with ring_rst_n low
    reset order: 148 offsets checked, 42 failed; other cases: 1 checked, 0 failed
    failed: 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47 48

In the second run it fails in the phases in which the acknowledge is high when
the resets fall, and passes in the others::

    reset order: 74 offsets checked, 39 failed; other cases: 6 checked, 0 failed
    failed: 0 2 4 6 8 10 12 14 16 18 20 22 24 26 28 30 32 34 36 38 40 42 44 46 48 50 52 54 56 58 60 62 64 66 68 70 142 144 146

The patched RTL passes every case::

    pass core first at 0, core released at 48 (5.3 cycles before the clearing edge, before the ring), fetched with ring_rst_n low
    reset order: 148 offsets checked, 0 failed; other cases: 1 checked, 0 failed
    BENCH PASS
    reset order: 74 offsets checked, 0 failed; other cases: 6 checked, 0 failed
    BENCH PASS

.. table:: Before and after

   ===================================== ====================== ===============
   run                                   release 1.2            patched RTL
   ===================================== ====================== ===============
   resetorder, 148 offsets               42 fail (7 to 48)      all pass
   resetorder-2, 74 phases               39 fail                all pass
   other cases (7 in both runs)          all pass               all pass
   four-state simulator, unknown start   same 42 and 39 fail    all pass
   Verilator time, the two runs          7.0 s and 4.6 s        7.0 s and 4.1 s
   ===================================== ====================== ===============

The times are from an idle machine. While layout runs share it, the first run
takes up to 10 s. The twelve runs of the release bench pass on both RTLs from
zeros, and with the two reset-order runs the ECO bench takes about 28 s in
Verilator, one run after the other. ``make eco-bench`` runs it on the patched RTL, and
``make eco-bench ECO_BENCH_RTL=release`` on rtl/ as released.

A finding on the patched RTL
----------------------------

In 44 of the 148 offsets of the first run and 39 of the 74 phases of the
second, the core's first transfer completes while ``ring_rst_n`` is still low.
The core leaves reset with the acknowledge still high, finds the shadow not
valid and ends the transfer, so ``iq_ready`` rises and the first group starts
on the defaults before the ring has left reset. The configuration outcome is
the specified one, but *cfp interface*, section Resets, says that the transfer
needs the ring out of reset. The bench counts these transfers and does not fail
on them. The sentence should say that a transfer can also end, on the defaults,
while the ring is in reset.

Not checked here
----------------

- The core-first run asserts the resets at one phase of the handshake only, the
  cycle of the fetch. Other phases are covered with the ring reset first and
  the core released at its minimum.
- A ring reset longer than its minimum, and ``ring_clk`` at other phases
  against ``clk_core`` than the release bench's.
- The order in which the ring reset falls after the core's release but before
  its first transfer, where either configuration is allowed.
- ``ring_out`` and the status bits of the segment after the resets.
- Gate-level runs of the reset-order bench.
