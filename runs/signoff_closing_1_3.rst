Sign-off of release 1.3 before its release
==========================================

The ECO 1 layout (``make eco-final``, the layout inputs of commit
``b12dffd``, DEF hash ``f9b36c3f385a`` by MD5) was signed off in the work tree
with::

    signoff run signoff/cfp_eco1.toml --record -j 12

which added the ECO's rows to ``runs/signoff.csv``. Its verdict read::

    SIGNOFF PASS cfp_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check is not applicable in a recording run. The run before it, on
the same layout and without ``--record``, passed the other 29 checks and
failed only the record check, since the file had no rows for ``cfp_eco1``
yet. The frozen check was judged against release 1.2's DEF::

    PASS  frozen       7 of 7 items passed
    PASS  goals        7 of 7 items passed

with cells_added 2, cells_removed 1, cells_resized 0, cells_moved 0 and
nets_rerouted 10, each at its target.

Every own check passed on the ECO layout and the patched RTL
(``make eco-checks``)::

    latency: 58368 pixels, all 35 cycles
    gates: PASS, drain gates closed on 6225216 lane cycles and open on 186270 with no change hidden, 6349510 bank clock edges all with the chip enable high
    xcheck: PASS, iq_ready, hb_ready and out_valid known in 8054 clk_core cycles, ring_out in 268 ring_clk cycles
    stage fill: PASS, every computing stage of p06 to p35 fills at least 408 ps and every delay stage is a pure delay
    vt: PASS, SLVT 13286 of 82257 cells, 16.15% (limit 28%)
    m7: PASS, no shape on a reserved M7 track and no signal on M8 or M9
    check_fanout: PASS: 472 registers, worst g_lane[5].u_lane.vld_rd_seam[2]$_SDFF_PP0__clone4 with 29 leaf sinks (limit 32)
    scan_shift: PASS: 17 chains shifted for 1448 cycles, lengths 1247, 1247, 1247, 1247, 1247, 1247, 1247, 1247, 1247, 1247, 1247, 1247, 1247, 1248, 1247, 1246, 203

The floorplan check first failed its M7 reservation on the final DEF, which
has no routing obstructions left. It now reads the ECO layout written before
the final report, and passes its seven items.

Worst paths
-----------

The worst paths are release 1.2's, with the same slack:

============================================= ============================================ ========= ==========
Start                                         End                                          Check     Slack
============================================= ============================================ ========= ==========
``u_persist.p30_low[4]``                      ``u_persist.p31_disp[9]``                    setup SS  +14.7 ps
``g_lane[4].u_lane.rd_x[0]``                  ``g_lane[4].u_lane.mul_ii[0][18]``           setup SS  +18.5 ps
``g_lane[3].u_lane.g_seam[2].entry[89]``      ``g_lane[3].u_lane.g_seam[5].entry[108]`` SI hold FF   +0.9 ps
``g_lane[1].u_lane.wr_word[62]``              ``g_lane[1].u_lane.u_bank1`` ``wd_in[62]``   hold FF   +1.4 ps
``u_core_reset_sync.held_n``                  ``u_cfg_core.shadow_take`` D                 setup SS  +250.8 ps
``u_cfg_core.shadow_take``                    ``u_cfg_core.shadow_take`` D                 hold FF   +51.5 ps
============================================= ============================================ ========= ==========

The last two rows are the new cone's worst paths.

Figures against release 1.2
---------------------------

==================== ============= =============
figure               release 1.2   ECO 1
==================== ============= =============
setup (func, SS)     +14.667 ps    +14.667 ps
hold (FF)            +0.906 ps     +0.906 ps
power (workload)     149.905 mW    149.905 mW
synthesized cells    74,845        74,791
placed cells         82,256        82,257
cell area            14,095.3 um²  14,095.4 um²
wire length          713,737 um    713,753 um
hold buffers         1,031         1,031
IR drop VDD/VSS      1.48/1.64%    1.48/1.64%
==================== ============= =============

The synthesized count is that of the patched synthesis, whose grouping of the
back end differs from the released netlist's. The layout keeps the released
cells but for the two added and the one swept.
