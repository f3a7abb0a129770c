SLVT share by unit
==================

The specification allows SLVT on at most 28% of cfp's standard cells
(*cfp: blood-flow decorrelation processor*, section Floorplan). Release 1.2
(commit ``6319472``) had 16.15% and release 2.0 (commit ``61087e6``) 17.71%,
a rise that the run record *Release 2.0* left unexplained. Release 2.1 keeps
release 2.0's placement, and ECO 3 turned spares into logic without changing
any cell's type, so its routed DEF gives the same counts as release 2.0's, cell
for cell. This record splits the share by unit and by flow step and finds
where the extra SLVT cells came from.

Method
------

Cells are counted as the Vt check counts them: by the suffix of the cell name,
with fill, decap and tap cells and the 18 SRAMs left out and the spare cells
kept in. ``scripts/vt_by_unit.py`` does the counting. It reads a DEF or a flat
netlist and has three modes:

- ``units`` gives cells by unit, which is the instance name up to the unit
  (``g_lane[N].u_lane``, ``u_norm`` and so on). Cells that the flow added
  without a unit in their name (``rebuffer``, ``hold``, clock buffers, port
  buffers) are given to the unit of the cells they drive, through any further
  such cells. If they drive into more than one unit, or drive only output
  ports, they are counted as unattributed.
- ``origin`` compares a layout with its synthesized netlist by instance name.
- ``steps`` compares the flow's stage databases one after the next, cell by
  cell. Each database was written out as DEF by the layout tool.

Release 2.1 was read from its routed DEF and its routed netlist, which give
the same table. Release 1.2 was rebuilt with ``make final`` in a clone of its
own commit and gave 13,286 SLVT cells of 82,256 (16.15%), the recorded figure.
Release 2.0's stage databases were those of its release build, whose routed
DEF has the released MD5 (``9508208e...``). The commands and the layout
tool's messages are kept in ``tools/logs/slvt_share.txt``.

The script was seen to fail on bad input. A DEF cut off at 5 MB gave
``vt_by_unit: FAIL, ...: COMPONENTS lists 212680, read 54098`` (exit 1), and
``steps`` with a single layout gave ``vt_by_unit: FAIL, steps needs at least
two layouts`` (exit 1).

Release 2.1 by unit
-------------------

"Flow" counts the cells without a unit in their name that were given to the
unit, and they are already included in the unit's cells.

.. table:: Release 2.1 by unit, and the SLVT count of release 1.2

   ============================== ====== ====== ====== ====== ====== ====== ======== ========
   Unit                           Cells  SLVT   LVT    RVT    SLVT % Flow   SLVT 1.2 Change
   ============================== ====== ====== ====== ====== ====== ====== ======== ========
   ``g_lane[0].u_lane``           10,201 1,658  4,465  4,078  16.25  973    1,429    +229
   ``g_lane[1].u_lane``           10,209 1,508  4,475  4,226  14.77  929    1,495    +13
   ``g_lane[2].u_lane``           9,885  1,456  4,165  4,264  14.73  632    1,332    +124
   ``g_lane[3].u_lane``           10,228 1,712  4,419  4,097  16.74  979    1,435    +277
   ``g_lane[4].u_lane``           10,112 1,609  4,586  3,917  15.91  1,014  1,302    +307
   ``g_lane[5].u_lane``           9,867  1,485  4,078  4,304  15.05  642    1,344    +141
   ``u_norm``                     8,745  3,296  2,234  3,215  37.69  455    3,331    -35
   ``u_persist``                  3,906  804    1,002  2,100  20.58  374    621      +183
   ``u_iq_in``                    2,732  227    1,169  1,336  8.31   742    186      +41
   ``u_sigma``                    1,044  398    410    236    38.12  51     385      +13
   ``u_drain``                    1,003  156    338    509    15.55  201    88       +68
   ``u_contrast``                 888    259    356    273    29.17  34     219      +40
   ``u_cfg_core``                 795    21     183    591    2.64   49     17       +4
   ``u_cfg_ring``                 534    8      38     488    1.50   35     5        +3
   ``u_bank_ctrl``                125    2      39     84     1.60   8      2        0
   top level                      466    15     48     403    3.22   14     13       +2
   reset synchronizers, ``u_be``  30     8      14     8      26.67  11     6        +2
   spare cells                    1,600  0      1,440  160    0      0      none     0
   unattributed, several units    673    92     581    0      13.67  673    75       +17
   unattributed, output ports     63     4      55     4      6.35   63     1        +3
   **Total**                      83,106 14,718 34,095 34,293 17.71  7,879  13,286   +1,432
   ============================== ====== ====== ====== ====== ====== ====== ======== ========

The reset synchronizers row holds ``u_core_reset_sync``, ``u_ring_reset_sync``
and ``u_be_gate``. Without the spare cells the share of release 2.1 is 18.06%
(14,718 of 81,506). Most of the rise lies in the six lanes (+1,091), then in
``u_persist`` (+183) and ``u_drain`` (+68).

By origin, against each release's own synthesized netlist:

.. table:: SLVT cells by origin on the routed layouts

   =============================== =========== ===========
   Origin                          Release 1.2 Release 2.1
   =============================== =========== ===========
   synthesized cells               11,245      12,414
   repair buffers and inverters    2,036       2,277
   rebuilt logic, other flow cells 0           23
   register clones, port buffers   5           4
   clock tree, hold buffers        0           0
   spare cells                     none        0
   **Total**                       13,286      14,718
   =============================== =========== ===========

