Flow attempts at 625 ps
=======================

Release 2.1's RTL, with ECO 3 written in, was laid out at the 1.6 GHz grade
(``make final`` with ``CORE_PERIOD`` 625), and each routed layout was timed
by sign-off (``signoff run signoff/cfp_1600.toml --only slack,electrical``,
its own ``--out``). The start record *Release 2.1 at 625 ps* gives what the
attempts were aimed at.

Attempt 1: the flow at 625 ps
-----------------------------

Synthesis at 625 ps took 76,364 cells (74,670 at 680 ps) and estimated the
clock missed by 23 ps, as it did at 680 ps. The floorplan's repair left the
worst path at -21.7 ps (``p16_mag`` to ``p17_prod``), the repair after the
tree closed it in the flow's estimate, and the routed layout closed at
sign-off::

    PASS  slack        42 of 42 items passed, 684 s
    figures: period_ns=0.625 setup_slack_ns=0.014591 hold_slack_ns=0.006745

Setup and hold closed, but the repair spent the Vt budget to do it: 23,614
SLVT cells of 87,201, 27.08% against the 28% limit. The lanes took 14,989 SLVT
cells (9,428 on release 2.1), the normalizer 4,932 (3,296) and the sigma
filter 727 (398). The layout still had 18,531 RVT flops besides the spares, whose clock
to output is 33 ps longer than LVT's on every path they start.

Attempt 2: flops kept LVT
-------------------------

Synthesis maps every register onto an LVT flop. The floorplan's repair,
which runs with ideal clocks and no wires and has slack almost everywhere,
swapped nearly all of them to RVT, and the scan swap kept the Vt it found. The
scan swap (``flow/scan_swap.tcl``) now returns an RVT flop to LVT and keeps an
SLVT one. The routed repair reads capacitance as sign-off does in this run
too (run record *Routed extraction against sign-off's*).

.. table:: The two attempts, sign-off at 625 ps

   ============================= =============== ===============
   figure                        attempt 1       attempt 2
   ============================= =============== ===============
   setup, func SS                +14.6 ps        +16.4 ps
   hold, func FF                 +6.7 ps         +5.8 ps
   flow's worst setup (final)    +6.3 ps         +12.7 ps
   cells placed                  87,201          86,023
   SLVT share                    27.08%          19.68%
   SLVT in the lanes             14,989 (24.0%)  10,239 (16.5%)
   SLVT in the normalizer        4,932 (49.7%)   4,206 (44.4%)
   hold buffers                  983             986
   of them on scan inputs        77              199
   RVT flops (spares aside)      18,531          0
   ============================= =============== ===============

Every computing stage from p06 to p31 fills 77.0% to 90.6% of 625 ps on the
flow's parasitics (``make check-stage-fill``), so no stage could be split
without falling under the 375 ps bar. The lanes' four arithmetic stages
close within 13 ps of each other on attempt 1, and its worst path is in persistence.
Attempt 2 is the layout that goes on to sign-off.

Not checked
-----------

- Attempt 1 was not taken past the slack and electrical checks.
- Each attempt was run once. How far a change that should not matter moves
  the SLVT count was not measured.
- The faster flops cost 122 more hold buffers on scan inputs and 104 fewer
  on functional paths. Their leakage against RVT flops is in the power
  figures of the release run, not measured apart.
