ECO 2, mutants
==============

Sign-off's mutant check was run on ECO 2's RTL with the reset-order runs and
the three handshake runs (``+test=handshake`` at 8 and 20 cycles and
``+test=staleack +core_reset=8``) as extra benches, on the default draw::

    signoff run signoff/cfp_eco2.toml --only lock,design,bench,mutants -j 4 --out build/signoff/eco2-function

    PASS  design       14 of 14 items passed, 40 s
    PASS  bench        16 of 16 items passed, 118 s
    PASS  mutants      2 of 2 items passed, 606 s
            note: survivor 21 (all): .../cfp_lane.sv:337: '~wr_frame_last' stuck at 1, in the logic of g_lane[3].u_lane.seam_write

The whole run took 10 minutes on 4 jobs.

.. table:: Figures

   ================================ ============ =============================================
   figure                           result       note
   ================================ ============ =============================================
   mutants caught, all              29 of 30     mutant 18 equivalent, mutant 10 set aside
   mutants caught, control logic    20 of 20     mutant 105 set aside
   ================================ ============ =============================================

The draw differs from ECO 1's, since the design differs. Five of its mutants
lie in the handshake and all are caught:

.. table:: Mutants in the handshake

   ======== ==================================================================== =======================
   mutant   change                                                               caught by
   ======== ==================================================================== =======================
   13       ``u_cfg_core.u_ack_sync.q`` stuck at 1                               ``+test=fullscale``
   15       ``shadow_valid`` set value stuck at 1                                ``+test=workload``
   92       a bit of the next state inverted under ``if (!ack_sync)`` in IDLE    ``+test=fullscale``
   93       ``u_cfg_ring.ack`` stuck at 0                                        ``+test=fullscale``
   106      the case match for IDLE stuck at 0, in the logic of ``req``          ``+test=fullscale``
   ======== ==================================================================== =======================

Survivor
--------

Mutant 21 is the seam-buffer mutant of *ECO 1, mutants*: the seam buffer is
also written in the last frame of a group. The entries are read only by the
next frame of the same group, and frame 0 of every group rewrites them first,
so no port can show it. It stays a listed survivor. Mutant 110 of the ECO 1
draw is not drawn here; this draw's mutant 110 is caught.

Not checked here
----------------

- Sign-off builds its benches for mutants on a flattened netlist, where the
  handshake bench's shadow-stability assertion cannot read the RTL's
  hierarchy, so it is built without it. A mutant that removes the core's wait
  for a low acknowledge changes no port in a zero-delay run and would survive
  there. That change is exactly the ring half of ECO 2 alone, and the
  assertion fails it in ``make eco2-handshake`` (run record *ECO 2,
  configuration handshake after a core reset*).
- Other draws (``--seed``).
