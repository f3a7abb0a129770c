Second whole sign-off run
=========================

The second run was made on the layout of commit ``1dd841c`` (ports forced
from the synchronizer's own output, the third reset stage, port buffers
without brackets, and 20 ps and 25 ps of extra port margin in the flow). The
flow reported +4.2 ps of setup, +6.1 ps of hold and no router violation. The
run was stopped after 38 minutes, when its one failure was understood and the
next layout was ready. IR drop, DRC, gate simulation, the RTL comparison,
mutants, clocks and routing had not reported by then.

Results
-------

::

    PASS  parasitics   3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  equiv        6 of 6 items passed
    PASS  power        4 of 4 items passed
    FAIL  crossings    reset/core_rst_n: ring_rst_n reaches
                       u_cfg_ring.u_shadow_gate.u_icg.ENA, which is no flip-flop,
                       ring_rst_n reaches u_cfg_ring.u_staging_gate.u_icg.ENA ...

Also passed: lock, design, size, placement, structure, grid, bench, macros,
electrical, corners, coverage and lvs. Every failure of the first run but the
reset crossing was gone, and ``core_rst_n`` now reached only its own
synchronizer.

Cause and fix
-------------

The ring domain's reset still reached its clock-gate enables. Synthesis had
merged the test bypass of ``u_ring_reset_sync`` into one OA222 cell that
carries the consensus term of the mux, ``ring_rst_n`` OR the held stage.
With ``test_mode`` at 0 the term is redundant, but it still passes
``ring_rst_n`` on structurally, and the crossing check follows the structure.
The core's synchronizer happened to be mapped without that term. Keeping the
synchronizer's hierarchy in synthesis did not remove it (third run), so the
bypass is now built of kit cells (``INVx1`` and ``AO22x1``) inside the
wrapper, which synthesis keeps as written.
