ECO 1, ring reset during the first fetch after a core reset
===========================================================

After a core reset the core fetches the shadow through the configuration
handshake and holds ``iq_ready`` low until that transfer completes. When the
ring reset falls after the core's release but before the transfer completes,
*cfp interface*, section Resets, table Reset order, allows two outcomes for the
first group: the programmed configuration held in the shadow, or the defaults
when the core finds the shadow not valid. Which one depends on whether the core
samples the shadow-valid flag before the ring reset reaches it. The next
``ring_load`` after the ring reset must be applied as usual. No run covered
this order before.

The run
-------

``+test=fetchreset`` is a run of ``eco/tb/cfp_handshake_tb.sv``, which is not
part of sign-off. Its vectors are written by the model at build time into the
build folder, not into tests/cases, because sign-off's benches read that
folder. They hold two programmed configurations, each with its expected output
and with the output of the same samples and history on the defaults. All three
have ensembles of eight, and every one of the 1,536 pixels differs between any
two of them, so a group cannot match more than one.

After the power-up and a first load, each offset x from 0 to 117 ``clk_core``
cycles (0 to 79.6 ns, just under four ring cycles) runs:

- a core reset of exactly four ring cycles, asserted and released just after a
  ``ring_clk`` falling edge, so the fetch that follows takes the same cycles
  every time,
- the ring reset asserted x cycles after the core's release and held for four
  ring cycles, then released at the next ``ring_clk`` falling edge (4 to 5 ring
  cycles in all),
- the first group, offered from the release on, with all 1,536 pixels checked
  against the configuration in the shadow and against the defaults,
- the other configuration shifted in once the ring has left reset and loaded
  after the first group's first beat, then eight ring cycles and a second group
  that must run on it (256 pixels of lane 0).

The two configurations alternate, so the shadow before the ring reset always
differs from the value loaded after it. An offset fails if the first group
matches neither outcome or the second group misses the load. The run also
prints how many cycles after the release ``iq_ready`` rose, and whether
``ring_rst_n`` was still low then. It ends with::

    outcomes: defaults 0 to 75, programmed 76 to 117
    fetch reset: 118 offsets, 76 on the defaults, 42 programmed, 0 failed

``make eco-fetch-reset`` runs it on the patched RTL and
``make eco-fetch-reset ECO_HANDSHAKE_RTL=release`` on rtl/ as released. The
target fails on a failed offset, a crash, a timeout of 120 s or a missing
summary line. The run takes 5 to 9 s in Verilator while layout runs share the
machine.

Results
-------

Both RTLs pass every offset. The outcome depends on where the ring reset falls
against three points after the core's release:

- Before the ring's rising edge about 1.5 ring cycles after the release
  (offsets 0 to 43), the ring clears before it raises the acknowledge. The
  transfer waits for the ring to leave reset, ``iq_ready`` rises 254 to 284
  cycles after the release, and the first group runs on the defaults on both
  RTLs.
- After that edge the acknowledge still rises, and the core completes its
  transfer 77 or 78 cycles after the release while ``ring_rst_n`` is low
  (offsets 44 to 77). Release 1.2 still shows the flag set until the ring's
  clearing edge, so the core takes the programmed configuration. The patched
  RTL masks the flag as soon as the pin falls, so the core finds it not valid
  unless it sampled the flag before the pin fell. It does so from offset 76
  (51.7 ns after the release) on.
- After the transfer (offsets 78 on) the first group runs on the programmed
  configuration on both RTLs.

The load after the ring reset reached the next group at every offset.

.. table:: Before and after

   ================================= ================ ================
   fetchreset, 118 offsets           release 1.2      patched RTL
   ================================= ================ ================
   first group on the defaults       44 (0 to 43)     76 (0 to 75)
   first group programmed            74 (44 to 117)   42 (76 to 117)
   failed                            0                0
   ``iq_ready`` with ring pin low    34 (44 to 77)    34 (44 to 77)
   verdict                           BENCH PASS       BENCH PASS
   ================================= ================ ================

From the patched RTL, where the outcome changes::

    offset 43 (29.24 ns, 1.46 ring cycles): first group on the defaults, load applied, fetch 284 cycles after the release
    offset 44 (29.92 ns, 1.50 ring cycles): first group on the defaults, load applied, fetch 77 cycles after the release with ring_rst_n low
    offset 75 (51.00 ns, 2.55 ring cycles): first group on the defaults, load applied, fetch 78 cycles after the release with ring_rst_n low
    offset 76 (51.68 ns, 2.58 ring cycles): first group on the first programmed configuration, load applied, fetch 78 cycles after the release with ring_rst_n low
    offset 78 (53.04 ns, 2.65 ring cycles): first group on the first programmed configuration, load applied, fetch 77 cycles after the release
    fetch reset: 118 offsets, 76 on the defaults, 42 programmed, 0 failed, BENCH PASS

From release 1.2::

    offset 43 (29.24 ns, 1.46 ring cycles): first group on the defaults, load applied, fetch 284 cycles after the release
    offset 44 (29.92 ns, 1.50 ring cycles): first group on the first programmed configuration, load applied, fetch 77 cycles after the release with ring_rst_n low
    outcomes: defaults 0 to 43, programmed 44 to 117
    fetch reset: 118 offsets, 44 on the defaults, 74 programmed, 0 failed, BENCH PASS

Release 1.2 takes the old shadow only when the two resets overlap (see the run
record *ECO 1, reset order*), which they never do here, so it passes as well.
The handshake runs give the same results on both RTLs as before the run was
added (0 lost loads at 118 cycles, 14, 26 and 21 at 8, 20 and 40).

The interface text
------------------

The outcomes agree with the row of table Reset order. One sentence of section
Resets is narrower than what the patched RTL does. It says that a transfer
completing on an acknowledge raised before a ring reset took effect finds the
shadow not valid, so ``iq_ready`` can rise on the defaults while ``ring_rst_n``
is low. At offsets 76 and 77 ``iq_ready`` rises with the pin low on the
programmed configuration, because the core sampled the flag just before the
pin fell. This is the other outcome that the row allows, and the sentence
should say "finds the shadow not valid unless the core sampled the flag before
the pin fell".

Not checked here
----------------

- One phase of ``clk_core`` against ``ring_clk`` (the release bench's), and a
  core release just after a ``ring_clk`` falling edge only. Offsets are whole
  ``clk_core`` cycles, so the sample inside a cycle is not resolved.
- Ring resets longer than five ring cycles, and ring resets falling more than
  four ring cycles after the release, which come after the transfer.
- A load made while the transfer waits for the ring to leave reset. The load
  here always follows the first group's first beat.
- A change of ensemble length, since all three configurations have eight
  frames, and ``ring_out`` with the status bits of the segment.
- Gate-level runs, random start states and the four-state simulator. The run
  is not in ``make eco-checks`` or sign-off.
