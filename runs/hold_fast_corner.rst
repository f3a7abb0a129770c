Hold at the fast corner
=======================

Release 1.4 met hold at FF by 0.9 ps, on a scan path between two seam-buffer
entries of lane 3 (``g_seam[2].entry[89]`` to the ``SI`` of
``g_seam[5].entry[108]``). The chains were ordered by clock arrival behind
the tree (run record *Scan chains in clock order and the hold margin*), but
the two flops hung under different clock gates, and their clock paths parted
at ``clkbuf_leaf_0``, ahead of both gates. The capture clock arrived 38 ps
after the launch and only 12 ps of common path was credited, so the path met
hold by the flop's clock-to-output alone. The flow read it 2 ps better than
sign-off and saw no need to pad it. The next path, an SRAM data input, met
hold by 1.4 ps. The aim for release 2.0 was the flow's own 3 ps margin at FF
in both modes.

Attempts
--------

Each attempt is a full layout of the release 2.0 netlist with spare cells,
from the floorplan on, with sign-off's slack and electrical checks on its
routed DEF (``--only slack,electrical``, about 15 minutes).

- **A. Chains ordered by clock gate.** ``flow/scan_restitch.tcl`` now keeps
  the flops of each clock gate together, gates in order of falling mean
  arrival and, inside a gate, the 2 ps arrival bins as before. A scan input
  is then launched and captured under the same gate, and the clock paths part
  only below it. The 17 chains cross from one gate to another 270 times in
  all. Scan-input hold buffers fell from 737 to 36, and no scan path is
  among the worst any more. The worst hold moved to SRAM data inputs
  (``wr_word`` to ``wd_in``), at +1.7 ps.
- **B to D. Margin from the measured gap.** The SRAM inputs need 50 ps of
  hold and their clock parts from the launching register's near the root, so
  little common path is credited. The flow's extraction reads about 9% more
  wire capacitance than sign-off's (run record *Views from sign-off's
  extraction*), so the flow reads these paths better than sign-off does. With
  the chain order of A, the flow's routed hold and sign-off's differed by
  1.6 to 3.9 ps. The margin was raised to 6, 8 and 10 ps.

.. table:: Hold attempts (sign-off at FF, func and shift modes alike)

   ========= ============= ====== ============ ============ ================ =====================================
   attempt   chain order   margin flow hold    sign-off     hold buffers     worst hold path
                                  (routed)     hold, setup  scan/func/port
   ========= ============= ====== ============ ============ ================ =====================================
   1.4       arrival       3 ps   not kept     +0.9, +14.7  737/206/88       seam entry to seam entry ``SI``
   A         gate, arrival 3 ps   +3.8 ps      +1.7, +12.0  36/275/57        ``wr_word[124]`` to SRAM ``wd_in``
   B         gate, arrival 6 ps   +6.1 ps      +2.2, +20.4  47/266/58        ``wr_word[94]`` to SRAM ``wd_in``
   C         gate, arrival 8 ps   +8.1 ps      +6.5, +17.5  63/327/63        ``wr_word[103]`` to SRAM ``wd_in``
   D         gate, arrival 10 ps  +10.2 ps     +7.3, +14.5  125/450/63       ``wr_word[17]`` to SRAM ``wd_in``
   2.0       gate, arrival 8 ps   +8.2 ps      +3.8, +12.4  64/251/67        scan hop between two drain gates
   ========= ============= ====== ============ ============ ================ =====================================

Setup and hold are in ps, setup at SS in the func mode. The shift mode's
worst hold was the same SRAM path in every attempt, and its setup stayed
above 130 ps. Attempts A to D were laid out with a first spare mix (LVT
spare flops, one group at each handshake cluster), so their cell counts
differ from the release's by a few hundred spares.

Result
------

The flow now orders chains by clock gate and repairs hold to 8 ps
(``flow/config.mk``), chosen from the largest gap of attempts A to C
(3.9 ps). The release layout (row 2.0, with the release's spare mix and
pins) met hold at sign-off by 3.8 ps in both modes with 382 hold buffers,
against release 1.4's 0.9 ps and 1,031 buffers. Its worst path is one of the
260 scan hops from one clock gate to another (lane 2's drain gate to lane
0's), not an SRAM input. The flow read 8.2 ps there, a gap of 4.4 ps, larger
than any before, so the 3 ps aim is met with only 0.8 ps to spare. A margin
of 10 ps gained under 1 ps more at sign-off in attempt D for 185 more
buffers than 8 ps.

The extraction gap itself is not removed. The layout tool's extraction
options tried (coupling reach and context depth) left its total capacitance
at 120.0 pF against sign-off's 109.7 pF on the same layout (attempt B), so
the margin still carries it. The hops between clock gates could be made
safe at their cause by ordering each chain's gates so that every hop runs
from a later gate to an earlier one by more than the derated spread; that
was not tried.
