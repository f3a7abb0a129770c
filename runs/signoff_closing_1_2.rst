Sign-off of release 1.2 before its release
==========================================

The layout of release 1.2 (commit ``d5f3e21``: the SRAM and drain-word clock
gates, with ``vld_drain_bank`` on the free clock) was built from synthesis
and signed off in the work tree with::

    make signoff SIGNOFF_ARGS="-j 12 --record"

which also renewed ``runs/signoff.csv``, since power moved by 18%. The
sign-off command took 33 minutes, and its verdict read::

    SIGNOFF PASS cfp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed on the same layout::

    latency: 58368 pixels, all 35 cycles
    gates: PASS, drain gates closed on 6225216 lane cycles and open on 186270 with no change hidden, 6349510 bank clock edges all with the chip enable high
    xcheck: PASS, iq_ready, hb_ready and out_valid known in 8054 clk_core cycles, ring_out in 268 ring_clk cycles
    stage fill: PASS, every computing stage of p06 to p35 fills at least 408 ps and every delay stage is a pure delay
    vt: PASS, SLVT 13286 of 82256 cells, 16.15% (limit 28%)
    m7: PASS, no shape on a reserved M7 track and no signal on M8 or M9
    check_fanout: PASS: 472 registers, worst g_lane[5].u_lane.vld_rd_seam[2]$_SDFF_PP0__clone4 with 29 leaf sinks (limit 32)
    scan_shift: PASS: 17 chains shifted for 1448 cycles, lengths 1247, 1247, 1247, 1247, 1247, 1247, 1247, 1247, 1247, 1247, 1247, 1247, 1247, 1248, 1247, 1246, 203

and the floorplan check passed its seven items (outline, utilization,
macros, keep-outs, pins, routing layers, M7 reservation). The whole command
took 48 minutes.

The run before it, on the first gated layout, passed 27 checks and failed
only the RTL comparison, on 389 ``p01_word`` registers behind the fanout
clones of a gated ``vld_drain_bank`` (run record *SRAM clock gates on the
tree*).

Worst paths
-----------

At SS in the functional mode. The worst is now a persistence path, and the
lane multipliers follow within 4 ps, as on release 1.1.

====================================== ====================================== ========
Start                                  End                                    Slack
====================================== ====================================== ========
``u_persist.p30_low[4]``               ``u_persist.p31_disp[9]``              +14.7 ps
``g_lane[4].u_lane.rd_x[0]``           ``g_lane[4].u_lane.mul_ii[0][18]``     +18.5 ps
``g_lane[3].u_lane.rd_x[17]``          ``g_lane[3].u_lane.mul_q2[2][17]``     +18.6 ps
``g_lane[2].u_lane.mul_q2[0][5]``      ``g_lane[2].u_lane.prod_q2[22]``       +18.7 ps
``u_persist.p30_low[4]``               ``u_persist.p31_disp[8]``              +19.4 ps
====================================== ====================================== ========

The worst hold at FF, +0.9 ps, is a scan path from
``g_lane[3].u_lane.g_seam[2].entry[89]`` to ``g_seam[5].entry[108]``, two
seam-buffer words behind different gates, with no logic between them. The
next is the SRAM input ``wd_in[62]`` of ``g_lane[1].u_lane.u_bank1`` at
+1.4 ps.

Figures against release 1.1
---------------------------

============================== ================= =================
Figure                         Release 1.1       Release 1.2
============================== ================= =================
Verdict                        PASS, 28 passed   PASS, 28 passed
Setup, func SS                 +11.5 ps          +14.7 ps
Setup, shift SS                +159 ps           +141.7 ps
Hold, FF                       +2.0 ps           +0.9 ps
Synthesized cells              75,115            74,845
Cells in the layout            83,007            82,256
Clock gates                    115               139
Hold buffers (census)          829               1,031
Power on the workload          183.8 mW          149.9 mW
IR drop VDD / VSS              1.70% / 1.54%     1.48% / 1.64%
SLVT share                     15.7%             16.2%
Worst port register offset     16.7 ps           17.0 ps
============================== ================= =================

The hold buffers rose on the scan inputs (561 to 737), where chains now run
between more gated domains; functional ones went from 211 to 206 and port
ones from 57 to 88. The port register offset is sign-off's ``port_skew``
figure, within its 30 ps bound.

Unchecked
---------

- Hold at FF is under 1 ps on one scan path and under 2 ps at one SRAM
  input. Both are inside the flow's 3 ps hold margin, which is read on the
  flow's own extraction.
- SRAM timing and power rest on the typical-only SRAM model.
