Power on the workload by class
==============================

The third whole sign-off run measured the power of the layout of commit
``3c7eca7`` on the bench workload (test ``workload``, seed 1, 9,857 ns at
680 ps, six groups), on the routed netlist with extracted parasitics at the
typical corner. It reported 183.5 mW, where the specification (*cfp:
blood-flow decorrelation processor*, Floorplan) gives about 100 mW. We split
the figure by class with the run's own per-instance power table, its routed
netlist and the pin activity of the workload::

    python3 scripts/power_breakdown.py build/signoff/cfp3

The script traces the clock pin of every register, clock gate and SRAM back
through buffers and inverters to a clock gate or a clock port. A buffer or
inverter met on the way is clock tree, and it is counted behind a gate when
the trace reaches the gate after it. The flow's own ``6_final.v`` gives the
same output as the netlist that sign-off wrote.

The sign-off figure
-------------------

The instances add up to 147.5 mW, and their internal, switching and leakage
parts equal sign-off's own figures (115.0, 30.0 and 2.5 mW). The power log
holds no total of its own. The other 36.0 mW is the ``power.macro_mw`` entry
of the sign-off limits, 2.0 mW for each ``fakeram_256x128``. Sign-off adds it
to each SRAM on top of what the SRAM's Liberty model gives, which is already
4.15 mW for each SRAM on the workload. The gap is 18 x 2.0 mW to the
microwatt, so nothing else is in the figure (switching on nets driven by
ports, which no instance carries, is not counted either). The SRAMs are
therefore counted once through their model and once more through the
allowance.

::

    power.macro_mw adds 2.00 mW to each of 18 fakeram_256x128: 36.00 mW
    sign-off figure 183.52 mW, instances 147.52 mW, macro allowance 36.00 mW
      internal: instances 115.031 mW, sign-off 115.031 mW
      switching: instances 29.997 mW, sign-off 29.997 mW
      leakage: instances 2.489 mW, sign-off 2.489 mW

Breakdown
---------

Shares are of the 147.5 mW of the instances. The 133,752 fill, decap and tap
cells draw nothing in the table and are left out. The clock tree and the
registers equal sign-off's clock and sequential figures (12.33 and 33.35 mW),
and hold buffers with other logic equal its combinational figure (27.11 mW).

============================= ======== ========= ========= ======= ======== ======
Class                         Cells    Internal  Switching Leakage Total mW Share
============================= ======== ========= ========= ======= ======== ======
Clock buffers ahead of gates  349      1.98      1.84      0.00    3.82     2.6%
Clock buffers behind gates    771      2.64      5.40      0.00    8.04     5.5%
SRAM clock buffers            18       0.05      0.33      0.00    0.38     0.3%
Clock gates                   115      0.07      0.01      0.00    0.08     0.1%
**Clock tree**                1,253    4.73      7.59      0.01    12.33    8.4%
Registers                     20,219   29.54     3.78      0.03    33.35    22.6%
Hold buffers                  8,831    0.35      0.26      0.00    0.61     0.4%
Other logic                   61,789   9.20      17.17     0.14    26.50    18.0%
SRAMs (Liberty)               18       71.21     1.20      2.32    74.73    50.7%
**Instances**                 92,110   115.03    30.00     2.49    147.52   100%
SRAM allowance                18                                   36.00
**Sign-off figure**                                                183.52
============================= ======== ========= ========= ======= ======== ======

Hold buffers are the RVT delay cells (``HB*`` and ``BUFx2_ASAP7_75t_R``) and
every cell named ``hold*``, which includes 56 that later repair sized to LVT
``BUFx2`` and ``BUFx4``.

Nearly all of the SRAMs' 71.2 mW of internal power comes from the clock pin.
The model charges 1.345 pJ on each edge of ``clk`` whether ``ce_in`` is high or
not, 3.96 mW for each SRAM at 1.47 GHz. Most of the distance to the
specification's 100 mW lies in the SRAMs, which count 74.7 mW by their model
plus the 36.0 mW allowance, where the specification allowed 2.0 mW for each
(36 mW in all). The remaining cells draw 72.8 mW.

Clock gating
------------

Of the 20,219 registers, 18,237 (90.2%) sit behind a clock gate: 18,119 of
20,014 on ``clk_core`` (90.5%) and 118 of 205 on ``ring_clk`` (57.6%). No
register sits behind two gates, and no SRAM sits behind any. The 115 gates
(``ICGx1``) drive 18 to 2,106 registers each. The test enable is low all
through the workload, so the duty of a gate is the static probability of its
``ENA`` pin. The toggles of ``GCLK`` over those of ``CLK`` give the same mean.

::

    enable duty: min 0.000, median 0.010, mean 0.064, max 0.865, flop-weighted mean 0.554

=============================================== ====== ========= ========== ============
Clock of the registers                          Gates  Registers Duty       Registers mW
=============================================== ====== ========= ========== ============
Lane pipeline (``u_gate_pipe``)                 6      9,919     0.865      23.56
Back end (``u_be_gate``)                        1      2,106     0.670      3.72
Seam buffer (``g_seam[*].u_gate_seam``)         36     4,608     0.020      1.27
Persistence entries (``g_entry[*].u_gate``)     64     1,152     0.010      0.30
Configuration (``u_cfg_core``, ``u_cfg_ring``)  8      452       0 to 0.017 under 0.01
Ungated, ``clk_core``                                  1,895     1          4.48
Ungated, ``ring_clk``                                  87        1          0.01
=============================================== ====== ========= ========== ============

