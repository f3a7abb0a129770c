Spare cells
===========

Release 2.0 lays in spare cells for metal-only ECOs (*cfp: blood-flow
decorrelation processor*, section Spare cells). ``flow/spare_cells.tcl``
places them after the first global placement, and ``make check-spares``
(``scripts/spare_report.py``) reads the routed DEF and sign-off's power
report.

Trial layouts
-------------

The first layouts (run record *Hold at the fast corner*, attempts A to D)
carried a first mix with LVT spare flops and one group at each handshake
cluster, 72 groups in all. The seventh review worked ECO 1 and ECO 2 through
that layout (*Design review*, seventh round). Three changes followed:

- The spare flops became RVT SDFHx1, the core's own type. An LVT spare left
  10.1 ps of hold into the next scan input, against 20.7 to 28.1 ps for the
  hop that it would replace (F2).
- Each handshake and synchronizer cluster takes two groups, since ECO 2 alone
  took two OA331 and three AO21, and fitted only because a grid group lay
  beside the handshake group (F3).
- Sign-off was run on a layout with spares. Its structure check found no
  constant output on them, and an ``[[allow]]`` entry naming ``spare_*``
  failed as matching nothing, so the configuration carries none. Its
  equivalence of the final and synthesized netlists passed with the spare
  flops in the final one (F4).

Release layout
--------------

The release layout (run record *Release 2.0*) has 80 groups: 37 on the
30 um grid, 29 filling channels and strips along the SRAMs, and 14 at the
seven clusters of handshake and synchronizer registers. None had to move
further than its search allows. ``make check-spares`` on the routed DEF::

    groups 80
    cells 1600
    area_um2 183.12
    leakage_uw 1.207 of 2491.2 for the block
    logic_registers 556 (u_cfg_core. u_cfg_ring. u_core_reset_sync. u_ring_reset_sync.)
    reach AO32x1_ASAP7_75t_L 15.8 um, worst from u_cfg_ring.segment[7]$_DFFE_PP_; second spare 16.3 um
    reach OA331x1_ASAP7_75t_L 16.3 um, worst from u_cfg_ring.segment[7]$_DFFE_PP_; second spare 16.4 um
    reach SDFHx1_ASAP7_75t_R 15.5 um, worst from u_cfg_ring.segment[14]$_DFFE_PP_; second spare 15.7 um
    all_registers 20159: nearest group within 12.9 um at the median, 22.5 um at 95%, 31.1 um at most
    spare cells: PASS, 80 groups, every type within 20.0 um of all 556 registers

(three of the twelve reach lines shown). Distances are Manhattan, between
cell centres. The leakage is sign-off's, from its power run on the same
layout. The spares take 1,600 of the 83,106 placed cells and are not counted
in the block's size.

.. table:: Spare cells on the release layout

   ============================== ==========================
   figure                         value
   ============================== ==========================
   groups                         80
   cells                          1,600 (160 flops)
   area                           183.1 um², 0.28% of the die
   leakage                        1.2 uW of 2.49 mW
   nearest spare of each type     16.3 um at most
   second spare of each type      16.4 um at most
   nearest group, any register    31.1 um at most
   ============================== ==========================

The check was seen to fail on two spoilt inputs: a copy of the DEF with one
spare ``PLACED`` instead of ``FIXED`` ("spare_g5_ao21x1_1 is PLACED, not
FIXED"), and the release DEF with the reach bound set to 10 um (all twelve
types over it).

Not done
--------

- No metal-only ECO was made with the spares. The ECO stage still copies a
  cone with the gates that synthesis picks and places them in gaps, which
  changes base layers (*Design review*, seventh round, F1 and F7).
- The hold of a joined spare flop is the review's estimate on a trial layout,
  not a routed result.
