Release 1.4
===========

Release 1.4 of cfp is commit ``61dc3fd``. It is functional ECO 2 on the
routed layout of release 1.3: the core raises a configuration request only
while it sees the acknowledge low, and the ring loads the shadow on any edge
after one that saw the request low, so every ``ring_load`` after a core reset
of any length from 8 ``clk_core`` cycles reaches the core (*cfp interface*,
section Resets). In test mode the ring-reset mask is held open. ``rtl/``,
``tb/``, ``tests/cases/``, ECO 1's patch and its stage are those of release
1.3, and ``signoff lock`` passes. The change is ``eco2/rtl.patch``, which
make applies after ECO 1's, and ``make eco2-final`` places and routes it on
the release 1.3 database (run record *ECO 2 on the release 1.3 layout*).

Runs
----

``make signoff`` ran on a clean checkout of commit ``c37ad48`` with an empty
build folder. The commits from there to ``61dc3fd`` add records and notes,
the cone report's reading of sign-off's own slack rows, CI's stricter count
of its steps' lines and the figures that this run recorded; none of them
changes a file that ``make signoff`` builds from. The release run and ``make
views`` then ran side by side in the same checkout at ``61dc3fd``, at 12
cores where the command takes a count.

================================================== ======= ==================================================
Command                                            Result  Verdict line or summary
================================================== ======= ==================================================
``make signoff SIGNOFF_ARGS="-j 12 --record"``     exit 0  ``SIGNOFF PASS cfp: 28 passed; not applicable:
                                                           frozen, antenna, rebuilt, levels, faults,
                                                           record``, then ``SIGNOFF PASS cfp_eco1: 29
                                                           passed; ...``, then ``SIGNOFF PASS cfp_eco2: 29
                                                           passed; not applicable: antenna, rebuilt,
                                                           levels, faults, record``, then every own check
                                                           on the ECO 2 layout and ECO 2's bench runs
                                                           passed (136 minutes)
``make views``                                     exit 0  every view written from the ECO 2 layout and
                                                           checked, each check seen to fail on its spoilt
                                                           copy, the LEF equal to release 1.2's (5 minutes)
``signoff run signoff/cfp_eco2.toml --release``    exit 0  ``SIGNOFF PASS cfp_eco2: 30 passed; not
                                                           applicable: antenna, rebuilt, levels, faults``
                                                           (32 minutes)
================================================== ======= ==================================================

The record check is not applicable in a recording run. The run wrote the 14
rows of ``cfp_eco2`` into ``runs/signoff.csv`` and left the rows of ``cfp``
and ``cfp_eco1`` as they were. The release run judges them.

The release 1.3 layout that make rebuilt has the DEF hash of
``eco2/release_1_3_def.sha256``, which ECO 2's stage checks before it starts
(ECO 1's DEF MD5 ``f9b36c3f385aa71ffd1a5f584f02d7e9``, as release 1.3). The
ECO 2 DEF is the one of the stage record's run, byte for byte (MD5
``d5abe89293bf02ba96651b6bb64c4dee``).