The mean over gates is low because most gates sit on the seam buffer, the
persistence entries and the configuration, which are open 0 to 2% of the
time. The weighted mean is high because the six lane pipeline gates hold half
of all registers and are open 86.5% of the time on this workload.

Waste and what can be recovered
-------------------------------

- **Hold buffers.** The 8,831 cells (8,693 from hold repair, 138 port and
  scan buffers that are delay cells) draw 0.61 mW, 0.4% of the instances.
  Removing them all would save less, 0.49 mW. Each output net stays and its
  old driver switches it, so only their internal and leakage power (0.35 mW)
  and their input pins (0.14 mW, from the Liberty pin capacitance and the
  workload's toggle rates) go away. 7,860 of them feed scan inputs and
  nothing else, and they still toggle in the functional mode, behind every
  change of the register before them in the chain. They are not worth a
  layout change for power. Their cost is the area (about 540 um² by the
  cells' LEF sizes) and the routing.
- **SRAM clocks.** All 18 SRAM clock pins run on every cycle. ``ce_in`` is
  high on 83% of cycles in bank 0 and on 42% in banks 1 and 2. A clock gate
  in front of each SRAM, enabled by ``ce_in``, would take 31.8 mW off the
  model's figure. It needs an RTL change in the SRAM wrapper, and the SRAM
  clock lead would have to be set again. The saving rests on the model's flat
  energy for each edge, which a typical-only model cannot confirm.
- **Ungated lane registers.** The lanes' ``p01_word`` and ``vld_drain_bank``
  registers (672) run on every cycle but change on about 2% of them, and
  draw 1.26 mW. A gate would save about 1 mW, again with an RTL change.

Not recovered
-------------

- The lane pipeline registers draw 23.6 mW, the largest share outside the
  SRAMs. Their gates are open 86.5% of the time because the workload keeps the
  pipeline busy, so finer gates would gain little.
- The 821 ungated ``u_iq_in`` registers (2.33 mW) change on 19% of cycles.
  They take a sample on nearly every cycle.
- The 8.0 mW of clock buffers behind gates lie mostly under the lane pipeline
  gates, and follow their duty.
- The 36.0 mW allowance is drawn by no cell of the model. Whether it stays is
  a question for the sign-off limits, and a corrected figure for the
  specification is proposed separately.

Failing input
-------------

The script stops on a missing file, a line it cannot read, an instance it
cannot classify, or a total that does not reconcile with the sign-off figure.
With the table cut at 9,000,000 bytes::

    power: FAIL, build/power/instances_cut.tsv: line 147790 is cut or malformed:
      'g_lane[1].u_lane._14288_\tINVx1_ASAP7_75t_L\t2.9593660855198323e-8\t1.4797900860230'

The table cut at a line boundary failed because its instances no longer
matched the netlist's. A copy with one cell changed to
``AND2x2_ASAP7_75t_SRAM`` failed on ``_1846_ (AND2x2_ASAP7_75t_SRAM) fits no
class``, and a missing run folder failed on the missing table.

Unchecked
---------

- The SRAM figures rest on the typical-only ``fakeram_256x128`` model and
  are estimates.
- One workload (seed 1) at the typical corner was measured, and glitches are
  not counted.
- The savings for the SRAM clock gates and the lane registers are read from
  the activity. Neither was built.
- The layouts after ``3c7eca7`` (from ``8adc9db`` on) were not measured.

Closing layout
--------------

The same script on the closing run (commit ``622d86e``, runs/signoff_closing.rst)
gave 183.8 mW, of which 147.8 mW are cells and SRAMs and 36.0 mW the SRAM
allowance. The chains in clock order and the lower hold margin took the hold
buffers from 8,831 to 918 cells (889 from hold repair, 608 of them on scan
inputs alone) and their power from 0.61 to 0.12 mW. The clock tree drew 0.8 mW more than on
the earlier layout; its cause was not looked into.

============================= ======== ========= ========= ======= ========
Class                         Cells    Internal  Switching Leakage Total mW
============================= ======== ========= ========= ======= ========
Clock tree                    1,386    5.42      7.69      0.01    13.12
Registers                     20,183   29.30     3.82      0.02    33.15
Hold buffers                  918      0.07      0.04      0.00    0.12
Other logic                   60,520   9.25      17.25     0.13    26.62
SRAMs (Liberty)               18       71.21     1.26      2.32    74.79
**Instances**                          115.26    30.06     2.47    147.79
SRAM allowance                18                                   36.00
**Sign-off figure**                                                183.79
============================= ======== ========= ========= ======= ========

::

    flops behind a clock gate: 18219 of 20183 (90.3%)
    enable duty: min 0.000, median 0.010, mean 0.061, max 0.862, flop-weighted mean 0.549

The SRAM clock gate and the gating of the lanes' ``p01_word`` and
``vld_drain_bank`` registers were not built: each needs an RTL change after
the freeze, and the first rests on the model's flat energy for each edge.
