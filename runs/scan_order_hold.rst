Scan chains in clock order and the hold margin
==============================================

The layout of commit ``8adc9db`` carried 8,868 RVT hold buffers, 10% of its
cells, and 7,836 of them sat on scan inputs. The chains were stitched by
location after the first global placement, before the tree existed, so a
flop's ``SI`` was often captured on a leaf clocked well after the one that
launched it. The flow then repaired hold to a 10 ps margin, which config.mk
justified by flat timing at a top that this single-level block has none of.
Even two flops on one leaf meet hold on ``SI`` by only about 6 ps at FF
(``SDFHx1`` clock to ``QN`` against 8 ps of uncertainty and the derates), so
nearly every scan wire took a delay cell.

Causes and fixes
----------------

- **Chain order.** flow/scan_restitch.tcl runs behind the tree, before timing
  repair. Each chain keeps its flops and its ports and is walked back from
  ``scan_out``. Its flops are put in bins of 2 ps by their clock arrival,
  latest bin first, and each bin is walked by nearest neighbour from where the
  last one ended. A synchronizer's first stage stays right ahead of its
  second. A scan input is then captured no later than 2 ps after its launch,
  and usually on the same leaf. The chain file that the scan shift simulation
  reads is written again in the new order. Flop-to-flop wire of the core
  chains went from 44,300 um to 40,500 um on the first such layout.
- **Hold margin.** The margin is now set from the gap between the flow's final
  hold figure and sign-off's at FF. The flow read 1.9 ps and 8.3 ps below
  sign-off on the layouts of ``8adc9db`` and ``3c7eca7``, and 1.3 ps above it
  on the first layout with reordered chains (flow +2.1 ps, sign-off +0.9 ps).
  The margin is 3 ps, the largest gap with 1.7 ps to spare.
- **Padding.** With the margin lowered, the router's hold repair went on
  padding ends that already met it: at global route 15 ends that missed by
  under 0.5 ps took 3,005 buffers. The tool settings now tell it to repair only
  the ends that miss (tools/README.rst), after the tree, at global route and
  after detailed routing.

Results
-------

Hold buffers by path class, counted by ``make hold-census`` on each final
netlist. A scan input buffer ends on ``SI`` pins alone, a port buffer starts
at an input port or ends at an output port, and the rest are functional.

===================== ============ ============ ============ ============
Class                 ``8adc9db``  Order, 2 ps  No padding   3 ps margin,
                                   margin                    2 ps bins,
                                                             port SDC
===================== ============ ============ ============ ============
Scan input            7,836        3,790        370          561
Functional            676          493          255          211
Port                  356          478          83           57
Total                 8,868        4,761        708          829
Cells in the layout   90,034       86,009       82,262       83,025
Sign-off hold (FF)    +9.9 ps      not run      +0.9 ps      +2.0 ps
Sign-off setup (SS)   +16.2 ps     not run      +12.6 ps     +11.5 ps
===================== ============ ============ ============ ============

The second to fourth columns are successive layouts of this work, built as
``cfp5``, ``cfp6`` and ``cfp8`` from the same netlist; the last adds the port budgets of
runs/port_margins.rst (commit ``8021a03``). On ``cfp6`` sign-off's slack and
electrical checks passed: setup +12.6 ps (func, SS), hold +0.9 ps (FF), 13
of 13 electrical items. Its worst hold path runs from
``g_lane[0].u_lane.mul_acc[34]`` to the ``SI`` of ``g_seam[2].entry[25]``:
the two flops differ by 1.2 ps in arrival, but their clocks part at
``clkbuf_leaf_1`` ahead of two different clock gates, so only 13 ps of common
path is credited against the derates. The 3 ps margin and the 2 ps bins
followed from that path. On ``cfp8`` the flow read +3.0 ps of hold after its
routed repair and sign-off +2.0 ps, a gap of 1.0 ps inside the margin.

The scan shift simulation passed on the reordered ``cfp5`` netlist::

    scan_shift: PASS: 17 chains shifted for 1449 cycles, lengths 1249, 1249,
      1249, 1249, 1249, 1249, 1249, 1248, 1248, 1248, 1248, 1248, 1248, 1249,
      1248, 1248, 203

Power
-----

On the workload the hold buffers of ``3c7eca7`` drew 0.61 mW of 147.5 mW
(runs/power_breakdown.rst), since scan wires switch only behind their
functional flop. Their cost was area (about 540 um²), routing and the
router's time, not power.
