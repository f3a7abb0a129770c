ECOs written into the RTL
=========================

Release 2.0 carries the changes of ECO 1 and ECO 2 in ``rtl/`` itself, as
ordinary RTL, where releases 1.3 and 1.4 applied them as patches to a copy of
release 1.2's RTL. Four files change (commit ``1f428f0``):

- ``cfp.sv``: the shadow-valid flag reaches the core as
  ``shadow_valid & (ring_synced_n | test_mode)``.
- ``cfp_cfg_core.sv``: IDLE raises the request only while the synchronized
  acknowledge is low.
- ``cfp_cfg_ring.sv``: the shadow loads on ``staged & ~req_sync & rst_n``.
- ``cfp_lane.sv``: the bank assertions start after the first edge in reset,
  through a ``reset_seen`` flag set by an initial statement and a plain
  always block.

Checks
------

- Verilator ``--lint-only -Wall`` over the RTL and the cell models is clean
  (``make lint``). With release 1.3's form of the flag (a declaration with an
  initial value, written by ``always_ff``) the same target fails on a
  PROCASSINIT warning.
- Synthesis of ``rtl/`` with the released script gives a netlist that is
  byte for byte release 1.4's synthesized netlist (74,678 cells, 19,828
  registers).
- The equivalence checker proved that netlist against release 1.4's RTL,
  rebuilt from the release commit ``61dc3fd`` by applying both patches
  (``make release-equiv``, 49 s on 8 threads). The proof leaves ``scan_en``
  and ``test_mode`` free, so the test-mode term of the mask is compared too.
  It runs with free registers from any power-up state and lets an x of the
  RTL take any value, as the project's other proofs from RTL do. The verdict
  was equivalent.
- The same job with release 1.3's RTL as the reference (only ECO 1's patch)
  was not equivalent, with the first difference at ``iq_ready``, so the job
  sees a change of the handshake.

With the netlist unchanged, every bench result of release 1.4's RTL carries
over. The benches were run again on ``rtl/`` all the same (run record
*Release 2.0*). The checker's verdict lines are kept in
``tools/logs/release_equiv.txt``.
