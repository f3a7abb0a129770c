Placement with turned SRAMs, scan and LVT
=========================================

This run takes the netlist of the ideal-clock synthesis (RTL of commit
``6d97ab9``, 76,683 instances as the flow reads them) to detailed placement
with the flow settings of this commit series. It is the first placement with
scan flops, and it replaces the earlier check run of the build rules.

Changes
-------

- The SRAM rows are turned so that the clock and address end of every macro
  faces the band. The north row is R180, MX, R180 and the south row MY, R0,
  MY. Mirrored about x, the macro pins fall half an M4 pitch (24 nm) off the
  tracks, so the north row stands 24 nm below its row grid position and the
  south row 24 nm above the core edge.
- The pins are placed right after the macros and fixed. Global placement then
  skips its pass without pins, and the pin placer of the placement stage finds
  nothing to move.
- The flops become scan flops after the floorplan. After global placement
  the ``rot_``, ``fidx_`` and ``vld_`` registers are cloned (497 clones, 247
  inverters) and the 17 chains are stitched by location.
- The flow reads ``constraints/cfp_flow.sdc``, the functional constraints with
  ``scan_en`` and ``test_mode`` free.
- The earlier run turned 60% of the cells RVT, 16,885 of the flops among them.
  No new cell may now be RVT, no flop SLVT, and DFFHQx4 is barred.

Results
-------

Timing is read at the slow corner with the SDC's 5% derates and 20 ps of
setup uncertainty, under ideal clocks. The worst path runs from
``u_cfg_core.be_active[28]`` through the blend multiplier's adder chain into
``u_persist.p28_new_part[16]``. It holds 550 ps of cells and little wire, and
misses by 2 ps:

::

      0.0   74.4   74.4 v u_cfg_core.be_active[28]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     10.9   44.4  143.9 ^ rebuffer3823/Y (BUFx2_ASAP7_75t_SL)
      ...
      0.6   19.2  625.1 ^ u_persist._5249_/SN (FAx1_ASAP7_75t_SL)
                  622.9   data required time
                   -2.2   slack (VIOLATED)

It is the only failing endpoint. The next are lane products (``mul_q2``,
``mul_qi``) and the persistence ``owed`` counter, all within 15 ps.

A trial global route of the placement used 18% of the routing resources. Two
gcell edges were over capacity by one track each, at the south mouth of the
channel after lane 5 bank 0 (186, 12 um), with free tracks beside them.

================================ ================= =================
Figure                           Earlier run       This run
================================ ================= =================
Setup WNS, slow                  -10.2 ps          -2.2 ps
Setup TNS, slow                  -17.3 ps          -2.2 ps
Scan flops                       none              20,250
Cells LVT / SLVT / RVT           29% / 11% / 60%   84% / 16% / 0.1%
Flops RVT                        16,885            3 (reset synchronizers)
Design area                      37,695 um2        39,425 um2
Utilization                      61%               63%
Global route overflow            not run           2 tracks
================================ ================= =================

The RVT cells left are the instantiated clock gates and reset synchronizer
flops. Repair turned one synchronizer flop (``u_core_reset_sync.u_stage2``)
LVT, which is harmless.

Unchecked
---------

- Hold is not judged before the tree.
- The netlist is not the newest RTL.
