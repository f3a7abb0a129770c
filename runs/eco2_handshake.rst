ECO 2, configuration handshake after a core reset
=================================================

The core fetches the ring's shadow through a level request and acknowledge
(*cfp interface*, section Transfer to the core). Up to release 1.3 the core
raised its request on every pass through IDLE, and the ring loaded a staged
value into the shadow only on an edge that saw its synchronized request and
its acknowledge both low. A core reset shorter than about two ring cycles could
start a rhythm of two ring edges in which no edge saw both low, and every later
``ring_load`` was then lost (run record *ECO 1, configuration handshake after
a short core reset*). Release 1.3 asked for a core reset of four ring cycles
to avoid it.

Functional ECO 2 changes both sides (*cfp: blood-flow decorrelation processor*, section Functional
ECO 2). The core raises ``req`` in IDLE only while ``ack_sync`` is low, and the
ring loads the shadow on ``staged & ~req_sync``, without the term ``~ack``. The
minimum core reset is 8 ``clk_core`` cycles again.

The bench
---------

The runs use ``eco/tb/cfp_handshake_tb.sv`` as in the ECO 1 record: a core
reset of ``+core_reset`` cycles at each of 240 phases of the handshake, then a
load that the next group must run on. Two checks are new.

Every run of the bench now checks that ``u_cfg_ring.shadow`` and
``u_cfg_ring.shadow_valid`` hold while the core takes them. The window opens
three ``clk_core`` cycles before the edge at which the core leaves WAIT_ACK,
where it samples the flag into ``shadow_take``, and closes at the edge at which
it leaves CAPTURE, where it loads the pending copy. A change inside the window
is an error, counted apart from the lost loads, and each run ends with::

    stability: N captures, M violations

The assertion reads the RTL's hierarchy, so it is built only with the define
``CFP_PROBES``, which the make targets pass. Sign-off builds the bench without
it, because its mutant runs use a flattened netlist; there the bench checks
the ports alone and prints that stability was not checked.

No phase of the sweep made the assertion fire on the ring half of the change
alone (see below), because the sweep loads after the core reset, when nothing is
staged. The new run ``+test=staleack`` stages a load under the acknowledge and
puts a core reset of 8 cycles at each of 177 ``clk_core`` offsets after it, one
round trip. Each offset runs:

- a core reset of six ring cycles, released just after a ``ring_clk`` edge, so
  that the handshake repeats every six ring edges from there,
- the other programmed configuration shifted in from the next ring edge and
  loaded at the 71st edge, the fifth of a round trip, while the ring holds the
  acknowledge. The bench stops with an error if ``ack`` or ``req_sync`` is low
  at the load.
- ``core_rst_n`` low for 8 cycles from ``offset`` cycles after the load,
- eight ring cycles after the load, one group, with 64 pixels of lane 0 checked
  against the loaded configuration.

The staged value enters the shadow on the edge at which the ring drops the
acknowledge. At a few offsets the core leaves reset just before that edge,
while it still sees the old acknowledge high. The run ends with::

    staleack: 177 offsets, M lost loads

.. table:: Make targets

   ============================ ==============================================================
   target                       runs
   ============================ ==============================================================
   ``eco2-handshake``           on ECO 2's RTL, ``+test=handshake`` at 8, 20, 40, 58, 80 and
                                118 cycles, then ``+test=staleack +core_reset=8``, all must
                                pass
   ``eco-handshake-lengths``    the six lengths, lost loads reported
   ``eco-handshake-stale``      ``+test=staleack +core_reset=8``, lost loads reported
   ============================ ==============================================================

The report targets run on the RTL that ``ECO_HANDSHAKE_RTL`` selects:
``release`` (rtl/), ``eco`` (release 1.3, the default) or ``eco2``. Every
target fails a run on a stability violation, a crash, a timeout of 120 s, a
missing summary or stability line, or an error other than a lost load. A
handshake run takes about 9 s in Verilator and the staleack run about 6 s.

Results
-------

.. table:: Lost loads

   ============================== ====================== ===============
   run, core reset in cycles      release 1.3's RTL      ECO 2's RTL
   ============================== ====================== ===============
   handshake, 8                   14 of 240              0 of 240
   handshake, 20                  26 of 240              0 of 240
   handshake, 40                  21 of 240              0 of 240
   handshake, 58                  0 of 240               0 of 240
   handshake, 80                  0 of 240               0 of 240
   handshake, 118 (4 ring cycles) 0 of 240               0 of 240
   staleack, 8                    2 of 177 (offsets 1    0 of 177
                                  and 2)
   stability violations           0 in every run         0 in every run
   ============================== ====================== ===============

