First whole sign-off run
========================

The first whole ``signoff run signoff/cfp.toml`` was made on the layout that
``make final`` built from commit ``514679f`` (RTL with the drop flag folded
into p31). The flow reported +0.9 ps of setup and +9.1 ps of hold after
extraction, no router violation and no unrouted net. The run was stopped
after 32 minutes, once its failures were known and a new layout with their
fixes had been built. DRC, gate simulation, the RTL comparison, mutants,
clocks, routing and the constraint checks had not reported by then, so the
second run (*Second whole sign-off run*) is the one that judges them.

Failures
--------

::

    FAIL  parasitics   34 of 103358 loaded nets have no or partial parasitics
                       (unrouted or open?): scan_in[0], scan_in[10], ...
    FAIL  slack        setup/func/SS: -0.007373 ns, iq_data[85] to
                       u_iq_in.in_data[85]; 2 of 42990 endpoints miss
                       output_setup/shift/SS: -2.6175 ns, core_rst_n to iq_ready
    FAIL  crossings    reset/core_rst_n: core_rst_n reaches
                       g_lane[0].u_lane.g_seam[0].u_gate_seam.u_icg.ENA, which
                       is no flip-flop ... and 1012 more
    ERROR power, ir    the parasitics do not fit the layout (instance
                       scan_in\[0\]_buffer7037:A not found)

Passed: lock, design, size, placement, structure, grid, macros, electrical,
corners, coverage, lvs, bench and equiv.

Causes and fixes
----------------

- **Parasitics, power and drop.** The port buffers added after global
  placement were named after their ports (``scan_in[0]_buffer``). The netlist
  writes such a name escaped and the SPEF with escaped brackets, so the timer
  found neither the instance nor its net. The buffers now take the port name
  with its brackets replaced.
- **Shift-mode output setup.** In test mode the reset pin bypasses the
  synchronizer, and the ready and valid ports were forced from that bypassed
  reset, whose net drives every flop through a deep buffer tree. The path
  from ``core_rst_n`` to ``iq_ready`` took 6.6 ns. The ports are now forced
  from the synchronizer's own output, ahead of the bypass.
- **Reset crossing.** The synchronizer's output asserts asynchronously
  through the set pin of its second flop, and it also fed the reset term of
  every clock-gate enable. A third, synchronous stage now feeds the domain's
  logic, so the raw reset reaches flops only. The ports keep the
  asynchronous assertion.
- **Input setup.** ``iq_data[85]`` missed by 7 ps, while the flow read the
  same path as met. The flow measures port delays from a reference register
  of its own, which differs from sign-off's, so the flow's constraints now
  repair every clk_core port 20 ps tighter for setup and 25 ps tighter for
  hold.

================================= ============ =============
Figure                            First run    Second layout
================================= ============ =============
Flow setup WNS (SS, extracted)    +0.9 ps      +4.2 ps
Flow hold WNS (FF, extracted)     +9.1 ps      +6.1 ps
Router violations                 0            0
Synthesized cells                 75,151       74,805
================================= ============ =============

Own checks on the first layout
------------------------------

Run on the same layout, each by its script: stage fill passed (lowest
computing stage p08 at 80% of the period, every exempt stage a pure delay),
latency passed (43,008 pixels, all 35 cycles), Vt passed (SLVT 16.1%), M7
reservation passed, fanout passed (worst 29 leaf sinks), the four-state
reset check passed, and the scan shift passed on all 17 chains (1,250 or
1,251 flops each on clk_core, 202 on ring_clk).
