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
hand-off views of release 1.0 (commit ``e92f25b``, the closing layout): the
views' netlist and parasitics, and the functional hand-off constraints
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
   alone                        FF     +3.0     0/0/33/174/435/843    (port)
   flat, u0 and u1, BUFx12f     FF     +3.0     0/0/33/174/435/843    20.7 late, slew 4.5
   flat, u0 and u1, BUFx2 30 fF FF     +3.0     0/0/33/174/435/843    57.9 late, slew 94.8
   alone, CRPR off              FF     -21.7    13,102/14,907/...     (port)
   alone                        SS     +8.4     0/0/0/0/0/6           (port)
   flat, u0 and u1, BUFx12f     SS     +8.4     0/0/0/0/0/6           39.6 late, slew 8.3
   flat, u0 and u1, BUFx2 30 fF SS     +8.4     0/0/0/0/0/6           133.3 late, slew 223.1
   alone, CRPR off              SS     -39.1    1,077/1,145/...       (port)
   ============================ ====== ======== ===================== ==========================

The worst hold endpoint is the same flop in every reading with CRPR
(``g_lane[0].u_lane.g_seam[1].entry[74]$_DFF_P_/SI``), and so is the worst
setup endpoint (``g_lane[0].u_lane.mul_qq[1][17]$_DFF_P_/D``). The figures of
the two copies agree with the block alone to the hundredth of a picosecond
(+3.04 and +8.40 ps in the reports), also with a top clock that arrives
37 ps later and with a slew of 95 ps at FF.

The views' parasitics come from the layout tool's own extraction, which has
more wire capacitance than sign-off's (*cfp integration*, Models against
sign-off), and the block alone reads +3.0 ps of hold and +8.4 ps of setup
here, against sign-off's +2.0 ps and +11.5 ps on its own extraction. The
comparison above uses the same parasitics in every reading.

Decision
--------

Read flat, two copies change nothing inside the block while the timer
removes the common path pessimism of the clock. The block's tree has 185 ps
(FF, early) to 360 ps (SS, late) of insertion, much of it shared by launch
and capture, and without that removal the 0.95 and 1.05 derates cost 24.7 ps
of hold and 47.5 ps of setup. The hold margin inside the block is
therefore kept as sign-off closed it, and the integration notes ask the top
to time with common path pessimism removal on, as sign-off does.

Not run: a top with its own routed clock tree and parasitics, and the
functional paths between the copies and the top's logic, which the top's
budgets cover.
