Port margins
============

The flow SDC repaired every clk_core port budget 20 ps tighter for setup and
the inputs 25 ps tighter for hold. The reason given was that the flow reads
the port delays against a reference register of its own. We timed the layout
of commit ``8adc9db`` (built as cfp4, the one the third run's fixes were
checked on) in the flow's timer (both corners, the SDC read behind the tree) and
in sign-off's (one corner at a time), each on sign-off's own extraction. In
both, every port delay counts from one register with ``-reference_pin``. A
register-to-register hold path read +9.94 ps in one and +9.9 ps in the other,
so the timers agree wherever no port delay is involved.

Cause
-----

The two reference registers lie within 0.2 ps of the mean arrival, and the
means agree to 0.02 ps. Inputs therefore agree to 1.8 ps. Outputs do not,
because the two timers read an output delay with a reference pin in opposite
ways. Sign-off takes the reference's late arrival for setup and its early
arrival for hold, as it does at inputs. The flow takes the reference as a
capture clock, early for setup and late for hold, with a common-path credit
to the launching flop. For ``out_data[19]`` at SS, sign-off read::

    1034.503 ^ g_lane[0].u_lane.mul_qi[0][16]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     -20.000 1014.503   clock uncertainty
       0.000 1014.503   clock reconvergence pessimism
    -310.000  704.503   output external delay
               114.549   slack (MET)

and the flow::

     982.450 ^ g_lane[4].u_lane.g_seam[2].entry[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     -20.000  962.450   clock uncertainty
      16.387  978.838   clock reconvergence pessimism
    -310.000  668.838   output external delay
                78.859   slack (MET)

The flow read the outputs 35.7 ps tighter than sign-off at SS and 19.7 ps
tighter at FF (the scan outputs 13.6 to 40.6 ps, by how much of the tree
their last flop shares with the reference). The 20 ps setup margin came on
top of that. At the inputs the margins covered no difference in reference.

Fix
---

The flow SDC now sets every port budget as the functional constraints give
it. Behind the tree, it moves each delay to sign-off's reading at the corner
that binds it: the maximum at the slow corner and the minimum at the fast
one. Sign-off's register at each corner is the one whose midway arrival lies
nearest the mean there. Inputs move by the difference of the two registers'
late (slow) or early (fast) arrivals. Each output is read once on its worst
path, and it moves by the difference between the flow's capture time and
sign-off's register arrival. The 20 and 25 ps margins are gone, and a smaller guard for the extraction
takes their place (below).

Figures are flow slack less sign-off slack (ps), on every port path of cfp4
with sign-off's extraction:

============ ============== ============== =============== ===============
Ports        Check          Former SDC     Without margin  This SDC
============ ============== ============== =============== ===============
inputs       setup, SS      -18.7 to +1.7  -1.5 to +1.8    -1.0 to 0.0
outputs      setup, SS      -55.7 to -13.6 -40.6 to -13.6  -0.1 to +0.9
inputs       hold, FF       -25.3 to -24.6 -0.3 to +0.4    -0.2 to +0.2
outputs      hold, FF       -22.5 to -7.2  -22.5 to -7.2   -0.1 to +0.1
============ ============== ============== =============== ===============

At the other corners the outputs read 6 to 19 ps looser for setup at FF,
where sign-off has at least 201 ps, and 7.6 to 17.6 ps tighter for hold at
SS. The scan outputs' delays become about -26 ps (maximum) and +20 ps
(minimum), and the flow warns that the minimum lies over the maximum. The
read adds about 12 s to the step behind the tree.

Guard for the extraction
------------------------

With the reference aligned, the flow's own extraction is what still parts the
two. On cfp4, with the new SDC and the flow's ``6_final.spef`` in place of
sign-off's, the port paths scattered from -9.8 to +13.6 ps (inputs, setup,
SS) and from -7.6 to +5.7 ps (inputs, hold, FF) around sign-off, and the
reference register drifts up to 3.4 ps from the mean between the tree and
routing. That, not the reference, fits the earlier misses (``iq_data[85]`` at
-7 ps, the scan inputs' hold). The flow SDC therefore keeps a guard sized from
that scatter and says so: 14 ps (setup) and 6 ps (hold) at the inputs, 7 ps
and 3 ps at the outputs, in place of the former 20 and 25 ps.

First layout with the new SDC
-----------------------------

The layout ``cfp8`` (commit ``8021a03``) was the first built with it. The flow
read +8.4 ps of setup and +3.0 ps of hold after its routed repair, and
sign-off's slack and electrical checks passed on it (42 of 42 and 13 of 13).

======================== =============== ===============
Figure                   Former SDC      New SDC
                         (``cfp7``)      (``cfp8``)
======================== =============== ===============
Port hold buffers        81              57
All hold buffers         653             829
Flow setup WNS (SS)      +10.4 ps        +8.4 ps
======================== =============== ===============

Unchecked
---------

- The SDC is read at the tree on placement estimates, as the flow does.
  Carried to the routed cfp4 layout, the delays left -3.4 to +3.4 ps (setup,
  SS) and -2.8 to +2.5 ps (hold, FF), because the reference register drifts
  about 3 ps from the mean by the time the layout is routed (-3.7 to +2.9 ps
  on six layouts). The guard covers it. Reading the SDC again after routing,
  ahead of the routed hold repair, would remove it and was not tried.
- Giving the layout sign-off's via resistances did not change the flow's
  extraction, so the scatter behind the guard lies in the extractor itself.
  The earlier misses were not rechecked with the new SDC.
- Only cfp4 was timed path by path. The drift figures for the other layouts
  come from sign-off's recorded clock arrivals.
