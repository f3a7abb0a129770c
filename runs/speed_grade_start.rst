Release 2.1 at 625 ps
=====================

The 1.6 GHz grade runs ``clk_core`` at 625 ps, 55 ps less than the 680 ps
that release 2.1 was built for. Before any change, release 2.1's routed
layout was timed by sign-off at 625 ps (``signoff run signoff/cfp_1600.toml
-D build=build/start21 --only timing``, its own ``--out``), and its placed
database was timed by the layout tool with wires estimated from placement.
``flow/path_report.tcl`` writes every endpoint below +30 ps with its worst
path, and ``scripts/path_summary.py`` sums them by unit and by the pipeline
stage of the endpoint, and names what limits each unit's worst paths.

Routed layout
-------------

=========================== ================ ================
figure                      680 ps           625 ps
=========================== ================ ================
WNS, func SS                +12.4 ps         -42.6 ps
TNS, func SS                0                -17.01 ns
endpoints below 0           0 of 42,912      1,180 of 42,912
WNS hold, func FF           +3.8 ps          +3.8 ps
=========================== ================ ================

.. table:: Failing endpoints at 625 ps by unit and end stage (sign-off, SS)

   ========== ========= ======= ====== ======
   unit       end stage failing TNS ps WNS ps
   ========== ========= ======= ====== ======
   lanes      mul       546     -7301  -37.3
   lanes      prod      281     -4256  -42.6
   lanes      sum       73      -974   -29.9
   lanes      wr        51      -514   -21.3
   u_norm     p06       56      -808   -25.4
   u_norm     p10       29      -515   -33.9
   u_norm     p17       20      -496   -38.4
   u_norm     p15       10      -207   -29.5
   u_norm     p11       12      -194   -25.8
   u_norm     p16       12      -122   -17.7
   u_norm     p12       7       -121   -24.7
   u_persist  p29       15      -315   -33.8
   u_persist  p30       11      -123   -23.8
   u_persist  p28       7       -79    -18.2
   u_persist  p31       2       -37    -20.8
   u_contrast p20       13      -254   -41.4
   u_contrast p21       10      -227   -31.0
   u_contrast p19       5       -78    -23.3
   u_contrast p22       2       -19    -13.8
   u_sigma    p27       10      -177   -27.0
   u_sigma    p26       5       -161   -40.5
   u_sigma    p25       3       -34    -18.4
   ========== ========= ======= ====== ======

By unit: lanes 951 endpoints and -13.05 ns, normalizer 146 and -2.46 ns,
persistence 35 and -0.55 ns, contrast 30 and -0.58 ns, sigma filter 18 and
-0.37 ns. No input or output port, no SRAM pin, no clock-gate enable and no
crossing misses; the tightest port path is ``iq_data`` into the IQ input
register at +1.1 ps, a one-cell path behind the port's 270 ps budget.

.. table:: Setup slack of every endpoint at 625 ps (sign-off, func SS, 42,912 endpoints)

   ========== =========
   slack ps   endpoints
   ========== =========
   -50 to -40 3
   -40 to -30 28
   -30 to -20 279
   -20 to -10 487
   -10 to 0   383
   0 to 10    367
   10 to 20   516
   20 to 30   464
   30 to 40   342
   40 to 50   255
   50 to 60   327
   ========== =========

