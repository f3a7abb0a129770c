=============
cfp interface
=============

This note specifies what is seen at the ports and in the configuration
registers of the cfp block, fully enough to verify the block from. Arithmetic
is given in *cfp: blood-flow decorrelation processor*, section Arithmetic, and
in the reference model.

Ports
=====

All ``iq_``, ``hb_`` and ``out_`` ports belong to ``clk_core``, the ``ring_``
ports to ``ring_clk``. A beat moves on a rising edge where valid and ready are
both 1. ``out_`` has no ready.

.. table:: Ports (LANES = 6)

   ================ ===== ========== ======= ===========================================================
   port             dir   width      edge    meaning
   ================ ===== ========== ======= ===========================================================
   ``clk_core``     in    1          south   core clock, 625 or 680 ps
   ``core_rst_n``   in    1          south   core reset, active low, asserted asynchronously
   ``iq_valid``     in    1          west    a sample beat is offered
   ``iq_first``     in    1          west    the beat is frame 0, pixel 0 of a group
   ``iq_data``      in    32 x LANES west    lane l at [32l+31:32l]: I at [15:0], Q at [31:16], signed
   ``iq_ready``     out   1          west    the block takes the beat
   ``hb_valid``     in    1          north   a history beat is offered
   ``hb_data``      in    18         north   history at [9:0], B-mode at [17:10], unsigned
   ``hb_ready``     out   1          north   the block takes the beat
   ``out_valid``    out   1          east    a pixel leaves
   ``out_data``     out   20         east    display at [9:0], updated history at [19:10]
   ``ring_clk``     in    1          south   ring clock, 20 ns, asynchronous to ``clk_core``
   ``ring_rst_n``   in    1          south   ring reset, active low, asserted asynchronously
   ``ring_in``      in    1          south   serial configuration in
   ``ring_load``    in    1          south   copy the segment, one ``ring_clk`` cycle high
   ``ring_out``     out   1          south   serial configuration out
   ``scan_en``      in    1          south   scan shift enable (0 in functional use)
   ``test_mode``    in    1          south   test mode (0 in functional use)
   ``scan_in``      in    17         south   chains 0 to 15 on ``clk_core``, chain 16 on ``ring_clk``
   ``scan_out``     out   17         south   chain outputs
   ================ ===== ========== ======= ===========================================================

``iq_ready``, ``hb_ready``, ``out_valid`` and ``ring_out`` come from registers.
The first three are also forced low, without waiting for a clock edge, while
the core reset is asserted.

Normal operation
================

A group is N frames (the ensemble length, 8 to 16) of 256 samples on every
lane, sent frame by frame in pixel order. The first beat of a group carries
``iq_first``. At full rate the block takes one beat per cycle, 256 cycles per
frame, and holds ``iq_ready`` low only in the cases listed under Collisions.

After the last frame of a group, the block outputs LANES x 256 pixels: lane 0
pixels 0 to 255, then lane 1, and so on. Each lane's 256 pixels leave in 256
consecutive cycles. History and B-mode for those pixels must arrive on ``hb_``
in the same order, one beat per pixel. The history FIFO holds 64 beats, and a
lane's output starts only when 32 of its beats have arrived. The display and
history of pixel p leave exactly 35 cycles after the drain read of pixel p.

Configuration registers
=======================

The ring segment is 69 bits. On every ``ring_clk`` edge outside reset and
without ``ring_load`` the segment shifts one place towards ``ring_out``:
``ring_out`` shows bit 0 and ``ring_in`` enters bit 68. On an edge with
``ring_load`` high the segment does not shift. Its bits 58 to 0 are copied to
the staging register, and bits 68 to 59 take the status.

