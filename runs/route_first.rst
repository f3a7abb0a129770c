First routed layout
===================

The flow of *Clock inverters off data nets* was taken on through detailed
routing and the final stage, and a partial sign-off (slack, clocks and
electrical) was run on the result. The router finished clean in its fifth
pass. Sign-off then failed two items:

::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n
    fail hold/func/FF: -0.002053 ns (at least 0), scan_in[14] to
      u_cfg_core.pending[47]$_SDFF_PP1_/SI; 1 of 43073 endpoints miss

Changes
-------

- Port buffering passes by ``ring_rst_n``, which drives only the two flops
  of its reset synchronizer. After global placement every input port that
  meets logic with no buffer or inverter between now gets a BUFx2 of its own,
  marked so that repairs keep it. Besides ``ring_rst_n`` this buffers
  ``iq_first`` and the 17 ``scan_in`` ports, which stitching had wired
  straight to their first flop.
- The scan input path read +10 ps at global route and -0.7 ps after
  extraction. Hold is now repaired once more after detailed routing, on
  extracted wires, with a 5 ps margin and the RVT buffers freed. That added
  1,091 hold buffers in one run and none in the last.
- With the port buffers the tree builder delayed the IQ input registers
  (``u_iq_in.in_data``) 33 ps past the mean clock arrival, where 30 ps is
  allowed. It spends skew on timing unless bounded, so the tree is now built
  with ``-max_skew 30``. The spread at the registers fell from 50.8 to 27.8
  ps, for 20 ps more insertion delay.
- Sign-off of that layout still failed hold by 12.4 ps, from ``scan_in[8]``
  into ``g_lane[5].u_lane.vld_rd_bank[0]$_SDFF_PP0__clone1``, while the flow
  read +9 ps. At the fast corner sign-off clocks that flop 30 ps after the
  mean arrival against which the port's zero input delay counts. Each scan
  input now gets an HB4xp67 delay cell in place of its port buffer.

Results
-------

The last column is the layout with all three changes.

================================ =============== ===============
Figure                           First route     This run
================================ =============== ===============
Setup WNS, final extraction      +11.6 ps        +8.8 ps
Hold WNS, final extraction       -0.7 ps         +7.8 ps
Placed WNS / TNS                 -16.6 / -29.9   -15.7 / -26.2
clk_core mean arrival            324.2 ps        367.7 ps
clk_core spread at registers     33.3 ps         24.7 ps
Port registers, worst offset     +16.2 ps        +12.0 ps
SRAM lead on its lane            38 to 71 ps     45 to 60 ps
Global route overflow            2 tracks        4 tracks
Router violations                0               0
Design area                      40,364 um2      40,414 um2
================================ =============== ===============

The figures come from the flow's own extraction and the clock arrivals from
placement estimates. The global-route overflow lies on edges with free
tracks beside them. Every cloned register stays within 29 leaf sinks.

Sign-off of the last layout passed electrical (13 of 13) and missed one hold
check by 5.2 ps at the fast corner, in both modes:

::

    fail hold/func/FF: -0.005182 ns (at least 0), scan_in[12] to
      g_lane[5].u_lane.g_seam[4].entry[33]$_DFF_P_/SI; 1 of 43073 endpoints miss

The flow reads this path as met. At the fast corner sign-off counts the port's
zero input delay from a register at 191.5 ps and clocks the flop, behind the
seam buffer's clock gate, at 223.5 ps. The flow reads the port registers'
offsets and the port hold paths against its own reference, and the two part
by up to 20 ps on such flops. Until the flow's reference follows sign-off's
at each corner, the scan inputs need more delay than one HB4xp67 gives.

Unchecked
---------

- The flow's own drop analysis in the final report reads 16% on VDD, with
  its default feed. Sign-off's drop check, with the bump feed points, was not
  run.
- Only slack, clocks and electrical of sign-off were run, on a netlist of
  older RTL (commit ``6d97ab9``). The clocks check did not finish in time.
