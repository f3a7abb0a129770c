Release 3.1
===========

Release 3.1 of cfp is commit ``072318e``. It mends ``hb_ready`` of the
history FIFO and is a new
layout of release 3.0's slot (outline, pins, pin order, macro places, power
grid and M7 reservation, and a LEF equal to release 1.2's), from the same
flow except for the routed repair's setup margin, and is signed off at
1.6 GHz (625 ps) and at 1.47 GHz (680 ps) on one layout. No ECO was needed:
the change went through synthesis and the whole flow.

The change
----------

With 63 entries in the history FIFO and no beat offered, ``hb_ready``
alternated (1 0 1 0 ...) until the 64th beat came, although the interface
asks it to stay high until the 64th beat is taken (*cfp interface*, section
Collisions and order, history ahead of the drain). The next state of
``hb_ready`` was picked by ``{write, hb_ready}``, which counted a high
``hb_ready`` as a beat taken in the cycle whether ``hb_valid`` was high or
not. It now picks by ``{write, hb_valid & hb_ready}``. No beat was lost or
misplaced before, and the drain was never slowed.

``iq_ready`` after a held first beat has the same form (``~iq_ready`` for
the beat of the cycle), but there the alternation is the specified outcome
(*cfp interface*, section Held first beat) and the release bench checks it
cycle by cycle, so the IQ input is unchanged.

The new bench ``benches/cfp_history_fifo_tb.sv`` (run ``histfull``) sends no
group, so nothing leaves the FIFO. Each of 12 cases empties it by a core
reset, offers a first run of beats (63 with pauses of 5, 6, 17, 44 and 45
cycles, 60 to 62 with 20, 64 straight, 1 with 45, and 63 and 62 with a
bubble every other cycle and pauses of 7 and 9), then fills it and offers 20 beats more. In every
cycle ``hb_ready`` must be high exactly while fewer than 64 beats have been
taken. ``make benches`` runs it from zeros and 16 random starts, and both
sign-off configurations run it as an extra bench of their coverage and
mutant checks.

.. table:: The history FIFO run on both RTL versions (``make bench-order``)

   ====================== ==================================================
   RTL                    ``histfull``
   ====================== ==================================================
   release 3.0            ``BENCH FAIL (64 errors)``, 6 of 12 cases failed
                          (``63 beats, pause 5: hb_ready 0 with 63 beats
                          taken`` first)
   release 3.1            ``BENCH PASS``, 12 cases
   ====================== ==================================================

The run on release 3.0's RTL took a copy of ``rtl/`` at ``9fb5fb8`` through
``BENCH_RTL``, ``BENCH_DESIGN`` and ``BENCHES_DIR``.

Layout
------

