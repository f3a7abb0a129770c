ECO 1, configuration handshake after a short core reset
=======================================================

The core fetches the ring's shadow through a level request and acknowledge
(*cfp interface*, section Configuration registers, Transfer to the core). A
``ring_load`` copies the segment into the staging register, and the staged
value enters the shadow only when the ring sees the handshake idle, that is the
request and the acknowledge both low at one ``ring_clk`` edge. The interface
then promises the new value in the pending copy within eight ``ring_clk``
cycles, so the first group whose first beat comes after that runs on it.

The fault
---------

Release 1.2 and the patched RTL lose every load after some short core resets.
The core raises its request again three or four ``clk_core`` edges after
``core_rst_n`` is released, and it answers each change of the acknowledge
within a few cycles. The ring sees the request through a two-stage
synchronizer, and its acknowledge follows one edge later. The loop is therefore
three ring edges long and inverting, so besides its normal rhythm (a round
trip of about six ring edges) it can also run with a period of two edges. A
core reset shorter than about two ring cycles that falls while the ring still
holds an acknowledge cuts the request for one ring edge only. From then on the
request and the acknowledge take turns, and no ring edge sees both low.

In the terms of the interface, the transfer never ends in the ring, so the
staged value never enters the shadow. The core still completes a transfer every
two ring cycles and takes the old shadow each time. ``iq_ready`` rises after the
reset as usual and groups run, but on the configuration loaded before the
reset. A core reset longer than about two ring cycles, or a ring reset, clears
the rhythm, and the staged value then enters the shadow. This breaks the
eight-cycle rule of section Configuration registers and the rows "ring_load
during a transfer" and "core reset in any cycle of a transfer" of section
Collisions and order.

A debug build that printed the ring's synchronized request and acknowledge at
each ``ring_clk`` edge showed the rhythm at phase 40 of the 8-cycle run, with
the load staged and never taken::

    req_sync 1 ack 0 staged 1 load 0
    req_sync 0 ack 1 staged 1 load 0
    req_sync 1 ack 0 staged 1 load 0
    req_sync 0 ack 1 staged 1 load 0

The specification will require ``core_rst_n`` to be held at least four
``ring_clk`` cycles as well as eight ``clk_core`` cycles, both clocks running.
The ring then sees the request low on at least three edges, which returns the
handshake to idle.

The bench
---------

``eco/tb/cfp_handshake_tb.sv`` reuses the drivers and the vectors of the
reset-order bench, from the reset case of the release bench: the defaults and
two programmed configurations, all with ensembles of eight. The ring is reset
only at power-up. After it the first programmed configuration is loaded and
checked. Then, for each phase p from 0 to 239:

- a core reset of six ring cycles, released just after a ``ring_clk`` edge, so
  the fetch that follows takes the same cycles every time,
- a wait until ``iq_ready`` rises (the fetch), then p ``clk_core`` cycles,
- ``core_rst_n`` low for exactly ``+core_reset`` ``clk_core`` cycles,
- the other programmed configuration shifted in from the next ``ring_clk``
  edge and loaded, then eight ring cycles,
- one group on it, with 64 pixels of lane 0 checked against the vectors.

The 240 phases span 163 ns, about eight ring cycles and more than one round
trip of the handshake. A lost load stays staged and enters the shadow at the
next six-cycle reset, so the next phase loads the other configuration again.
Every lost load in these runs failed all 64 pixels. The bench also checks ``iq_ready``, ``hb_ready``
and ``out_valid`` during and just after each core reset, and has a watchdog.
Each phase prints a pass or an error, and the run ends with::

    handshake: 240 phases, M lost loads
    lost: <phases>

.. table:: Make targets

   ========================= =================================================================
   target                    runs
   ========================= =================================================================
   ``eco-handshake``         ``+test=handshake +core_reset=118`` (four ring cycles), must pass
   ``eco-handshake-short``   ``+core_reset=`` 8, 20 and 40, reports the lost phases
   ========================= =================================================================

Both build on the patched RTL, and ``ECO_HANDSHAKE_RTL=release`` runs them on
rtl/ as released. The short runs end in ``BENCH FAIL`` by design. Their target
fails only on a crash, a timeout of 120 s, a missing summary line or an error
other than a lost load. Each run takes 8 to 12 s in Verilator.

Results
-------

The two RTLs give the same phases for every length. The patch changes the
handshake only through the shadow-valid flag seen by the core, which stays set
in these runs.

.. table:: Lost loads of 240 phases

   ======================== ============= ============= ==========================================
   core reset, cycles       release 1.2   patched RTL   lost phases
   ======================== ============= ============= ==========================================
   8                        14            14            40 41, 130 to 139, 216 217
   20                       26            26            28 29, 118 to 139, 204 205
   40                       21            21            8 9, 111 to 126, 155 156, 185
   58                       0             0
   80                       0             0
   118 (four ring cycles)   0             0
   ======================== ============= ============= ==========================================

From the 8-cycle run on the patched RTL::

    phase 39: pass
      group on the second programmed configuration: lane 0 pixel 0 out_data c5743, expected 9e6de
    ERROR 135392.080 ns cycle 199106: phase 40: load of the second programmed configuration lost, 64 of 64 pixels differ
      group on the first programmed configuration: lane 0 pixel 0 out_data 10e10, expected 0be10
    ERROR 138632.280 ns cycle 203871: phase 41: load of the first programmed configuration lost, 64 of 64 pixels differ
    phase 42: pass

From the make targets on the patched RTL::

    core reset 118: handshake: 240 phases, 0 lost loads, BENCH PASS
    core reset 8: handshake: 240 phases, 14 lost loads, BENCH FAIL (14 errors)
    core reset 20: handshake: 240 phases, 26 lost loads, BENCH FAIL (26 errors)
    core reset 40: handshake: 240 phases, 21 lost loads, BENCH FAIL (21 errors)

The short runs are a known miss of both RTLs and stay in as listed failures.
The 58 and 80 cycle runs were made by hand and are not in a target.

Not checked here
----------------

- A ring reset followed by a short core reset, which can also leave the
  handshake in the two-edge rhythm. The bench resets the ring only at power-up.
- Core resets between 41 and 57 cycles, so the longest reset that still loses
  a load is not located.
- Phases of ``clk_core`` against ``ring_clk`` other than the release bench's,
  and phases finer than one ``clk_core`` cycle.
- A change of ensemble length across the load, the other five lanes, and
  ``ring_out`` with the status bits of the segment.
- Gate-level runs and the four-state simulator.
- *cfp interface*, section Resets, still gives eight ``clk_core`` cycles as the
  minimum core reset. The four ring cycles are not in it yet.