The column for release 1.3 comes from ``make eco-handshake-lengths
ECO_HANDSHAKE_RTL=eco`` and ``make eco-handshake-stale ECO_HANDSHAKE_RTL=eco``,
the column for ECO 2 from ``make eco2-handshake``. On release 1.3's RTL the
lost phases are those of the ECO 1 record. The two lost offsets of the staleack
run are the same fault: the 8-cycle reset ends while the core still sees the
acknowledge, and the two-edge rhythm starts. From ``make eco2-handshake``::

    core reset 8: handshake: 240 phases, 0 lost loads, stability: 6875 captures, 0 violations, BENCH PASS
    core reset 20: handshake: 240 phases, 0 lost loads, stability: 7471 captures, 0 violations, BENCH PASS
    core reset 40: handshake: 240 phases, 0 lost loads, stability: 7149 captures, 0 violations, BENCH PASS
    core reset 58: handshake: 240 phases, 0 lost loads, stability: 6333 captures, 0 violations, BENCH PASS
    core reset 80: handshake: 240 phases, 0 lost loads, stability: 6332 captures, 0 violations, BENCH PASS
    core reset 118: handshake: 240 phases, 0 lost loads, stability: 6331 captures, 0 violations, BENCH PASS
    staleack, core reset 8: staleack: 177 offsets, 0 lost loads, stability: 4729 captures, 0 violations, BENCH PASS

From release 1.3's RTL::

    core reset 8: handshake: 240 phases, 14 lost loads, stability: 7225 captures, 0 violations, BENCH FAIL (14 errors)
    lost: 40 41 130 131 132 133 134 135 136 137 138 139 216 217
    staleack, core reset 8: staleack: 177 offsets, 2 lost loads, stability: 4824 captures, 0 violations, BENCH FAIL (2 errors)
    lost: 1 2

ECO 2's RTL makes fewer transfers after the short resets (6,875 against 7,225
at 8 cycles), since the core now waits in IDLE for the acknowledge to fall.

Half of the change alone
------------------------

We built the bench on two variants of ECO 2's RTL in ``build/eco2/half_fix/``,
each with one file of release 1.3: the ring half alone (release 1.3's
``cfp_cfg_core.sv``, so IDLE raises ``req`` without looking at ``ack_sync``)
and the core half alone (release 1.3's ``cfp_cfg_ring.sv``, so the shadow
still loads only with ``~ack``).

.. table:: Variants of ECO 2's RTL

   ============================== ===================== =====================
   run, core reset in cycles      ring half alone       core half alone
   ============================== ===================== =====================
   handshake, 8 / 20 / 40         0 / 0 / 0 lost        10 / 22 / 16 lost
   handshake, 58 / 80 / 118       0 lost                0 lost
   staleack, 8                    0 lost, 3 stability   0 lost, 0 stability
                                  violations            violations
   ============================== ===================== =====================

The ring half alone loses no load, but the shadow changes inside the core's
window at offsets 30, 31 and 32 of the staleack run, from 0.77 ns before to
0.51 ns after the sample edge. This is the assertion seen to fail::

    ERROR 99533.300 ns cycle 146372: stability: offset 30: shadow 4faece9fce2eb68 shadow_valid 1 at 99533.130 ns, 0.510 ns from the sample edge (window 99530.580 to 99533.300 ns)
    staleack, core reset 8: FAIL, stability: 4824 captures, 3 violations, staleack: 177 offsets, 0 lost loads (build/eco2/half_fix/ring/staleack_8.log)
    make: *** [mk/eco_handshake.mk:110: eco2-handshake] Error 1

The groups at those offsets still pass, because the simulated capture is
whole and the next transfer takes the new value in any case. At offset 30 the
shadow changes 0.17 ns before the capture edge, inside the crossing paths'
bound of one ``clk_core`` period, so in the netlist the pending copy could take
a mix of two values. Offsets 31 and 32 fall in the window's lead. Only the
assertion shows the hazard. The same three violations also fail
``eco-handshake-stale``, a report target, on this variant.

The core half alone loses loads at 8, 20 and 40 cycles, as the specification
expects, because the two-edge rhythm still stops every load. The lost phases
are the middle runs of release 1.3's (130 to 139, 118 to 139 and 111 to 126),
and the pairs at the edges of the sweep pass.

The stimulus check of the staleack run was seen to fail on a copy of the bench
that shifts one ring edge later::

    ERROR 4723.130 ns cycle 6946: offset 0: ack 1 req_sync 0 at the load, which must come under the acknowledge