.. table:: Ring segment

   ======== ================== ========= ==========================================================
   bits     field              default   rule
   ======== ================== ========= ==========================================================
   [4:0]    ``ens_len``        8         ensemble length, clamped to 8 to 16 in the core
   [10:5]   ``noise_floor``    16        noise floor, log2 of the window power
   [22:11]  ``knee_step``      1024      knee step per unit of power margin (D units of 2^-18)
   [32:23]  ``sigma_thr``      64        sigma filter threshold
   [40:33]  ``persist_alpha``  64        persistence weight of the new value, /256
   [50:41]  ``blend_thr``      96        display threshold of the persistent value
   [58:51]  ``blend_weight``   192       blend weight of the flow value, /256
   [59]     underrun           0         read only: a history underrun happened since core reset
   [60]     ``iq_first`` error 0         read only: an ``iq_first`` came early or was missing
   [68:61]  load count         0         read only: ``ring_load`` pulses since ring reset, this one
                                         included, modulo 256
   ======== ================== ========= ==========================================================

The defaults are those of the core's copies after a core reset. The segment
itself resets to zero.

Transfer to the core
--------------------

The core polls the shadow without pause under a level request and
acknowledge, and takes it into its pending copy when it is valid. It raises
each request only once it sees the acknowledge low. The staging register
enters the shadow, which also marks the shadow valid, on the first
``ring_clk`` edge after one at which the ring sees the request low, so the
shadow never changes while the ring sees a request. One round trip of the
handshake takes about six ``ring_clk`` cycles, so a new value reaches the
pending copy within eight ``ring_clk`` cycles of its ``ring_load``.

After a core reset, the core takes an acknowledge only once it has seen the
acknowledge high while its own request was low. Until then an acknowledge can
answer a request made before the reset, from a shadow frozen since then, so
the core drops its request without taking the shadow, waits for the
acknowledge to fall and asks again. The first transfer after a core reset
therefore takes one or two round trips, and a load reaches the pending copy
within ten ``ring_clk`` cycles of the later of its ``ring_load`` and the
core's release.

After a core reset shorter than about two ``ring_clk`` cycles the handshake
can run with a period of two ring cycles until a ring reset or a longer core
reset. Every load is still taken whole and in order, but in that rhythm the
shadow can change one ``ring_clk`` cycle after a rising acknowledge. The core
takes the shadow within five ``clk_core`` cycles of the rise, plus the one
``clk_core`` period that the crossing's paths may take. The ``ring_clk`` period must therefore
stay well above that time, as it does at 20 ns against 4.1 ns. The
eight-cycle figure above rests on the same rule.

- The ensemble length of a group is the pending value at its first accepted
  beat.
- The back-end fields of a group are the pending values at its first accepted
  beat, and hold for all pixels of that group, whenever they leave.
- The status bits are those that the core sent with its last request before
  the ``ring_load`` edge, except on the first edge after a ring reset
  (section Resets).

Resets
======

.. table:: Resets

   ================ ================================ ======================================================
   reset            minimum length                   effect
   ================ ================================ ======================================================
   ``core_rst_n``   8 ``clk_core`` cycles, with      Every ``clk_core`` register returns to its reset value.
                    both clocks running              Configuration copies return to their defaults, the
                                                     history FIFO and drain queue empty, the sticky status
                                                     clears. ``iq_ready``, ``hb_ready`` and ``out_valid``
                                                     are low from assertion until the logic has left reset.
                                                     ``hb_ready`` rises on the first edge after that, and
                                                     ``iq_ready`` waits for the fetch (below).
   ``ring_rst_n``   4 ``ring_clk`` cycles, with      The segment, staging register, handshake, load count
                    ``ring_clk`` running             and shadow-valid flag clear. The shadow bits keep
                                                     their value but are not used until the next
                                                     ``ring_load``. The core keeps its configuration. The
                                                     ring's copy of the status clears as well, so a
                                                     ``ring_load`` on the first edge after the ring leaves
                                                     reset reads both status bits as 0.
   ================ ================================ ======================================================

Each domain leaves reset on the third or fourth edge of its clock after the
pin is released. ``ring_in`` and ``ring_load`` are ignored until then, and the
IQ and history ports take no beat.