No hold buffer is SLVT on either release (0 of 1,130 and 0 of 402), so the
8 ps hold margin adds no SLVT cells. It acts only through the total count.

By flow step
------------

.. table:: SLVT cells after each step of the flow

   ======================================= =========== ====== =========== ====== ==========
   Step (stage database)                   Release 1.2 Change Release 2.0 Change Difference
   ======================================= =========== ====== =========== ====== ==========
   synthesis (``1_synth``)                 13,557             13,606             +49
   ideal-clock repair (``2_1_floorplan``)  4,463       -9,094 8,751       -4,855 +4,239
   global placement (``3_3_place_gp``)     12,345      +7,882 11,765      +3,014 -4,868
   resizing (``3_4_place_resized``)        12,462      +117   11,898      +133   +16
   tree, restitch, repair (``4_1_cts``)    13,392      +930   14,931      +3,033 +2,103
   global route (``5_1_grt``)              13,286      -106   14,718      -213   -107
   detailed route (``5_2_route``)          13,286      0      14,718      0      0
   ======================================= =========== ====== =========== ====== ==========

The two steps before placement move thousands of cells between Vts in
opposite directions, but they nearly cancel. Release 2.0 went into the tree
with 564 fewer SLVT cells than release 1.2 (11,898 against 12,462). The CTS
stage then added 3,033 SLVT cells against 930 on release 1.2, which is more
than the whole rise. In that stage, on release 2.0, setup repair turned
5,002 cells to SLVT and 2,303 away from it, and added 334 more SLVT cells
than it removed. On release 1.2 the figures were 3,986, 3,145 and 89.

Cause
-----

The CTS stage restitches the scan chains behind the tree, then repairs setup
and hold. Release 2.0 orders each chain by clock gate (run record *Hold at the
fast corner*, attempt A). We laid out release 2.0's netlist twice more, up to
the end of the CTS stage. In the first run the chains were restitched in
release 1.2's order by clock arrival, and in the second the spare cells were
left out. Up to detailed placement the first layout is release 2.0's, byte
for byte.

.. table:: End of the CTS stage, release 2.0's netlist

   ================================ ============ ============ ============ ============
   Figure                           Release 2.0  Arrival      No spare     Release 1.2
                                                 order        cells
   ================================ ============ ============ ============ ============
   chain order                      clock gate   arrival      clock gate   arrival
   spare cells                      1,600        1,600        none         none
   scan wire after restitch         62,979 um    46,848 um    58,935 um    43,610 um
   setup repair start, WNS          -147.1 ps    -156.5 ps    -186.2 ps    -100.0 ps
   setup repair start, TNS          -8,571 ps    -7,855 ps    -7,682 ps    -5,941 ps
   cells turned to / from SLVT      5,002/2,303  3,930/3,085  4,714/2,439  3,986/3,145
   hold buffers in the stage        335          1,337        242          781
   SLVT cells after the stage       14,931       12,962       14,391       13,392
   SLVT share after the stage       17.98%       15.43%       17.62%       16.35%
   ================================ ============ ============ ============ ============

The scan wire is the flop-to-flop length that the restitch reports. With the
chains in arrival order and nothing else changed, the stage ended with 1,969
fewer SLVT cells. Of those, 1,772 were in the lanes and 147 in ``u_norm``.
The order by clock gate therefore accounts for more than the whole rise of
1,432 cells. Leaving out the spares removed 540 SLVT cells at the same step,
a smaller effect, and on their own the spares lower the share by 0.35 points
because none of the 1,600 is SLVT.

Ordering by gate lengthens the scan wires everywhere, not only at the 260
hops from one gate to another. Measured between cell origins on the same
placement, the median hop grew from 1.08 to 1.35 um and the 90th percentile
from 3.46 to 4.91 um. Hops over 20 um rose from 325 to 528. Every flop's
output net also drives the next scan input, so the extra wire adds load at
the launch of nearly every functional path. The setup repair after the tree
sizes all cells together (the layout tool says so while repairing), so it
then turns more cells to SLVT and gives fewer back. The swaps are spread over
the lanes and do not gather behind the long hops. Only 294 of the 5,002 lie
within eight logic levels of the 528 flops with hops over 20 um. That fits a
small delay on many paths better than a large delay on a few. We did not
compare path slacks, so this mechanism is inferred.

The rise is the cost of the chain order that brought scan-input hold buffers
from 737 down to 64. With arrival order the same stage needed 1,337 hold
buffers instead of 335. At 17.71% the share stays well inside the limit, so
nothing is changed. If the share should need to come down, ordering the
gates inside each chain by position would shorten the hops between gates,
and running the repair after the tree with fewer Vt swaps would also help.
Neither was tried.

Not checked
-----------

- Each layout was made once. We did not measure how much the repair's
  result moves on a change that should not matter, so the 540 cells
  credited to the spares may be within that noise.
- The two extra layouts stopped at the end of the CTS stage. They were not
  routed or signed off, and their timing after routing is not known.
- Release 2.0 with the 3 ps hold margin was not laid out. The margin's
  effect rests on the hold buffers containing no SLVT cells.
- The opposite moves of the ideal-clock repair and global placement (+4,239
  and -4,868 against release 1.2) were not explained.
- No sign-off run was made. Every figure here is a cell count from the
  layouts.
