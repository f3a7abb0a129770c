ECO 3 written into the RTL
==========================

Release 2.1 applied ECO 3 as a patch to a copy of release 2.0's RTL. From
release 3.0 on, ``rtl/`` carries the change itself: ``cfp_cfg_core.sv``
gains the ``ack_fresh`` flag, which the core reset clears and which sets when
the core sees the synchronized acknowledge high with its request low, and
WAIT_ACK drops the request and returns to IDLE on an acknowledge that
arrives with the flag clear. The files are byte for byte release 2.1's
patched copy.

Checks
------

- Verilator ``--lint-only -Wall`` over the RTL and the cell models is clean
  (``make lint``).
- Synthesis of ``rtl/`` with the released script and the 1.47 GHz
  constraints gives a netlist that is byte for byte release 2.1's ECO 3
  netlist (74,670 cells, 19,829 registers).
- The equivalence checker proved that netlist against release 2.1's RTL,
  rebuilt from the release commit ``b4aa2b5`` by applying its patch
  (``make release-equiv``). The proof leaves ``scan_en`` and ``test_mode``
  free, with free registers from any power-up state, as release 2.0's fold
  was proved. The verdict was equivalent.
- The same job with release 2.0's RTL as the reference (no patch) was not
  equivalent, with the first difference at ``iq_ready``, so the job sees the
  change of the handshake.

With the netlist unchanged, every bench result of release 2.1's patched RTL
carries over. The verdict lines are kept in ``tools/logs/release_equiv.txt``.

What went
---------

The files that served ECO 3 alone are removed: the patch, the hand-written
cone, the ECO 3 stage and its sign-off configuration and limits, release
2.0's DEF hash, and the second, never released change that tested the
derivation. The block's functional ECO stage with new cells (used for ECO 1
and ECO 2) is removed too, so one method remains for a change to a released
layout: the metal-only stage from the spare cells, with the cone derived
from synthesis (*cfp specification*, section Metal-only ECOs). It is
parameterized by the patch, the released DEF's hash and the change's name,
and it has no run on the current layout, since no change has been made to
it. ``eco/spares_used.txt`` starts empty for the new layout. The mutants of
the fresh-acknowledge flag now run on ``rtl/`` (``make handshake-mutants``),
and the loads-around run on the routed netlist on the current layout (``make
netlist-around``). Release 2.1 rebuilds from its commit (*Releases*).
