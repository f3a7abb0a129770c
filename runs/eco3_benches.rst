ECO 3, bench runs on the patched RTL
====================================

ECO 3's RTL is ``rtl/`` with ``eco/eco3.patch`` (``make eco3-rtl``, in
``build/eco3/rtl``). Every bench of ``make benches`` now runs on another copy
of the RTL through ``BENCH_RTL`` and ``BENCH_DESIGN``, and ``make
eco3-benches`` runs them all on the patched copy in ``build/eco3/benches``.
Verilator's full warning set is clean on the patched copy (``make
eco3-lint``).

Loads around a short reset, judged strictly
-------------------------------------------

The loads-around run used to accept either value for every first group
after the reset, so it passed on release 2.0 too (*Design review*, eighth
round, J3). It now fails when a load whose ring edge came before the core
reset's release does not reach the first group, and, with the bench's probes,
when a load reaches the pending copy later than ten ring cycles after the
later of its edge and the release (*cfp interface*, section Transfer to the
core). The second group starts after those ten cycles and must run on the
load.

.. table:: Loads around a core reset, 480 cases a length

   ======= ======================== ======================== ============== ==============
   core    release 2.0 (``rtl/``):  ECO 3: older first        worst pending  rhythm cases,
   reset   older first groups       groups                    copy, ECO 3    2.0 / ECO 3
   ======= ======================== ======================== ============== ==============
   8       15 of 270, FAIL          0 of 270                  9.20 ring      29 / 27
   20      14 of 311, FAIL          0 of 310                  9.23 ring      62 / 59
   40      9 of 373, FAIL           0 of 374                  9.23 ring      47 / 46
   ======= ======================== ======================== ============== ==============

On ``rtl/`` the worst load reached the pending copy after 7.13 ring cycles.
On ECO 3's RTL it takes up to 9.23, because the first acknowledge after a
core reset is dropped unless the core has already seen one high with its
request low. Every run had 0 late loads and 0 stability violations.
``make handshake-around`` on ``rtl/`` therefore fails, as release 2.0 does
not meet the new row of the interface.

Every run on the patched RTL
----------------------------

``make eco3-benches``, 6 jobs::

    14 of 14 runs pass                      (release bench and reset order from zeros)
    224 of 224 runs pass                    (the same 14 runs from 16 random starts)
    14 of 14 runs pass                      (the same from unknown values, four-state)
    core reset 8: handshake: 240 phases, 0 lost loads, stability: 6785 captures, 0 violations, BENCH PASS
    core reset 118: handshake: 240 phases, 0 lost loads, stability: 6090 captures, 0 violations, BENCH PASS
    staleack, core reset 8: staleack: 177 offsets, 0 lost loads, stability: 4539 captures, 0 violations, BENCH PASS
    loadaround, core reset 20: loadaround: 480 cases, 0 late loads, first group: 474 new, 6 old, stability: 23286 captures, 0 violations, BENCH PASS
    fetch reset: 295 offsets, 252 on the defaults, 43 programmed, 0 failed, BENCH PASS

The handshake runs at 20, 40, 58 and 80 cycles also lost no load and had no
stability miss. The fetch reset run first ended on the defaults at all of its
118 offsets on the patched RTL, since the fetch now takes a second round trip
after the four ring cycles that its ring reset offsets covered (*Design
review*, eighth round, J4). Its offsets now cover ten ring cycles after the
release. On ``rtl/`` the longer run gives 76 on the defaults and 219
programmed.

Mutants of the new logic
------------------------

``make eco3-mutants`` (``benches/run_mutants.py``, mutants in
``benches/eco3_mutants.json``) applies each mutant to a copy of the patched
RTL and runs the handshake bench at 8 cycles and the loads-around run at 8,
20 and 40 cycles. A mutant is caught when a check fails on it that passes on
the patched copy::

    flag-never-set: caught by handshake 8 (watchdog); loadaround 8 (watchdog)
    flag-set-by-reset: caught by loadaround 8 (strict); loadaround 20 (strict); loadaround 40 (strict)
    flag-kept-over-reset: caught by loadaround 8 (strict); ...
    flag-set-on-ack-low: caught by loadaround 8 (strict); ...
    flag-set-with-request: caught by loadaround 8 (pending bound, pending worst 11.88 against 9.20); ...
    flag-set-from-raw-ack: caught by loadaround 8 (strict); ...
    wait-ack-always-fresh: caught by loadaround 8 (strict); ...
    wait-ack-never-fresh: caught by handshake 8 (watchdog); loadaround 8 (watchdog)
    wait-ack-fresh-inverted: caught by handshake 8 (other, watchdog); loadaround 8 (other, watchdog)
    stale-keeps-request: caught by handshake 8 (watchdog); loadaround 8 (watchdog)
    stale-to-capture: caught by loadaround 8 (strict); ...
    stale-stays-in-wait-ack: caught by loadaround 8 (strict)
    mutants caught: 12/12

Three more changes are listed as equivalent and not run, each with its
reason in the file: returning to WAIT_RELEASE instead of IDLE on a stale
acknowledge (the second request rises one ``clk_core`` cycle later, which no
rule of the interface times), setting the flag without the request term (it
sets one cycle earlier, while the core already waits), and sampling
``shadow_take`` only on a fresh acknowledge (it is read only in CAPTURE). A
no-op mutant made the target fail ("mutants caught: 1/2"), and a mutant whose
text is missing from the file stops it.

On the ECO netlist
------------------

``make eco3-netlist-around`` runs the loads-around bench on the routed ECO
netlist, with zero-delay models of the kit's cells that
``scripts/cell_models.py`` writes from their Liberty functions. The bench's
probes need the RTL hierarchy, so the pending-copy bound and the stability
assertion are left out, and its port checks run: the first group after a
load before the release, and the second group. The runs below were made with
the target's commands at commit ``767bb40``, each length in about 39 minutes
(a 3.5-minute build)::

    loadaround: 480 cases, 0 late loads, first group: 473 new, 7 old
    strict: 270 loads before the release, 0 first groups on the configuration before the load
    BENCH PASS
    loadaround: 480 cases, 0 late loads, first group: 473 new, 7 old
    strict: 311 loads before the release, 0 first groups on the configuration before the load
    BENCH PASS
    loadaround: 480 cases, 0 late loads, first group: 480 new, 0 old
    strict: 373 loads before the release, 0 first groups on the configuration before the load
    BENCH PASS

at 8, 20 and 40 cycles. The split of loads before and after the release
differs by one case at 20 cycles from the RTL's, since the netlist's reset
synchronizer releases on its own edge. The target's judging was seen to fail
on release 2.0's RTL runs (15, 14 and 9 older first groups). A first build
with 20 ps on every flop output was about twenty times slower and was
stopped.

Not run
-------


- The loads-around run is not one of sign-off's extra benches, since its
  vectors are written by the model at build time. ``make signoff`` runs it
  through ``make eco3-benches`` and ``make eco3-mutants``.
- The mutant runs use the handshake bench only.