.. table:: Worst paths of each unit at 625 ps (sign-off's parasitics, SS)

   ========== ============= ================== ===== ====== ======= ==== ========
   unit       from          to                 slack cells  data ps wire clk-Q ps
   ========== ============= ================== ===== ====== ======= ==== ========
   lanes      mul_qq[1][1]  prod_qq[22]        -42.6 21     606     3    104 (RVT)
   lanes      rd_x[1]       mul_i2[3][17]      -37.3 18     605     4    53 (SLVT)
   contrast   p19_d[0]      p20_base[2]        -41.4 18     603     2    90 (RVT)
   sigma      p25_prev1[0]  p26_quarter[7]     -40.5 20     619     2    78 (LVT)
   normalizer p16_rc[13]    p17_prod[33]       -38.4 22     603     6    58 (SLVT)
   persist    be_active[29] p29_hist_base[9]   -33.8 24     571     3    54 (SLVT)
   ========== ============= ================== ===== ====== ======= ==== ========

Every worst path is limited by logic depth: 16 to 24 cells, wire under 7 ps,
no fanout above 16, no SRAM, port or clock-gate pin. The data path length of
about 600 ps is the same in every unit, which is the mark of a layout that
was sized down to meet 680 ps and no more: the flow recovers area and leakage
wherever a path has slack, so every stage fills the period it was given. The
launch flop adds to it. 18,425 of the 20,155 scan flops (spares aside) are RVT. On the paths below
+30 ps an RVT SDFHx1 takes 103 ps from clock to output at SS in the median,
against 70 ps for LVT and 58 ps for SLVT. The flops turn RVT in the floorplan stage's repair, which swaps
Vt with ideal clocks and no wires, and only the launch flops of the worst
paths are later made SLVT.

Placed database
---------------

With wires estimated from placement, ideal clocks and before any repair
after the tree, the placed database of release 2.1 gives -96.1 ps and
-32.55 ns at 625 ps, over 1,480 endpoints. The lanes hold 1,129 of them
(mul 616, wr 134, prod 261, sum 108) and the normalizer 207 (p06 70, p10 39,
p17 23). The IQ input (65 endpoints, -55.6 ps, the ``s_frame_first`` fanout
into the skid buffer) and the drain's transport from the lanes (2, -44.3 ps,
132 ps of wire) show here and are repaired later in the flow.

Extraction and Vt
-----------------