Own checks on the ECO 2 layout (``make eco2-checks``, part of ``make signoff``)::

    latency: 58368 pixels, all 35 cycles
    gates: PASS, drain gates closed on 6299364 lane cycles and open on 186270 with no change hidden, 6349510 bank clock edges all with the chip enable high
    xcheck: PASS, iq_ready, hb_ready and out_valid known in 8054 clk_core cycles, ring_out in 268 ring_clk cycles
    stage fill: PASS, every computing stage of p06 to p35 fills at least 408 ps and every delay stage is a pure delay
    vt: PASS, SLVT 13286 of 82257 cells, 16.15% (limit 28%)
    m7: PASS, no shape on a reserved M7 track and no signal on M8 or M9
    check_fanout: PASS: 472 registers, worst g_lane[5].u_lane.vld_rd_seam[2]$_SDFF_PP0__clone4 with 29 leaf sinks (limit 32)
    scan_shift: PASS: 17 chains shifted for 1448 cycles, lengths 1247, 1247, 1247, 1247, 1247, 1247, 1247, 1247, 1247, 1247, 1247, 1247, 1247, 1248, 1247, 1246, 203
    7 passed, 0 failed                       (floorplan)
    14 of 14 runs pass                       (from zeros)
    224 of 224 runs pass                     (16 random starts)
    14 of 14 runs pass                       (unknown values)
    core reset 8: handshake: 240 phases, 0 lost loads, stability: 6875 captures, 0 violations, BENCH PASS
    core reset 20: handshake: 240 phases, 0 lost loads, stability: 7471 captures, 0 violations, BENCH PASS
    core reset 40: handshake: 240 phases, 0 lost loads, stability: 7149 captures, 0 violations, BENCH PASS
    core reset 58: handshake: 240 phases, 0 lost loads, stability: 6333 captures, 0 violations, BENCH PASS
    core reset 80: handshake: 240 phases, 0 lost loads, stability: 6332 captures, 0 violations, BENCH PASS
    core reset 118: handshake: 240 phases, 0 lost loads, stability: 6331 captures, 0 violations, BENCH PASS
    staleack, core reset 8: staleack: 177 offsets, 0 lost loads, stability: 4729 captures, 0 violations, BENCH PASS
    fetch reset: 118 offsets, 76 on the defaults, 42 programmed, 0 failed, BENCH PASS

The scan chains keep release 1.3's lengths, since ECO 2 adds no flop.

The views build gave::

    views: LEF equal to release 1.2's, 3992 lines
    abstract m7: PASS, every reserved track open, the rest of M7 and M1 to M6 blocked
    views spef: PASS, 92048 nets, capacitance 105.87 pF against 105.87 pF, largest difference 0.000% capacitance (none), 0.000% resistance (none)
    views: cfp_func.sdc reads without a message, clocks clk_core ring_clk
    views: cfp_shift.sdc reads without a message, clocks clk_core ring_clk
    liberty ss: PASS, 477 figures, largest difference -7.3 ps, median 0.1 ps, 0 estimates
    liberty ff: PASS, 477 figures, largest difference 6.8 ps, median 0.1 ps, 0 estimates

The two hand-off SDC files equal release 1.3's but for the comment that
names their layout. The Liberty models differ from release 1.3's by at most
5.7 ps at SS and 1.5 ps at FF, in the arcs of ``ring_load``, whose cone into
``staged`` ECO 2 changed. Every other figure moves by at most 0.8 ps (the
scan outputs of the ring chain and ``core_rst_n``, whose trees gained loads).

Before and after
----------------

=============================== ======================== ========================
Figure                          Release 1.3              Release 1.4
=============================== ======================== ========================
Setup, func SS                  +14.7 ps                 +14.7 ps
Setup, shift SS                 +141.7 ps                +141.6 ps
Hold, FF (both modes)           +0.9 ps                  +0.9 ps
New cones, setup SS / hold FF   +250.8 / +51.5 ps        +214.7 / +43.5 ps
Power, sign-off figure          149.9 mW                 149.9 mW
Cells added / removed           2 / 1 (on release 1.2)   8 / 8 (on release 1.3)
Cells resized / moved           0 / 0                    0 / 0
Nets rerouted                   10                       41
Synthesized cells               74,791                   74,660
Placed cells                    82,257                   82,257
Hold buffers (census)           1,031                    1,031
IR drop VDD / VSS               1.48% / 1.64%            1.48% / 1.64%
SLVT share                      16.15%                   16.15%
Core reset minimum              8 clk_core and 4         8 clk_core cycles
                                ring_clk cycles
Lost loads, 240 phases at 8,    14, 26, 21, 0, 0, 0      0, 0, 0, 0, 0, 0
20, 40, 58, 80, 118 cycles
Lost loads, stale acknowledge   2 of 177                 0 of 177
=============================== ======================== ========================

