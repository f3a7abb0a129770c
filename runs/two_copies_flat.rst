Two copies read flat
====================

The SoC places two copies of cfp. A top that reads both copies flat, with
each copy's netlist and parasitics under one clock, could read the block's
own paths differently from the block alone. The block's hold at FF is only
+2.0 ps in sign-off, so any loss there would need margin inside the block.
This run measures it.

Setup
-----

``make two-copies`` (``flow/two_copies.tcl``, top from
``scripts/two_copies_top.py``) times the register-to-register paths of the
hand-off views of the closing layout (the layout of release 1.0), with the
parasitics of run record *Views from sign-off's extraction*: the views'
netlist and parasitics, and the functional hand-off constraints
without their port delays. Every other line of those constraints names only
ports that the copies share (clocks, resets, ``scan_en``, ``test_mode``). The
top holds copies ``u0`` and ``u1``, and each copy's ``clk_core`` and
``ring_clk`` pins have a clock buffer of their own, fed from one top port.
Each reading runs in a session of its own with one corner's libraries:
setup at SS, hold at FF, in OpenSTA 3.1.0.

Three tops were read:

- ``BUFx12f_ASAP7_75t_L`` buffers and no wire (the default);
- ``BUFx2_ASAP7_75t_R`` buffers, each with 30 fF on its clock net for a long
  top wire (``TWO_COPIES_CLOCK_BUFFER``, ``TWO_COPIES_CLOCK_LOAD``);
- the block alone with common path pessimism removal (CRPR) off
  (``TWO_COPIES_CRPR=off``), to show what a timer without it reads.

Results
-------

Worst slack of the paths between the block's registers, and the number of
register endpoints below 0, 2, 4, 6, 8 and 10 ps.

.. table:: Register-to-register paths (ps)

   ============================ ====== ======== ===================== ==========================
   reading                      corner worst    endpoints below       clk_core at the copy's pin
                                                0/2/4/6/8/10
   ============================ ====== ======== ===================== ==========================
   alone                        FF     +2.0     0/1/60/243/516/1,009  (port)
   flat, u0 and u1, BUFx12f     FF     +2.0     0/1/60/243/516/1,009  20.7 late, slew 4.5
   flat, u0 and u1, BUFx2 30 fF FF     +2.0     0/1/60/243/516/1,009  57.9 late, slew 94.8
   alone, CRPR off              FF     -21.7    13,489/15,266/...     (port)
   alone                        SS     +11.5    0/0/0/0/0/0           (port)
   flat, u0 and u1, BUFx12f     SS     +11.5    0/0/0/0/0/0           39.6 late, slew 8.3
   flat, u0 and u1, BUFx2 30 fF SS     +11.5    0/0/0/0/0/0           133.3 late, slew 223.1
   alone, CRPR off              SS     -34.0    908/990/...           (port)
   ============================ ====== ======== ===================== ==========================

The worst hold endpoint is the same flop in every reading with CRPR
(``g_lane[0].u_lane.g_seam[1].entry[96]$_DFF_P_/SI``), and so is the worst
setup endpoint (``g_lane[0].u_lane.mul_qq[1][17]$_DFF_P_/D``). The figures of
the two copies agree with the block alone to the hundredth of a picosecond
(+2.00 and +11.52 ps in the reports), also with a top clock that arrives
37 ps later and with a slew of 95 ps at FF. The block alone gives sign-off's
own worst slacks (+2.0 ps hold at FF, +11.5 ps setup at SS), since the views'
parasitics are sign-off's extraction (run record *Views from sign-off's
extraction*).

Decision
--------

Read flat, two copies change nothing inside the block while the timer
removes the common path pessimism of the clock. The block's tree has 185 ps
(FF, early) to 360 ps (SS, late) of insertion, much of it shared by launch
and capture, and without that removal the 0.95 and 1.05 derates cost 23.7 ps
of hold and 45.6 ps of setup. The hold margin inside the block is
therefore kept as sign-off closed it, and the integration notes ask the top
to time with common path pessimism removal on, as sign-off does.

Not run: a top with its own routed clock tree and parasitics, and the
functional paths between the copies and the top's logic, which the top's
budgets cover.

Release 1.2
-----------

``make two-copies`` on the views of the release 1.2 layout (commit
``d5f3e21``), with the default top, gave the block's own figures again::

    two copies: alone cfp ff hold worst 0.9 ps at g_lane[3].u_lane.g_seam[5].entry[108]$_DFF_P_/SI, endpoints below 0/2/4/6/8/10 ps: 0/3/62/278/648/1150
    two copies: flat u0 ff hold worst 0.9 ps at u0/g_lane[3].u_lane.g_seam[5].entry[108]$_DFF_P_/SI, endpoints below 0/2/4/6/8/10 ps: 0/3/62/278/648/1150
    two copies: flat u1 ff hold worst 0.9 ps at u1/g_lane[3].u_lane.g_seam[5].entry[108]$_DFF_P_/SI, endpoints below 0/2/4/6/8/10 ps: 0/3/62/278/648/1150
    two copies: flat u0 ss setup worst 14.7 ps at u0/u_persist.p31_disp[9]$_DFF_P_/D, endpoints below 0/2/4/6/8/10 ps: 0/0/0/0/0/0
    two copies: flat u1 ss setup worst 14.7 ps at u1/u_persist.p31_disp[9]$_DFF_P_/D, endpoints below 0/2/4/6/8/10 ps: 0/0/0/0/0/0

The weak top clock and the reading without CRPR were not run again on this
layout.

Release 2.1
-----------

``make eco3-two-copies`` on the views of the ECO 3 layout, written by
``make eco3-views`` at commit ``b4aa2b5`` in the checkout of the release's
recording run and checked against its cfp_eco3 sign-off, with the default
top, again gave the block's own figures in both copies (13 minutes)::

    two copies: alone cfp ff hold worst 3.8 ps at g_lane[0].u_lane.p01_word[49]$_DFF_P_/SI, endpoints below 0/2/4/6/8/10 ps: 0/0/1/1/7/52
    two copies: flat u0 ff hold worst 3.8 ps at u0/g_lane[0].u_lane.p01_word[49]$_DFF_P_/SI, endpoints below 0/2/4/6/8/10 ps: 0/0/1/1/7/52
    two copies: flat u1 ff hold worst 3.8 ps at u1/g_lane[0].u_lane.p01_word[49]$_DFF_P_/SI, endpoints below 0/2/4/6/8/10 ps: 0/0/1/1/7/52
    two copies: flat u0 ss setup worst 12.4 ps at u0/g_lane[1].u_lane.prod_qq[22]$_DFF_P_/D, endpoints below 0/2/4/6/8/10 ps: 0/0/0/0/0/0
    two copies: flat u1 ss setup worst 12.4 ps at u1/g_lane[1].u_lane.prod_qq[22]$_DFF_P_/D, endpoints below 0/2/4/6/8/10 ps: 0/0/0/0/0/0
    two copies: flat clk_core reaches u0 at 21.2 ps (late), slew 5.4 ps

The clock reaches each copy 40.4 ps late at SS. This run was not made on the
release 2.0 views. The weak top clock and the reading without CRPR were not
run again. The same run in the working tree, on views checked against a
trial sign-off run of the same DEF, gave the same lines.