The flow's routed extraction was compared with sign-off's on the same layout
(run record *Routed extraction against sign-off's*). It read 9.2% more wire
capacitance, every one of the worst 100 setup paths slower by 3.6 ps in the
median and up to 6.9 ps, and hold up to 6.4 ps optimistic. The flow's routed
repair now uses the setting that brings setup within 1.8 ps on all 100
paths. Hold keeps a tail of up to 5.5 ps that no setting of the flow's
extraction closes, and the 8 ps hold margin carries it.

The SLVT share of release 2.1 is 17.71%. By unit it is 37.7% in the
normalizer, 38.1% in the sigma filter, 29.2% in contrast, 20.6% in
persistence and 14.7% to 16.7% in the lanes (run record *SLVT share by
unit*). The rise of 1.6 points from release 1.2 came from the scan order by
clock gate in release 2.0, whose longer scan wires slowed nearly every path a
little, so the repair after the tree turned more cells SLVT.

Plan
----

The report shows a layout sized for 680 ps, not a pipeline that is too
shallow: every unit's worst path fills about 600 ps, and no stage stands
out. The first attempts were therefore made in the flow, at 625 ps from the
same RTL, and the RTL plan below follows from what they gave. Each attempt
was judged on sign-off's timing of its routed layout.

.. table:: Attempts at 625 ps from release 2.1's RTL

   ============================ =========== ======== ======== ======== =======
   attempt                      setup, SS   hold, FF SLVT     cells    hold
                                                                       buffers
   ============================ =========== ======== ======== ======== =======
   release 2.1 at 625 ps        -42.6 ps    +3.8 ps  17.71%   83,106   n/a
   1: flow at 625 ps            +14.6 ps    +6.7 ps  27.08%   87,201   983
   2: flops kept LVT, routed    +16.4 ps    +5.8 ps  19.68%   86,023   986
   extraction as sign-off's
   ============================ =========== ======== ======== ======== =======

Attempt 1 closed setup and hold at 625 ps with every stage as it is, in
sign-off's slack and electrical checks (the only ones run on the attempts),
and spent the Vt budget to do it (27.08% SLVT against 28%): the lanes took 5,500
more SLVT cells and the normalizer 1,600. Attempt 2 is aimed at the launch
flops that the report names. The flops now stay LVT after the floorplan's
repair (``flow/scan_swap.tcl``), and the routed repair reads capacitance as
sign-off does. The SLVT share fell to 19.68%, setup rose to +16.4 ps and hold stayed
above the 3 ps aim (+5.8 ps), with the same number of hold buffers (199 of
them on scan inputs, against 77). Every computing stage from p06 to p31
fills 77.0% to 90.6% of 625 ps (``make check-stage-fill``), so 481 to 567 ps.

.. table:: Re-pipelining plan at 625 ps

   ================== ====================================================== ==========================================
   area               finding                                                decision
   ================== ====================================================== ==========================================
   lanes              2.1's worst path is ``mul_qq`` to ``prod_qq``. At      D stays 6 and the seam buffer 6 words.
                      625 ps the four arithmetic stages close within 13 ps   A seventh stage would split only the join
                      of each other (prod +15.4, mul +18.9, sum +18.9, wr    of the nibble products, leave the other
                      +28.2 ps, attempt 1), so no one stage limits.          three stages as loaded and cost about 570
                                                                             flops a lane (3,400 in all, 17% more
                                                                             flops and their clock power).
   SRAM paths         218 ps access and the route to ``rd_word``: +94.6 ps   None. Every SRAM figure is an estimate,
                      (attempt 1) and +90.6 ps (attempt 2). The inputs,      because the SRAM's timing view is
                      clocked 45 ps early, are tighter: ``addr_in`` +38.4    typical only.
                      ps on 2.1 at 625 ps, +91.2 and +88.6 ps on the
                      attempts. The worst hold of both attempts is at an
                      SRAM write-data pin (+6.7 and +5.8 ps at FF).
   normalizer         ``p16_rc``/``p16_mag`` to ``p17_prod`` at +17.4 ps;    None. Every computing stage fills 477 to
                      the other stages close with more.                      567 ps on attempt 2, so splitting one
                                                                             would leave two stages under 300 ps,
                                                                             far below the 408 ps bar of the 680 ps
                                                                             grade, which binds on one layout. The
                                                                             pad stages 32 to 34 stay pad, and the
                                                                             total stays 35.
   contrast           ``p20_slope`` to ``p21_product`` at +16.0 ps.          None, for the same reason.
   sigma              ``p26_sum`` to ``p27_f`` at +22.3 ps.                  None, for the same reason.
   persistence, blend ``be_active[30]`` to ``p29_hist_base`` at +14.6 ps,    None. The path is the persistence
                      the worst path of attempt 1.                           multiply behind the group's configuration
                                                                             word, which is held for the whole drain.
   rotation, frame    ``rot_*`` reach the lanes through the lanes' input     None. Register cloning keeps every
   index, valid       registers with over 450 ps to spare;                   clone under the fanout limit (29 of 32).
   fanout             ``vld_drain_bank`` clones to ``p01_word`` at +68 ps.
   ports              The port budgets stay in picoseconds, so the           None.
                      register side of each port path gets 55 ps less.
                      Worst output at 625 ps: ``hb_ready`` +30.3 ps on
                      2.1, +60.8 and +78.3 ps on the attempts; worst
                      input ``iq_data`` +1.1 ps on 2.1, ``hb_data[16]``
                      +31.9 ps on attempt 2.
   launch flops       18,425 of 20,155 flops RVT after the floorplan's       Attempt 2: flops return to LVT at the
                      repair, 33 ps slower from clock to output than LVT.    scan swap.
   extraction         The flow read 9.2% more capacitance than sign-off.     Routed repair with the setting of run
                                                                             record *Routed extraction against
                                                                             sign-off's*; 8 ps hold margin kept.
   ================== ====================================================== ==========================================

The RTL therefore stays as release 2.1's, with ECO 3 written in. A deeper
lane or a split back-end stage would be made only if the layout from
attempt 2 missed 625 ps, and a stage-fill miss would then be listed rather
than padded. Both grades are signed off on attempt 2's layout: on one layout
setup at 680 ps is setup at 625 ps plus 55 ps and hold does not change, and
the stage-fill bar of 408 ps at 680 ps is the one that binds. The full
sign-off of both grades, the own checks and the benches on that layout are
in the run record *Release 3.0*. The ninth review round (*Design review*,
rows K1 to K15) found no fault in the decisions and asked for the full runs
and for the figures corrected above.