The shift-mode setup path starts at ``core_rst_n``, whose tree gained loads in
the new cones, and moved by 0.14 ps. The new cones' rows give the worst of the changed endpoints: release 1.3's
one cone into ``shadow_take``, and release 1.4's six (run record *ECO 2 on
the release 1.3 layout*). The synthesized count is that of each ECO's
synthesis, which groups logic afresh; the layouts keep every released cell
but the swept ones. The lost loads before come from ``make
eco-handshake-lengths`` and ``make eco-handshake-stale`` on release 1.3's
RTL (run record *ECO 2, configuration handshake after a core reset*).

CI
--

``make ci`` now runs two lanes side by side: sign-off's function checks with
mutants for ``cfp``, ``cfp_eco1`` and ``cfp_eco2``, and the flow with early
sign-off, the floorplan, flow, M7 and equivalence checks and both ECO stages
through the GDS. No check was moved out of CI.

``.ci/run`` on a fresh clone of commit ``3b9cfae`` (release 1.4 with this
record and the README), with an empty ``HOME`` and an empty build folder,
printed ``10 passed, 0 failed`` in 1,368 s on an otherwise idle machine. An
earlier run on commit ``4d29be7`` also passed 10 of 10, but took 1,810 s
while the closing ``make signoff`` ran beside it at 12 cores. The CI limit of
30 minutes therefore holds only with the machine to itself, with about 7
minutes to spare. Its equivalence step proved the routed netlist against the
synthesized one from reset (``EQUIVALENT (exit 0)``). The difference steps
inside the two ECO stages end ``NOT-EQUIVALENT (exit 1)``, the answer that
they expect.

The loads-around-reset run came after this CI run and changes the handshake
bench, which sign-off builds as an extra bench. On commit ``03ddf3b``,
``signoff run signoff/cfp_eco2.toml --only lock,design,bench,mutants`` (CI's
ECO 2 function step) passed again with the same mutant figures (29 of 30, 20
of 20, survivor 21), in 6.5 minutes at 12 jobs. ``.ci/run`` on a fresh clone
of commit ``ce4927a``, with an empty ``HOME`` on an idle machine, then printed
``10 passed, 0 failed`` in 1,219 s.

Deliverables
------------

========================================== ==========================================
Deliverable                                Built by
========================================== ==========================================
RTL of release 1.2 (rtl/), ECO patches     committed; ``make eco2-rtl`` applies both
Testbench (tb/) and the ECOs' benches      ``make bench``, ``make eco2-bench``, ``make eco2-handshake``
Flow configuration and hooks (flow/)       ``make final`` (release 1.2 layout)
ECO stages (eco/, eco2/)                   ``make eco-final``, ``make eco2-final``
GDS, routed DEF                            ``make eco2-final``
LEF, netlist, SPEF                         ``make views``
Liberty at SS and FF                       ``make views``
SDC for func and shift                     ``make views``
Pictures                                   ``make layout-picture``, ``make eco2-picture``
Sign-off and own checks                    ``make signoff``
Integration notes                          doc/integration.rst
========================================== ==========================================

Releases 1.3 (commit ``9c96a52``) and 1.2 (commit ``6319472``) stay
buildable in checkouts of their own, with the same commands.

Not covered by the release
--------------------------

- The whole capture of the shadow rests on the clock rule of *cfp interface*,
  section Transfer to the core (4.1 ns against 20 ns). The bench checks it
  in zero-delay runs only.
- After a core reset of under about two ``ring_clk`` cycles, a ``ring_load``
  made just before or during it reaches only the second transfer, and the
  handshake can keep a two-ring-cycle rhythm. No load is lost, and no project
  bench checks the first group after such a reset or traces the rhythm.
- The ECO stage does not stitch new flops and stops on a patch that adds one.
  ECO 2 adds none.
- Hold at FF stays +0.9 ps on a scan path and +1.4 ps at an SRAM input.
- Mutant 21 survives. Sign-off's mutant benches run without the shadow-
  stability assertion.
- The test-mode mask makes its synchronizer input untestable by scan, and no
  ATPG was run.
- SRAM timing, power and IR drop rest on the typical-only SRAM model and are
  estimates.
