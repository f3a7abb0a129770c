Clock tree with the SRAMs ahead of their lanes
==============================================

This run builds the clock trees on the placement of *Placement with turned
SRAMs, scan and LVT* and takes the design on to global routing. Figures are
read at the slow corner with late derates unless stated.

Tree
----

The tree builder would put the 18 SRAMs on a macro tree of their own and
balance it apart from the registers. Their clock pins are therefore taken off
the net before the tree is built. Afterwards each gets a BUFx4 of its own
beside the macro, since the pin is 25 fF, and the buffer is fed from the
register tree. In three passes the feed moves to the tree net whose arrival
brings the pin nearest 60 ps ahead of the mean of its lane's registers. The
first choice of feed, by arrival alone, took nets up to 170 um away and gave
the SRAM pins slews up to 650 ps and the nets' own registers up to 160 ps of
extra delay. Each um to the feed point is now priced at 0.3 ps.

Clock wires are estimated on M5 and the tree is built of LVT BUFx4, BUFx8
and BUFx12f. The tree builder gave clk_core 1,139 buffers over 11 levels
(latency 296 to 316 ps by its own estimate) and ring_clk 25 buffers over 5.

The arrival at every register and SRAM clock pin, read after the SRAMs were
hung on the tree:

=================== ======== ========= ========= ========= ========
Clock               Sinks    Min ps    Mean ps   Max ps    Spread
=================== ======== ========= ========= ========= ========
clk_core            20,050   310.9     321.9     345.2     34.4
ring_clk            204      180.6     181.7     182.7     2.1
=================== ======== ========= ========= ========= ========

============ ================= ======== ======== ========
Lane         Register mean ps  Bank 0   Bank 1   Bank 2
============ ================= ======== ======== ========
0            325.4             64.6     65.0     55.0
1            326.3             58.0     58.2     55.3
2            318.7             44.8     45.1     50.4
3            321.4             52.5     53.0     44.7
4            322.1             46.7     47.4     57.5
5            321.7             50.3     50.6     59.7
============ ================= ======== ======== ========

The bank columns give each SRAM's lead on its lane in ps. The 229 clk_core
registers on port paths lie within 15.1 ps of the mean (``u_iq_in.in_data``
at the west edge is the farthest), and the 79 ring_clk ones within 1.1 ps.
The spread of clk_core grew from 20 ps to 34 ps where the SRAM feeds load
their nets, the latest registers being ``g_lane[0].u_lane.p01_word`` beside
the feed of lane 0.

Repair
------

Timing is repaired after the tree with the flow SDC read again, so that the
port budgets count from the registers' mean arrival. Setup repair came first
and left no failing endpoint. Hold repair then found 6,826 endpoints under
the 10 ps margin, nearly all scan inputs (``SI``), and added 7,001 RVT hold
buffers. At global routing the wires read shorter, and 3,914 more RVT buffers
were needed.

======================== =============== =============== ===============
Figure                   Placement       Clock tree      Global route
======================== =============== =============== ===============
Setup WNS                -2.2 ps         +9.1 ps         +6.8 ps
Setup TNS                -2.2 ps         0               0
Hold WNS, fast           ideal clocks    +9.5 ps         +10.0 ps
Hold buffers             0               7,062           10,976
Cells LVT / SLVT / RVT   84 / 16 / 0.1%  77 / 15 / 8%    73 / 15 / 12%
Design area              39,425 um2      40,326 um2      40,411 um2
Utilization              63%             65%             65%
Overflow                 2 tracks        not run         1 track
======================== =============== =============== ===============

The global-route figures are the stage's own, on global-route parasitics. The
one edge over capacity lies at the mouth of the clk_core pin channel (157,
12 um) and has free tracks beside it.

Unchecked
---------

- Detailed routing, and so the DRC count, was not run.
- The clock arrivals come from placement estimates, not from routed wires.
- The RVT buffers (11,068, nearly all HB1xp67) take 677 um2. A smaller hold
  margin would save some of them.