After ``core_rst_n`` the core fetches the shadow again. ``iq_ready`` stays low
until that first transfer completes, so the first group after a reset uses the
programmed configuration, or the defaults if the shadow is not valid. The
fetch takes one or two handshake round trips (section Transfer to the core),
about 120 ns on average and under 200 ns at 50 MHz. The
transfer needs ``ring_clk`` running and waits while it is stopped (*cfp
integration*, section Clocks and resets). It normally waits for the ring to
leave reset, but a transfer that completes on an acknowledge raised before a ring
reset took effect finds the shadow not valid, unless the core sampled the
flag just before the pin fell, so ``iq_ready`` can rise while ``ring_rst_n``
is still low. The block then takes beats and
discards them until one carries ``iq_first``. These beats set no error bit and
take no history.

When ``core_rst_n`` is asserted, the frame-memory controller must restart its
history stream with the group that begins at the first ``iq_first`` beat taken
after the reset. Both are on the SoC's reset, so this holds when the clutter
filter also restarts at a group start.

At power-up both resets must be asserted. After that, the two resets may be
asserted and released in any order, with any overlap or none, and neither
needs to follow the other's clock. Their outcome is given below, where the
core reset is C and the ring reset R, and two resets overlap when both pins
are low at one instant.

.. table:: Reset order

   ================================== ============================================================================
   order                              outcome
   ================================== ============================================================================
   C alone                            The core returns to the defaults and fetches the shadow: the programmed
                                      configuration if the shadow is valid, else the defaults. For any length of
                                      C from its minimum, a ``ring_load`` at any ``ring_clk`` edge up to and
                                      including the last one before the release of C reaches the first group
                                      after C. A later ``ring_load`` reaches the first group or a later one,
                                      within ten ``ring_clk`` cycles of the later of its edge and the release.
                                      This holds with ``test_mode`` low.
   R alone                            The core keeps its configuration, unless a transfer in progress completes
                                      from a frozen shadow that holds a newer load, as in section Collisions and
                                      order (ring reset in any cycle of a transfer). The shadow is not valid
                                      until the next ``ring_load``.
   C and R overlapping, in any order  The core never takes the shadow held before R. It uses the defaults until
   of assertion and release           the first transfer after a ``ring_load`` that the ring takes once it has
                                      left reset. That ``ring_load`` may come before or after the release of C.
   R asserted after C is released,    The first transfer after C either uses the programmed configuration or
   before the core's first transfer   finds the shadow not valid and keeps the defaults. Which one depends on
   completes                          whether the core samples the shadow-valid flag before R reaches it, which
                                      no port shows, so both are allowed. The next ``ring_load`` after R is
                                      applied as usual.
   C asserted after R is released     As C alone: the core takes the value of a ``ring_load`` made after R, or
                                      the defaults if there was none.
   ================================== ============================================================================

The core sees the shadow-valid flag only while the output of the ring reset
synchronizer's second stage is high. That output falls as soon as
``ring_rst_n`` is asserted, whereas the ring's registers clear only on the
second or third ``ring_clk`` edge after the pin falls, so a core that leaves
reset in between finds the shadow not valid. In test mode the flag is not
masked.

Collisions and order
====================