The first layout of the new RTL passed sign-off's slack at 625 ps (setup
+10.6 ps at ``hb_data[2]``, hold +7.3 ps, ``signoff run --only
parasitics,slack,electrical`` with its own ``--out``), but the flow's final
report read -1.3 ps at ``hb_data[4]`` into ``u_persist.in_data[4]``, so the
flow check of CI would have failed. That path is a north-edge port path
with two hold buffers (84.8 and 59.5 ps at SS). Its hold at FF is +25.0 ps,
and each buffer takes 23 to 33 ps of it, so the flow's 8 ps hold margin
keeps both. The routed repair extracts as sign-off does and
read +2.7 ps at the end of its rounds. The final report extracts with the
default engine, which reads the worst setup paths up to 6.9 ps slower (run
record *Routed extraction against sign-off's*). The routed repair now aims
at 7 ps of setup on its own extraction (``CFP_SETUP_MARGIN`` in
``flow/config.mk``), and nothing else in the flow changed.

.. table:: The two layouts of the new RTL at 625 ps

   =============================== ================== ==================
   figure                          first layout       release layout
   =============================== ================== ==================
   routed repair's setup, its own  +2.7 ps            +9.2 ps
   extraction
   flow's final report, setup      -1.3 ps            +5.0 ps
   flow's final report, hold       +7.9 ps            +7.9 ps
   sign-off setup, func SS         +10.6 ps           +12.7 ps
   sign-off hold, func FF          +7.3 ps            +7.3 ps
   =============================== ================== ==================

The ``hb_valid`` port now reaches the ``hb_ready`` register as well as the
input register. At SS that path has +34.4 ps against the north-edge input
budget of 340 ps. The flow takes about 3 minutes at 8 threads. Layouts of
the release RTL from the main checkout and from the recording run's clean
checkout are byte-identical (DEF MD5 ``3535f34b...``).

Runs
----

``make signoff`` ran on a clean checkout of commit ``4c7bdb3`` with an empty
build folder, in 4,839 s, and exited 0. The commits from there to
``072318e`` change the CI checks, records and documents, which the flow does
not read. The release runs then ran in a clean checkout of ``072318e`` with
an empty build folder, after ``make final``, one after the other, at 12
cores. The views and the two copies ran on the recording run's checkout,
whose layout is the same byte for byte.

.. table:: The recording run and the release runs

   ================================================== ============================================================
   step                                               result
   ================================================== ============================================================
   ``signoff run signoff/cfp_1600.toml``              ``SIGNOFF PASS cfp_1600: 28 passed`` (not applicable:
                                                      frozen, antenna, rebuilt, levels, faults, record)
   ``signoff run signoff/cfp.toml``                   ``SIGNOFF PASS cfp: 28 passed`` (the same)
   own checks (``make checks``)                       every one passed (below)
   bench runs (``make benches``)                      every run passed (below)
   ``make handshake-mutants``                         12 of 12 caught, 3 listed as equivalent
   ``make final`` at ``072318e``                      the layout again in 169 s, DEF byte for byte the
                                                      recording run's
   ``signoff run signoff/cfp_1600.toml --release``    ``SIGNOFF PASS cfp_1600: 29 passed`` (not applicable:
                                                      frozen, antenna, rebuilt, levels, faults; 1,293 s)
   ``signoff run signoff/cfp.toml --release``         ``SIGNOFF PASS cfp: 29 passed`` (the same, 1,385 s)
   ``make views``                                     exit 0: every view written and checked, the LEF equal to
                                                      release 1.2's, the SPEF equal to sign-off's, the SS and FF
                                                      models within 5.5 and 5.2 ps of sign-off, the four SDC files
                                                      read back, every spoilt input failed (226 s)
   ``make two-copies``                                exit 0: +12.7 ps of setup (SS) and +7.3 ps of hold (FF) in
                                                      both copies (497 s)
   ================================================== ============================================================

Before and after
----------------

Both columns are the recording runs' figures.

.. table:: Release 3.0 against release 3.1

   =============================== ================================ ================================
   figure                          release 3.0                      release 3.1
   =============================== ================================ ================================
   WNS, func SS, 625 ps            +16.4 ps                         +12.7 ps, ``be_active[32]`` to
                                                                    ``p29_hist_base[9]``
   WNS, func SS, 680 ps            +71.4 ps                         +67.7 ps
   WNS, shift SS, 625 / 680 ps     +112.1 / +167.1 ps               +109.6 / +164.6 ps
   hold, FF (both modes)           +5.8 ps, an SRAM write-data pin  +7.3 ps, a scan input
                                                                    (``u_iq_in.in_data[84]``)
   cells synthesized               76,346                           76,450
   cells placed                    86,023, 1,640 spares             85,928, 1,600 spares
   spare groups                    82                               80
   SLVT share                      19.68%                           19.26%
   hold buffers                    986 (199 on scan inputs)         942 (217 on scan inputs, 150
                                                                    on ports)
   power on the workload           161.7 mW at 625 ps, 1,480 nJ;    161.3 mW at 625 ps, 1,476 nJ;
                                   152.2 mW at 680 ps, 1,509 nJ     151.8 mW at 680 ps, 1,505 nJ
   static IR drop                  1.61% at 625 ps, 1.49% at        2.10% at 625 ps, 1.94% at
                                   680 ps                           680 ps
   wire length                     744,974 um                       737,512 um
   wire capacitance (sign-off)     111.47 pF                        111.43 pF
   coverage, lines and branches    99.1%, 96.7%                     99.1%, 96.7%
   mutants, all and control        29 of 30, 20 of 20               29 of 30, 20 of 20
   =============================== ================================ ================================

The worst static drop is on VSS at (43.8, 82.6) um, at clock buffers at the
west end of a row beside an SRAM column (``clkbuf_leaf_23``). Rail segments
in the SRAM channels reach the grid through a single via stack (run record
*Scan chains and supply connections in CI*), but whether that one does was
not checked. The drop is within the 3% limit, and its rise from release 3.0
was not analysed.

Own checks
----------

The own checks of the recording run, on the release layout::

    latency: 58368 pixels, all 35 cycles
    gates: PASS, drain gates closed on 6601644 lane cycles and open on 189456 with no change hidden, ...
    xcheck: PASS, iq_ready, hb_ready and out_valid known in 8054 clk_core cycles, ring_out in 268 ring_clk cycles
    stage fill: PASS, every computing stage of p06 to p35 fills at least 375 ps and every delay stage is a pure delay
    stage fill: PASS, every computing stage of p06 to p35 fills at least 408 ps and every delay stage is a pure delay
    vt: PASS, SLVT 16550 of 85928 cells, 19.26% (limit 28%)
    m7: PASS, no shape on a reserved M7 track and no signal on M8 or M9
    check_fanout: PASS: 515 registers, worst g_lane[5].u_lane.vld_rd_seam[3]$_SDFF_PP0__clone6 with 29 leaf sinks (limit 32)
    scan_shift: PASS: 17 chains shifted for 1450 cycles, lengths 1250 (12 chains), 1249 (4 chains), 203
    floorplan: 7 passed, 0 failed
    spare cells: PASS, 80 groups, every type within 20.0 um of all 557 registers

The scan check of the recording run compared the chain outputs only. The
check that also reads the order of the list (run record *Scan chains and
supply connections in CI*) ran afterwards on the same layout, from the main
checkout, and passed with 0 order mismatches over 16 cycles.

Every bench run on ``rtl/`` at 625 ps (``make benches``): 15 of 15 from
zeros, 240 of 240 from 16 random starts, 14 of 14 from unknown values, the
handshake at 8, 20, 40, 58, 80 and 118 cycles with 0 lost loads of 240
phases and 0 stability violations, stale acknowledge 0 lost of 177 offsets,
loads around a short reset with 0 late loads and 0 first groups on the
older configuration after a load before the release (270, 310 and 374 such
loads at 8, 20 and 40 cycles), and fetch reset over 295 offsets (252 on the
defaults, 43 programmed, 0 failed). Sign-off runs the history FIFO run as
an extra bench in its coverage and mutant checks, where it passed in both
configurations. Its bench check runs the release bench alone.

Not checked
-----------

- Sign-off's own DRC deck ran on 137 of the die's 682 windows, as it draws
  them. The other windows were not checked by that deck.
- The SRAM figures rest on its typical-only model and are estimates.
- The metal-only ECO stage had no run on this layout, and none on release
  3.0's.
- The recording run's four-state bench runs (from unknown values) did not
  include the history FIFO run. ``make bench-unknown`` runs it since the
  release: 15 of 15 runs pass on ``rtl/``, and on release 3.0's RTL the
  history FIFO run fails (``BENCH FAIL (64 errors)``).
- The loads-around run on the routed netlist (``make netlist-around``, port
  checks only, 2,531 s) ran after the release commit and passed: at 8, 20
  and 40 cycles, 480 cases each, 0 late loads, and 0 first groups on the
  older configuration after 270, 311 and 373 loads before the release.
- Each layout was built once at a fixed thread count. How far a change that
  should not matter moves the hold buffers, the SLVT count or the IR drop
  was not measured.
