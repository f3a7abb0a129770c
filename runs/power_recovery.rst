Power recovery on the SRAM clocks
=================================

The power breakdown of release 1.1 (run record *Power on the workload by
class*) found that no SRAM sat behind a clock gate, while the SRAM model
charges 1.35 pJ on every edge of its clock whether ``ce_in`` is high or not.
Release 1.2 gives each SRAM a clock gate of its own, enabled by the bank's
chip enable, and gates the lanes' drain word (``p01_word``) on the drain
unit's read window. The function is unchanged: the testbench is the one of
release 1.1, byte for byte, and every run passes.

Both columns come from the same script, workload and allowance::

    python3 scripts/power_breakdown.py build/signoff/cfp

on the sign-off run of release 1.1 from a clean checkout of commit
``95ac7aa`` and on the closing run of release 1.2 (run record *Sign-off of
release 1.2 before its release*). The workload is the bench's
``workload`` test, seed 1, at the typical corner on the routed netlist with
extracted parasitics. The script reconciles the instances with sign-off's
internal, switching and leakage figures to the microwatt and adds the locked
SRAM allowance.

Before and after
----------------

==================================== ======= ========= ======= ========= =========
Class                                Release 1.1       Release 1.2       Change
------------------------------------ ----------------- ----------------- ---------
\                                    Cells   mW        Cells   mW        mW
==================================== ======= ========= ======= ========= =========
SRAMs (Liberty)                      18      74.79     18      43.10     -31.69
Clock buffers                        1,271   13.05     1,106   11.19     -1.86
Clock gates                          115     0.08      139     0.34      +0.26
Registers                            20,183  33.15     20,159  32.40     -0.75
Other logic                          60,520  26.62     59,668  26.72     +0.10
Hold buffers                         918     0.12      1,184   0.16      +0.04
**Cells and SRAMs**                          147.79              113.91    -33.88
SRAM allowance (``power.macro_mw``)  18      36.00     18      36.00     0
**Sign-off figure**                          183.79              149.91    -33.88
==================================== ======= ========= ======= ========= =========

Clock buffers include the buffers that feed the SRAM gates (25 cells,
0.21 mW, against 18 SRAM clock buffers and 0.38 mW before). The clock gates
include the 18 SRAM gates (``ICGx8DC``, 0.26 mW). Hold buffers here are the
RVT delay cells and every cell that hold repair named, which includes some
that later repair sized to LVT; ``make hold-census`` counts 1,031 by path
class (737 scan input, 206 functional, 88 port).

The sign-off figure fell by 33.9 mW, 18.4%, against an aim of 25 mW and the
breakdown's estimate of about 33 mW.

The script traces the clock pin of every register, clock gate and SRAM back
through buffers and inverters to a gate or a port, and stops on any other
cell or on a second gate. It found each SRAM behind its own gate alone, fed
from ``clk_core`` through buffers only.

Where it came from
------------------

::

    SRAMs behind a clock gate: 18 of 18; ce_in high: min 0.419, mean 0.557, max 0.833; internal 39.66 mW
    flops behind a clock gate: 18765 of 20159 (93.1%)
    g_lane[*].u_lane.u_gate_drain.u_icg      6    576  0.116    0.20     0.021

- **SRAMs.** The SRAMs' internal power fell from 71.21 to 39.66 mW, in
  proportion to the edges they still see: the gates pass 55.7% of the clock
  on the workload (83% in bank 0, 42% in banks 1 and 2). The estimate of
  31.8 mW was met to 0.1 mW. Their leakage (2.32 mW) and switching are
  unchanged.
- **Drain word.** The 576 ``p01_word`` registers now run 11.6% of cycles and
  draw 0.20 mW. ``vld_drain_bank`` and its fanout clones (84 registers,
  0.15 mW) stay on the free clock: gated, the clones would hold their own
  values, and sign-off's RTL comparison failed on them (run record *SRAM
  clock gates on the tree*). Together the two gave about 1 mW, as estimated.
- **Clock tree.** The tree lost 165 buffers and 1.86 mW: the drain word's
  registers moved behind their gates, and the SRAM clock pins, which each
  loaded a buffer on every edge, now load their gates.
- **Gates and hold buffers.** The 24 new gates cost 0.26 mW, mostly the
  ``ICGx8DC`` clock pins, which toggle on every edge. Hold buffers rose by
  266 cells and 0.04 mW, nearly all on scan inputs between gated domains.

What was not recovered
----------------------

- The 36.0 mW of ``power.macro_mw`` is drawn by no cell of the model and
  stays in the figure; it is now 24% of it.
- The lane pipeline registers (9,871, 23.6 mW) run behind gates that are open
  86% of the time on this workload.

Unchecked
---------

- The saving rests on the typical-only SRAM model's flat energy for each
  edge. An SRAM whose clock pin draws less when ``ce_in`` is low would save
  less.
- One workload (seed 1) at the typical corner, without glitches.
