=============
Design review
=============

The plan was reviewed three times by readers who had no part in it and got
only the requirements and the plan. The first round covered the architecture,
the second the configuration and reset cases, and the third the plan after the
fixes of the first two, including the configuration staging, the shadow-valid
flag, the per-group configuration queue and abandoned groups. Each row gives
the failing case, the fix now in the specification and the bench run
(``+test=NAME``) or flow run that covers it. A run that belongs to a later
stage of the flow says so.

.. table:: First review

   ==== ========================================= ======== ============================================= ===================================
   id   failing case                              severity fix                                           covered by
   ==== ========================================= ======== ============================================= ===================================
   R1   A gap in the history stream delays a      high     Each lane drains as one gap-free burst of     ``gaps``, ``underrun``, latency
        drain read, so the window takes a bubble           256, started only when the FIFO holds 32      check
        or pixel p leaves after 36 cycles.                 values. An underrun uses zero, sets a flag
                                                           and drops the late value.
   R2   Look-ahead stages and a three-stage       high     Look-ahead and pad stages are pure delays     stage-fill check on the routed
        persistence cannot fill 60% of the                 and exempt. Stage counts follow the           design (first full pass)
        period.                                            synthesized depth, total 35.
   R3   One active configuration serves two       high     Ensemble length latched at a group's first    ``config``
        groups at once, so the draining group             beat. Back-end fields captured there, queued
        sees the next group's fields.                      with the group, loaded at its drain start.
   R4   The write side follows the live frame     high     Write bank and first/last flags travel with   ``parity``, ``gaps``
        index, so frame N-2's tail writes land             the word.
        in the SRAM one frame late.
   R5   Scan flops have no asynchronous reset,    high     Synchronous resets everywhere but the reset   ``reset``, four-state and scan
        and gated registers escape a                       synchronizers, whose output forces the ready  shift simulations (first full
        synchronous reset.                                 and valid ports low and is ORed into every    pass)
                                                           clock-gate enable.
   R6   A toggle handshake makes the core's       high     Level request and acknowledge, shadow frozen  ``reset``
        state after a reset depend on the parity           while either is high, core fetches again
        of earlier loads.                                  after its reset.
   R7   A core reset during a drain leaves        medium   History FIFO empties and the IQ side waits    ``drainreset``
        history out of step.                               for ``iq_first``. The frame-memory controller
                                                           restarts history with that group.
   R8   Static IR drop with one feed point per    medium   Bumps modelled as 16 um pads fed across       sign-off ir check (first full
        bump sits at or above 3%.                          their footprint on the M9 straps.             pass)
   R9   The clock pin sat in front of a macro.    low      South-edge pins only at channel mouths and    floorplan check in CI
                                                           in the east region.
   ==== ========================================= ======== ============================================= ===================================

.. table:: Second review

   ==== ========================================= ======== ============================================= ===================================
   id   failing case                              severity fix                                           covered by
   ==== ========================================= ======== ============================================= ===================================
   S1   After a core reset mid-group, a held      high     ``iq_ready`` rises once the configuration is  ``reset``, ``drainreset``
        mid-group beat can hang the input or               fetched, beats are discarded until
        history can belong to another group.               ``iq_first``, and history restarts with that
                                                           group.
   S2   The first group after a core reset runs   high     ``iq_ready`` stays low until the first        ``reset``
        on defaults because the shadow fetch               transfer after the reset completes.
        takes 29 or more core cycles.
   S3   A ``ring_load`` held over a transfer      high     The segment is copied into a staging          ``reset`` (loads in every phase of
        copies a segment that has shifted.                 register at the pulse, and the shadow takes   a transfer)
                                                           it when the handshake is idle.
   S4   With slow history, a third group's first  high     Back-end fields queue two deep with their     ``config``
        beat overwrites the waiting group's                group, and a group starts only when fewer
        captured fields.                                   than two groups wait.
   S5   ``iq_first`` disagreeing with the frame   medium   Missing: beats are discarded until            ``first``
        counter has no defined recovery.                   ``iq_first``. Early: the group is abandoned
                                                           and its history is taken and dropped.
   S6   At power-up the core loads an             medium   A shadow-valid flag, cleared by the ring      ``reset`` (power-up with no load)
        uninitialized shadow over its defaults.            reset and set by ``ring_load``.
   ==== ========================================= ======== ============================================= ===================================

.. table:: Third review

   ==== ========================================= ======== ============================================= ===================================
   id   failing case                              severity fix                                           covered by
   ==== ========================================= ======== ============================================= ===================================
   T1   A balanced tree of about 300 ps makes the high     None needed. Port budgets count from the      sign-off clocks and slack checks
        far output registers miss their budgets            mean clock arrival at the registers, and      (first full pass)
        by 60 to 90 ps.                                    port registers must lie within 30 ps of it.
   T2   With the read pins towards the band, all  medium   North row mirrored about x, so in both rows   floorplan check in CI, placement
        18 SRAM clock pins sit at the die edges,           the clock and address end faces the band and  run record
        80 um from the lane registers, which               the early SRAM clock branch stays local. The
        stretches the early SRAM clock branch.             read data crosses 80 um in about 95 ps.
   T3   A group whose ``iq_first`` is lost is     medium   Every full N x 256 discarded beats count as a ``first``
        discarded without taking its history, so           lost group whose history is taken and
        every later group is blended with the              dropped. A partial count takes none.
        previous group's history.
   T4   Clock-gate enables were unstated. A gated medium   Each gate's enable is specified. The FIFO's   ``underrun``, ``workload`` (the last
        FIFO would lose history between groups,            counters, ``hb_ready``, the drain sequencer   group drains with no input)
        and a lane drain register gated by input           and the lane drain registers run on the
        beats would read frozen data.                      free clock.
   ==== ========================================= ======== ============================================= ===================================

The third review also asked for figures that a verifier needs, which the
specification and *cfp interface* now give: the seam depth (D = 6), the
release of the ready outputs two or three edges after a reset, the
configuration transfer time, which beats set the ``iq_first`` error bit, and
the FIFO's ready rule.
