Clock inverters off data nets
=============================

The layout of *Clock tree with the SRAMs ahead of their lanes* failed the
fanout check of the cloned registers once the tree was built:

::

    check_fanout: FAIL: 1 of 633 registers exceed 32 leaf sinks,
      worst g_lane[1].u_lane.vld_rd_seam[3]$_SDFF_PP0__clone1 with 66

After global placement the same register had 27 leaf sinks by the check. The
difference was one cell, ``rebuffer3280``, which timing-driven placement had
put on the register's inverted net as a CKINVDCx16. Register cloning and the
check follow BUF, INV and HB cells to the leaf sinks and took the CKINVDCx16
for a sink, so the 40 pins behind it were never shared out. The repair after
the tree resized the cell to an INVx1, and the check then saw them. A
placement-stage layout passed the check only because of the same cell.

We now bar CKINVDC cells in the flow's DONT_USE_CELLS, so that no data net
gets one. The clock tree is built from BUF cells and loses nothing. In the
same run the SRAM feed search prices the way to a feed at 0.2 ps/um in place
of 0.3, over five passes in place of three.

Results
-------

The whole flow was run again from the floorplan, with the same netlist.

========================== =============== =============== ===============
Figure                     Placement       Clock tree      Global route
========================== =============== =============== ===============
Setup WNS                  -16.6 ps        +11.3 ps        +7.6 ps
Setup TNS                  -29.9 ps        0               0
Hold WNS, fast             ideal clocks    +10.0 ps        +10.0 ps
Hold buffers (RVT)         0               6,501           10,230
Cells LVT / SLVT / RVT     85 / 15 / 0.1%  78 / 15 / 7%    75 / 14 / 11%
Design area                39,431 um2      40,312 um2      40,364 um2
Utilization                64%             65%             65%
Overflow                   n/a             n/a             2 tracks
Cloned registers, worst    29 sinks        29 sinks        29 sinks
========================== =============== =============== ===============

The placed design misses by more than before, within the 34 ps that the
placement may lose. The worst paths are a lane product
(``g_lane[1].u_lane.mul_ii[0][19]``, -16.6 ps) and the drain transport from
lane 3 into ``u_drain.p02_word[7]`` (-8.9 ps). The second is mostly wire: the
lane's read word crosses about 200 um of the band on four unsized inverters
with slews near 120 ps. Both close in the repair after the tree. The two gcell
edges over capacity at global route lie at the south mouth of the channel
after lane 5 bank 0 and have free tracks beside them.

The tree builder made 1,187 buffers for clk_core over nine levels, with a
latency of 298 to 324 ps by its own estimate. The arrivals read after the
SRAMs were hung on the tree:

=================== ======== ========= ========= ========= ========
Clock               Sinks    Min ps    Mean ps   Max ps    Spread
=================== ======== ========= ========= ========= ========
clk_core            20,051   313.3     324.2     346.6     33.3
ring_clk            204      174.0     174.7     177.6     3.6
=================== ======== ========= ========= ========= ========

============ ================= ======== ======== ========
Lane         Register mean ps  Bank 0   Bank 1   Bank 2
============ ================= ======== ======== ========
0            326.5             53.4     54.0     66.3
1            322.4             63.8     64.5     70.8
2            324.0             65.8     66.1     47.4
3            324.4             54.2     52.8     42.9
4            323.0             37.6     37.9     47.6
5            322.8             53.2     53.6     51.7
============ ================= ======== ======== ========

Lane 4 has no tree net early enough near banks 0 and 1. The port registers
lie within 16.2 ps of their clock's mean on clk_core and within 1.4 ps on
ring_clk. The SLVT share is 14.2% and the floorplan check passes.

Unchecked
---------

- Detailed routing and the DRC count.
- The clock figures rest on placement estimates.