Commands
--------

::

    make eco-handshake-lengths ECO_HANDSHAKE_RTL=eco
    make eco-handshake-stale ECO_HANDSHAKE_RTL=eco
    make eco2-handshake

    # ring half alone; the core half alone takes cfp_cfg_ring.sv into build/eco2/half_fix/core
    dir=build/eco2/half_fix/ring
    mkdir -p $dir/rtl
    cp build/eco2/rtl/*.sv $dir/rtl/
    cp build/eco1/rtl/cfp_cfg_core.sv $dir/rtl/
    sources=$(python3 -c 'import json; print(" ".join(f.replace("rtl/", "'$dir'/rtl/", 1) for f in json.load(open("design.json"))["files"]))')
    make eco-handshake-lengths ECO_HANDSHAKE_RTL=eco2 ECO_HANDSHAKE_DIR=$dir ECO_HANDSHAKE_INC=$dir/rtl ECO_HANDSHAKE_SOURCES="$sources"
    make eco-handshake-stale ECO_HANDSHAKE_RTL=eco2 ECO_HANDSHAKE_DIR=$dir ECO_HANDSHAKE_INC=$dir/rtl ECO_HANDSHAKE_SOURCES="$sources"
    make eco2-handshake ECO_HANDSHAKE_RTL=eco2 ECO_HANDSHAKE_DIR=$dir ECO_HANDSHAKE_INC=$dir/rtl ECO_HANDSHAKE_SOURCES="$sources"

The variants are not in a make target. ``make eco-handshake`` on release 1.3's
RTL and on rtl/ still passes at 118 cycles with 0 stability violations.

Not checked here
----------------

- The staleack run at other core reset lengths, at other phases of ``clk_core``
  against ``ring_clk``, and with the load at other edges of the round trip.
- Whether the two-edge rhythm persists on ECO 2's RTL after a short reset. The
  specification allows it, and no load was lost, but the bench does not trace
  the handshake.
- The stability window as the netlist sees it. The RTL runs have no delays,
  so the crossing paths' bound of one ``clk_core`` period is not modelled.
- Test mode (finding E8), mutants, the scan shift and equivalence of the plan
  in *cfp: blood-flow decorrelation processor*, section Functional ECO 2. The bench runs with
  ``test_mode`` low.
- Gate-level runs and the four-state simulator for this bench.

Loads around a short core reset
-------------------------------

The runs above load eight ring cycles before the group that must use the
load, so none of them sees the first group after a core reset that falls next
to a ``ring_load``. The run ``+test=loadaround`` puts the load there. For any
core reset from 8 ``clk_core`` cycles, every ``ring_load`` must reach the core
within eight ring cycles of the later of its edge and the core's release.
After a core reset shorter than about two ring cycles, the first group may
still run on the configuration before the load (*cfp interface*, section
Resets, table Reset order, row C alone, and *Design review*, finding H1).

Each case of the run does the following:

- a core reset of six ring cycles and the fetch after it, so that the
  handshake repeats every six ring edges,
- after a lead of 0 to 5 ring edges, the other programmed configuration is
  shifted in and loaded on the edge right after the shift,
- ``core_rst_n`` is asserted so that the load edge falls from 2.5 ring cycles
  before the assertion to 2.5 after it, in steps of 1.25 ns (five ring edges
  at 16 steps each), and held for ``+core_reset`` cycles,
- the first group is offered from the release and must match the new or the
  old configuration on all 1,536 pixels,
- a second group starts at least eight ring cycles after the later of the
  load edge and the release. Its first 256 pixels of lane 0 must match the
  load, and a miss is counted as a late load.

The six leads cover the round trip, so there are 480 cases per length. The two
configurations and their outputs on each other's inputs come from the model
(``eco/tb/load_around_cases.py``, written to the run folder at build time).
About a tenth of the pixels come out equal on both configurations, so a group
on the wrong one differs in 234 or 235 of the 256 checked pixels. The run ends
with::

    loadaround: C cases, L late loads, first group: A new, B old
    rhythm: R of C cases
    stability: N captures, M violations

The rhythm line counts the cases in which ``u_cfg_ring.ack`` is high on some
of the 20 ring edges after the second group but never on two edges in a row,
so the two-edge rhythm is still running. It reads the hierarchy, so it needs
``CFP_PROBES``, and it is not a failure. The handshake macro reads the late
loads as it reads the lost loads of the other runs.

.. table:: Make targets

   ============================ ==============================================================
   target                       runs
   ============================ ==============================================================
   ``eco2-handshake-around``    on ECO 2's RTL, ``+test=loadaround`` at 8, 20 and 40 cycles,
                                all must pass
   ``eco-handshake-around``     the same on the RTL that ``ECO_HANDSHAKE_RTL`` selects, late
                                loads reported
   ============================ ==============================================================

A run takes about 45 s in Verilator, so its cycle limit is 5,000,000 cycles
against 2,000,000 for the other runs, and the 120 s timeout still applies.

.. table:: Loads around a core reset, 480 cases per length

   =========== ============================== ==============================
   core reset  release 1.3's RTL              ECO 2's RTL
   =========== ============================== ==============================
   8 cycles    21 late, first group 160 new,  0 late, first group 381 new,
               320 old, rhythm in 32          99 old, rhythm in 29
   20 cycles   34 late, first group 196 new,  0 late, first group 409 new,
               284 old, rhythm in 63          71 old, rhythm in 62
   40 cycles   27 late, first group 268 new,  0 late, first group 459 new,
               212 old, rhythm in 58          21 old, rhythm in 47
   =========== ============================== ==============================

Every run had 0 stability violations. From ``make eco2-handshake-around``::

    loadaround, core reset 8: loadaround: 480 cases, 0 late loads, first group: 381 new, 99 old, stability: 21606 captures, 0 violations, BENCH PASS
    rhythm: 29 of 480 cases
    loadaround, core reset 20: loadaround: 480 cases, 0 late loads, first group: 409 new, 71 old, stability: 23453 captures, 0 violations, BENCH PASS
    rhythm: 62 of 480 cases
    loadaround, core reset 40: loadaround: 480 cases, 0 late loads, first group: 459 new, 21 old, stability: 22614 captures, 0 violations, BENCH PASS
    rhythm: 47 of 480 cases

From ``make eco-handshake-around ECO_HANDSHAKE_RTL=eco``::

    loadaround, core reset 8: loadaround: 480 cases, 21 late loads, first group: 160 new, 320 old, stability: 21772 captures, 0 violations, BENCH FAIL (21 errors)
    loadaround, core reset 20: loadaround: 480 cases, 34 late loads, first group: 196 new, 284 old, stability: 23511 captures, 0 violations, BENCH FAIL (34 errors)
    loadaround, core reset 40: loadaround: 480 cases, 27 late loads, first group: 268 new, 212 old, stability: 23228 captures, 0 violations, BENCH FAIL (27 errors)
    ERROR 617403.130 ns cycle 907946: case 123 (lead 1, load 0.10 ring cycles after the core reset): load of the second programmed configuration late, second group 235 of 256 pixels differ, 0 off the configuration before it

On release 1.3's RTL the second group of every late case runs on the
configuration before the load, as the lost loads of the handshake runs do on
that RTL. This is the late-load check seen to fail. The report target lists
the cases and does not fail, as for the other runs on that RTL.

On ECO 2's RTL no load is late. Most old first groups there have the load edge
after the release (84, 57 and 12 at 8, 20 and 40 cycles), which is the normal
latency of a load made while the first transfer is under way. The rest (15, 14
and 9) have the load edge before the release, which is finding H1. The
review's own sweep saw 16, 16 and 10 of those at these lengths. Every old
first group matched the old configuration on all pixels, and no first group
matched neither.

An earlier version of the run went past the 2,000,000-cycle limit, and the
target failed on the missing summary line (``FAIL, exit status 0, no summary
or a simulator error``), so that check was also seen to fire.

After the bench change, ``make eco2-handshake`` still gives the figures of the
table Lost loads above with the same capture counts, ``make
eco-handshake-stale ECO_HANDSHAKE_RTL=eco`` still loses offsets 1 and 2, and
``make eco2-fetch-reset`` still gives 118 offsets, 76 on the defaults, 42
programmed and 0 failed.

The commands, in this order::

    make eco2-handshake-around
    make eco-handshake-around ECO_HANDSHAKE_RTL=eco

Not checked by this run:

- Reset lengths other than 8, 20 and 40 cycles, and a ``ring_clk`` phase
  against ``clk_core`` other than the bench's fixed one.
- Whether an old first group is allowed case by case. The run accepts the old
  configuration for every first group, including loads more than one ring
  cycle before the reset, where the interface allows only the new one. On
  ECO 2's RTL the earliest load with an old first group was 0.64 ring cycles
  before the reset, but the run does not fail on such a case.
- Loads made while the shadow is not valid, so the defaults as the first
  group's configuration do not occur here.
- The rhythm count is not compared with the review's runs of 400 ring cycles,
  and only 20 edges are watched.
- Gate-level runs, the four-state simulator and test mode.