.. table:: Requests that meet on one address or resource

   ================================== ============================================================================
   case                               outcome
   ================================== ============================================================================
   seam buffer and SRAM at a frame    The last D addresses of every frame but the last are written to the seam
   seam                               buffer and read from it by the next frame. No SRAM access collides, for any
                                      pattern of input bubbles.
   drain bank and write bank at a     A group's first beat waits (``iq_ready`` low) until no running or waiting
   group seam                         drain uses a bank of the new pair and fewer than two groups wait to drain. A
                                      drain uses its bank until its last read, and the waiting first beat is taken
                                      two cycles after that read. If the last beat of the running group is offered
                                      after a bubble while this wait holds, it waits too, because it could carry
                                      ``iq_first``.
   back-pressure at a group boundary  As above. With full-rate history and N ≥ LANES the wait never occurs.
   ring_load during a transfer        The segment is copied at the ``ring_load`` edge. The copy enters the shadow
                                      once the ring has seen the request fall, and the next transfer takes it. A
                                      second ``ring_load`` before then replaces it.
   ring_load while the core is in     As during a transfer. The first group after the reset runs on the value
   reset                              (section Resets, table Reset order).
   core reset in any cycle of a       The core raises its next request only once it sees the acknowledge low. A
   transfer                           transfer cut short is completed or repeated, and the shadow is taken whole.
                                      No later ``ring_load`` is lost, for any core reset from the minimum.
   ring reset in any cycle of a       The acknowledge and shadow-valid flag clear, and the core sees the flag
   transfer                           cleared as soon as the pin falls. A transfer in progress completes from
                                      the frozen shadow if the core took the flag before that, or finds it not
                                      valid, and the core keeps its configuration.
   both resets, in any order and      The core never takes the shadow held before the ring reset, and uses the
   overlap                            defaults until the first transfer after a ``ring_load`` that follows the
                                      release of the ring reset (section Resets, table Reset order).
   ``iq_first`` missing at a group    The beat is discarded, the ``iq_first`` error bit sets, and beats are
   start                              discarded until one carries ``iq_first``. They are counted in groups of the
                                      ensemble length pending at the first discarded beat. Every full N x 256
                                      beats counts as a lost group, for which LANES x 256 history beats are taken
                                      in its place in the order and dropped. A partial count takes no history, so
                                      the surplus frames of a longer group are simply discarded.
   ``iq_first`` early (inside a       The running group is abandoned and the error bit sets. This beat starts a
   group)                             new group. The abandoned group outputs nothing, but LANES x 256 history
                                      beats are still taken for it, in its place in the order, and dropped.
   history underrun                   A pixel whose history has not arrived uses history 0 and B-mode 0, and the
                                      underrun bit sets. The late beat is taken and dropped when it arrives, so
                                      later pixels stay aligned. A pixel's history has arrived if its beat was
                                      taken at least 10 cycles before the pixel leaves. The history of a discarded
                                      group is due as if its pixels left, and a late beat for it also sets the
                                      underrun bit.
   history ahead of the drain         ``hb_ready`` falls when the 64 entries of the FIFO, counting a beat
                                      taken in the same cycle, are full.
   ================================== ============================================================================

Held first beat
---------------

An early ``iq_first`` and the beat that closes a lost group each put a
discarded group into the drain queue, so their group may start only while no
group waits to drain. Both arrive while a group is running or being counted,
and the block takes them at the port before it can tell. If a group is waiting,
the block holds the beat and has room for one more behind it. We count from the
cycle in which the held beat is taken, as cycle 0:

- ``iq_ready`` is still high in cycle 1 and low in cycle 2.
- If no beat is taken in cycle 1, ``iq_ready`` is high again in cycles 3, 5, 7
  and so on until a beat is taken, and low from the next cycle on.
- The held beat starts two cycles after the drain of the waiting group starts,
  and ``iq_ready`` is high from that cycle on.

A drain that waits behind another starts two cycles after the last pixel of
that drain has left, or would have left for a discarded group. With its
history already in the FIFO, a drain's first pixel leaves 38 cycles after it
starts. A drain that does not wait starts 11 cycles after the last beat of its
group, so with its history in the FIFO its first pixel leaves 49 cycles after
that beat. The held beat therefore starts four cycles after the last pixel of
the drain ahead of the waiting group, and 36 cycles before the first pixel of
a complete waiting group.

An ``iq_first`` offered in place of the last beat of a group also meets the
group-seam rule above, so ``iq_ready`` is already low in cycle 1 and nothing is
taken behind the held beat. ``iq_ready`` then rises in the cycle in which the
held beat starts when the waiting group was discarded, and one cycle later when
it is a complete group. After a bubble such a beat waits at the port instead,
and is taken in the cycle in which it starts.
