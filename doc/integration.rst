===============
cfp integration
===============

The cfp block is hardened flat on ASAP7, with its 18 SRAMs (fakeram
``fakeram_256x128``) inside, and is placed at the top as one macro clocked by
``clk_core`` and ``ring_clk``. ``clk_core`` runs at 625 ps for the 1.6 GHz
speed grade and at 680 ps for the 1.47 GHz grade, and ``ring_clk`` at 20 ns
in both. The SoC holds two copies, one for each half of the probe aperture.
Its ports and their edges are given in *cfp interface*, section Ports.

Release 3.1 is laid out anew with the outline, pins, SRAM places and power
grid of release 1.2, so the abstract's size, pins and M7 openings are release
1.2's, and its LEF equals release 1.2's byte for byte. The layout is built for
the 1.6 GHz grade and signed off on the same layout at 1.47 GHz as well. Its
function is release 2.1's with ``hb_ready`` decided on the beat taken. The
core's fresh-acknowledge flag (``u_cfg_core.ack_fresh``) is part of the
design and sits on a scan chain like any other flop, and no spare cell is in
use. The figures below come from the routed layout of release 3.1 and the
views built from it, at 625 ps where the period matters, unless the text
names another release.

Clocks and resets
=================

- ``clk_core`` and ``ring_clk`` must both run while either reset is asserted,
  because every flop except the two reset synchronizers resets synchronously.
- ``ring_clk`` may stop outside reset, and a transfer waits for it.
  ``clk_core`` must not stop while ``ring_clk`` runs, because the capture of
  the shadow rests on the clock ratio.
- Port budgets count from the mean clock arrival at the block's registers
  (section Port budgets). The top balances its own clock to that point.

.. table:: Resets

   ============== ======================= ==============================================
   reset          shortest assertion      the domain leaves reset
   ============== ======================= ==============================================
   ``core_rst_n`` 8 ``clk_core`` cycles   on the third or fourth ``clk_core`` edge after
                                          the pin is released
   ``ring_rst_n`` 4 ``ring_clk`` cycles   on the third or fourth ``ring_clk`` edge after
                                          the pin is released
   ============== ======================= ==============================================

- At power-up both resets are asserted. After that they may be asserted and
  released in any order and with any overlap. The outcome of each order is in
  *cfp interface*, section Resets.
- The ``ring_clk`` period must stay well above five ``clk_core`` periods plus
  the crossing's bound of one ``clk_core`` period, which comes to 3.8 ns at
  625 ps and 4.1 ns at 680 ps, against 20 ns. After a short core reset the
  shadow can change one ``ring_clk`` cycle after a rising acknowledge, and the
  core takes it within that time of the rise (*cfp interface*, section
  Transfer to the core).
- ``iq_ready``, ``hb_ready`` and ``out_valid`` fall as soon as ``core_rst_n``
  is asserted, without waiting for a clock edge, and stay low until the core
  has left reset.
- After a core reset ``iq_ready`` stays low until the core's first
  configuration fetch, which takes one or two handshake round trips (about
  120 ns on average and under 200 ns at 50 MHz, *cfp interface*, section
  Resets).
- When ``core_rst_n`` is asserted, the frame-memory controller must restart
  its history stream with the group that begins at the first ``iq_first``
  beat taken after the reset. The clutter filter and the controller share the
  SoC's reset with the block, so this holds when both restart at a group.

The effect of each reset is given in *cfp interface*, section Resets.

Configuration ring
==================

The block's segment of the configuration ring is 69 bits, laid out in *cfp
interface*, section Configuration registers. It enters at ``ring_in`` and
leaves at ``ring_out``, and shifts one place on every ``ring_clk`` edge
outside reset and without ``ring_load``. The SoC chains the segments of its
DSP blocks, each block's ``ring_out`` into the next one's ``ring_in``, so the
two copies add 138 bits to the ring.

A ``ring_load`` pulse, one ``ring_clk`` cycle high, copies bits 58 to 0 of
the segment into a staging register on the way to the core, and loads the
status into bits 68 to 59, which the following shifts bring out. A new value
reaches the core's pending copy within eight ``ring_clk`` cycles of its
``ring_load``. The first value after a core reset arrives within ten cycles
of the later of its load and the reset's release.

.. table:: Ring ports (south edge)

   ================ ===== ===========================================================
   port             dir   use
   ================ ===== ===========================================================
   ``ring_clk``     in    ring clock, 20 ns, asynchronous to ``clk_core``
   ``ring_rst_n``   in    ring reset, active low
   ``ring_in``      in    serial data from the previous segment
   ``ring_load``    in    copy the segment, one ``ring_clk`` cycle high
   ``ring_out``     out   serial data to the next segment, from a register
   ================ ===== ===========================================================

The ring's inputs and output have a budget of 8000 ps on ``ring_clk``
(section Port budgets).

Port budgets
============

A budget is the share of the clock period that the top may use outside the
block: an input's data arrives at most the budget after the reference edge,
and an output's data is needed at most the budget before the next one. The
reference is the mean clock arrival at the block's registers, counted from
the ideal edge ahead of the port's driving cell. The timer takes a register's
late arrival for a ``-max`` delay and its early arrival for a ``-min`` delay,
so we count the ``-max`` budgets from the mean late arrival at SS and the
``-min`` budgets from the mean early arrival at FF.

.. table:: Budgets (ps)

   ============================================ ========== ============= ============= ==============
   ports                                        clock      func ``-max`` func ``-min`` shift ``-max``
   ============================================ ========== ============= ============= ==============
   ``iq_valid``, ``iq_first``, ``iq_data``      clk_core   270           0             3000
   ``iq_ready``                                 clk_core   270           0             3000
   ``hb_valid``, ``hb_data``                    clk_core   340           0             3000
   ``hb_ready``                                 clk_core   340           0             3000
   ``out_valid``, ``out_data``                  clk_core   310           0             3000
   ``ring_in``, ``ring_load``, ``ring_out``     ring_clk   8000          0             3000
   ``scan_in``, ``scan_out`` [15:0]             clk_core   10            0             3000
   ``scan_in``, ``scan_out`` [16]               ring_clk   10            0             3000
   ``scan_en``, ``test_mode``                   clk_core   held          held          3000
   ============================================ ========== ============= ============= ==============

The budgets are the same in picoseconds at both speed grades. The 55 ps
that the 1.6 GHz grade takes off the period come out of the block's own
share. Every ``-min`` budget in shift mode is 0 as well. The resets have no
budget. They are bounded inside the block to one ``clk_core`` period of the
grade.

The hand-off constraints write each budget as a plain number against its
clock, with the reference added (inputs) or taken off (outputs). The numbers
come from the routed layout at each build and are listed in the header of
every file. They do not depend on the period, so the files of the two grades
carry the same ones. For the layout of release 3.1 they are as follows:

.. table:: References (ps), release 3.1

   ========== ===================== ======================
   clock      ``-max``: late, SS    ``-min``: early, FF
   ========== ===================== ======================
   clk_core   353.0                 181.9
   ring_clk   189.6                 99.5
   ========== ===================== ======================

Each file serves both corners, so setup must be read at SS and hold at FF. At
the other corner a budget lies off its reference by the difference of the
corners' means (on clk_core 119 ps for ``-min`` at SS and 142 ps for ``-max``
at FF), and a run at SS shows false hold misses at the inputs. In functional
mode the scan outputs have a budget narrower than the distance between the
two references (171 ps on clk_core, 90 ps on ring_clk). Their ``-max`` delay
is raised to their ``-min`` delay, which only makes their setup tighter.

Sign-off's own constraints count the same budgets from a reference register
of each clock and corner. On release 3.1's layout the arrivals of those
registers lie within 1.2 ps of the references above
(``u_cfg_ring.staging[8]`` at 98.3 ps early at FF).

Clock tree
==========

The views build measures the clock arrival at every register of the routed
layout, for each mode and corner, in ``clocks_MODE_CORNER.tsv`` of the views.
A register's arrival is the midpoint between its early and late arrival, and
the skew is the spread of those midpoints. The SRAMs and the clock gates are
counted apart. The shift mode gives exactly the same arrivals as the
functional mode at both corners, so one table serves both. The arrivals do
not depend on the period either, so the table holds for both grades. The 160
spare flops have a tied clock and are left out.

.. table:: Clock arrival at the registers (ps, functional and shift mode, release 3.1)

   ========== ====== ========= ========== ========== ====== ====== ====== ===== ==================
   clock      corner registers early mean late mean  mean   min    max    skew  SRAM clock pins
   ========== ====== ========= ========== ========== ====== ====== ====== ===== ==================
   clk_core   SS     19,998    300.36     352.97     326.67 316.68 343.28 26.60 280.73 to 306.48
   clk_core   FF     19,998    181.86     210.80     196.33 186.33 209.72 23.39 170.53 to 183.62
   ring_clk   SS     205       163.66     189.63     176.65 174.32 178.83 4.51
   ring_clk   FF     205       99.52      114.26     106.89 104.65 109.35 4.70
   ========== ====== ========= ========== ========== ====== ====== ====== ===== ==================

The arrivals count from the ideal edge ahead of the port's driving cell
(``BUFx2_ASAP7_75t_R`` in the constraints). On release 3.1's layout the
driving cell and the port's wire take 7.3 to 10.1 ps of it at SS and 4.1 to
5.4 ps at FF on ``clk_core``, and 4.6 to 5.9 ps at SS and 2.4 to 2.9 ps at
FF on ``ring_clk``. The top replaces them with its own. The SRAM clock pins
rest on the SRAM's typical-only model, so their figures are estimates.

SRAM clock gates
----------------

Each SRAM is clocked through a clock gate of its own (``ICGx8DC``, 2 to
5 um from its clock pin), enabled by the bank's chip enable, so an SRAM sees
a clock edge only in the cycles in which it is read, written or drained. The
gates are fed from the block's tree. On release 3.1's layout the SRAM clock
pins arrive 20 to 46 ps ahead of the registers' mean at SS and 13 to 26 ps
at FF. They are the early end of the clock tree in the timing models.
Nothing at the top depends on the gating. The top sees the same ports, clock
pin and budgets as without it, and every gate is open in shift mode.

Timing the two copies at the top
--------------------------------

Read flat at the top, with each copy's netlist and parasitics under one
clock, the paths inside each copy keep the block's own figures, provided the
timer removes the common path pessimism of the clock (CRPR), as sign-off
does. With each copy's clocks on a top buffer of its own, both copies gave
the same worst register-to-register hold at FF and setup at SS as the block
alone, to 0.01 ps, also with the top clock arriving 37 ps later and with a
95 ps slew at the block's pin. Without that removal the derates on the
block's own tree cost 23.7 ps of hold and 45.6 ps of setup, and 13,489
register endpoints read a hold miss at FF that the block does not have
(run record *Two copies read flat*, built by ``make two-copies``). These
readings were made on release 1.1.

On release 3.1, under the 1.6 GHz constraints, the default top again gives
both copies the block's own figures to 0.1 ps, +7.3 ps of hold at FF and
+12.7 ps of setup at SS, as sign-off gives for the block alone. The top's
clock buffer brings ``clk_core`` to each copy 40.4 ps late at SS and 21.2 ps
at FF. The worst hold ends at a scan input (``u_iq_in.in_data[84]``, SI)
and the worst setup at ``u_persist.p29_hist_base[9]``.

Scan chains
===========

The tester shifts at 10 ns (100 MHz) on both clocks, with ``scan_en`` and
``test_mode`` held at 1 for the whole load and unload. The block has 17
chains, each from ``scan_in[i]`` to ``scan_out[i]`` on the south edge. No
chain crosses between the clocks. Every flop is on a chain except the four
flops of the two reset synchronizers.

.. table:: Scan chains (release 3.1)

   ====================== ========== =================================== ======
   chains                 clock      ports                               flops
   ====================== ========== =================================== ======
   0 to 10, 13            clk_core   ``scan_in[i]``, ``scan_out[i]``     1,250
   11, 12, 14, 15         clk_core   ``scan_in[i]``, ``scan_out[i]``     1,249
   16                     ring_clk   ``scan_in[16]``, ``scan_out[16]``   203
   ====================== ========== =================================== ======

The 17 chains hold 20,199 flops, and a full load takes 1,250 shift cycles.
The flag ``u_cfg_core.ack_fresh`` is an ordinary flop of chain 13. The 160
spare flops, two in each of the 80 spare groups (1,600 spare cells in all),
are on no chain.

Every clock gate, the SRAM gates included, is open while ``scan_en`` is
high. In shift mode every port except the clocks and resets has a ``-max``
budget of 3000 ps and a ``-min`` budget of 0. ``scan_in[16]``,
``scan_out[16]`` and the ring ports count against ``ring_clk``, every other
port against ``clk_core``. The crossings between the clocks keep their
functional bound of one ``clk_core`` period of the grade (625 ps or 680 ps).

Floorplan constraints on the top
================================

Pins
----

.. table:: Pins (um from the block's origin)

   ======================================================= ====== ===== ======================
   ports                                                   edge   layer span
   ======================================================= ====== ===== ======================
   ``iq_valid``, ``iq_first``, ``iq_data``, ``iq_ready``   west   M4    y = 89.3 to 127.5
   ``hb_valid``, ``hb_data``, ``hb_ready``                 north  M5    x = 259.7 to 267.8
   ``out_valid``, ``out_data``                             east   M4    y = 108.0 to 119.1
   clocks, resets, ring, scan and test ports               south  M5    x = 156.8 to 297.3
   ``VDD``, ``VSS``                                        top    M9    straps over the die
   ======================================================= ====== ===== ======================

The IQ pins face the clutter filter, the history pins the frame-memory
controller and the output pins the scan converter. ``clk_core`` enters at
x = 156.8 um, the west end of the south pins. Each signal pin is 24 nm wide
and 84 nm deep, on a track of its layer. The exact places are in the
abstract.

M7 reservation
--------------

Every third M7 track over the whole block is left free for the beamformer
bus: the tracks at x = 0.016 + 0.192k um from the block's origin (k = 0 to
1582). No wire or via of the block, power included, lies there.

The abstract blocks M1 to M6, M8 and M9 over the whole die, as it does M7
except for one opening over each reserved track. An opening is 0.096 um
wide, centred on the track: one M7 wire of minimum width (0.032 um) with the
minimum spacing (0.032 um) on either side. The obstructions between the
openings cover the block's own M7 wires and straps on the two free tracks.
Over the block the bus must run on the reserved tracks alone, straight and
on M7, with no via.

Placement
---------

- Each copy is placed in R0 or in MX (mirrored about the x axis). Both keep
  the reserved tracks at the same x, so the copies' openings line up with
  the bus.
- The block's origin must lie on a multiple of 0.192 um in x, so that the
  reserved tracks fall on the bus tracks and the M5 pins on M5 tracks, and on
  a multiple of 0.048 um in y, for the M4 pins. This assumes the top keeps the
  platform's track offsets (M7 from 0.016 um, M4 and M5 from 0.012 um).
- MY and R180 are not allowed. The die is 303.912 um wide, so a mirrored copy
  puts its reserved tracks 8 nm off the M7 grid wherever its M5 pins lie on
  their tracks.

Power
-----

The block's power pins are its M9 straps, 59 for each of VDD and VSS,
1.5 um wide at a 5 um pitch and running from y = 3.231 to 213.849 um, with
each VSS strap 2.5 um from a VDD strap. The static drop is analysed with the
chip's bumps modelled as 16 um pads at a 50 um pitch for each rail, fed as
points across each pad on those straps (684 points on VDD, 768 on VSS).

On the bench workload at the typical corner, with the allowance of 2.0 mW
for each SRAM, release 3.1 draws 161.3 mW at 625 ps and 151.8 mW at 680 ps.
At 625 ps the worst static drop is 1.65% on VDD and 2.10% on VSS of the
0.7 V supply (11.5 and 14.7 mV), which leaves the top about 9.5 mV on VDD
and 6.3 mV on VSS; at 680 ps it is 1.52% and 1.94%.

The top's own drop adds to the block's, so the 3% limit (21 mV) covers both
levels together. The top may add at most the difference between 21 mV and
the block's own drop on each rail at the block's straps. The power and the
drop are estimates, because the SRAM model is typical only.

Views
=====

All views of a release come from one routed layout. ``make views`` builds
them from the final stage of the layout flow by default. The make variables
``VIEWS_DB``, ``VIEWS_DEF`` and ``VIEWS_GDS`` point it at another database
with its DEF and GDS, and ``VIEWS_SIGNOFF`` at sign-off's 1.6 GHz run on that
DEF.

.. table:: Hand-off views

   ======================= ==========================================================
   file                    contents
   ======================= ==========================================================
   ``cfp.gds``             layout of the block with the standard cells and SRAMs
   ``cfp.lef``             abstract: die size, signal pins on M4 and M5, VDD and VSS
                           on M9, every layer in use blocked but for the M7 openings
   ``cfp_ss.lib``          timing model at the slow corner (SS, 0.63 V, 100 C),
                           for both grades
   ``cfp_ff.lib``          timing model at the fast corner (FF, 0.77 V, 0 C),
                           for both grades
   ``cfp.v``               routed netlist, without fillers, decaps and taps
   ``cfp.spef``            parasitics of the routed layout, the same extraction that
                           sign-off reads
   ``cfp_1600_func.sdc``   functional constraints at 1.6 GHz (``clk_core`` 625 ps)
   ``cfp_1600_shift.sdc``  scan shift constraints of the 1.6 GHz grade
   ``cfp_1470_func.sdc``   functional constraints at 1.47 GHz (``clk_core`` 680 ps)
   ``cfp_1470_shift.sdc``  scan shift constraints of the 1.47 GHz grade
   ======================= ==========================================================

The four constraint files are generated from the constraints that sign-off
reads, whose port delays count from a reference register. They write each
delay as a number, keep every exception with its comment, and need nothing
but the netlist and the libraries of the cells and the SRAM. The grade's
``clk_core`` period is written into each file, in the clock and in every
bound of one period (the crossings and the resets), and the files of the two
grades differ in nothing else. The shift files clock both domains at 10 ns,
so the grade only sets their crossing and reset bounds.

One pair of timing models serves both grades. It is written from the 625 ps
functional constraints. Written from the 680 ps ones, both models come out
the same byte for byte, because the models leave out the exceptions that end
at a clock (the crossing bounds) and no figure in them depends on the
period.

Checks of the build
-------------------

The build checks the views before it ends, and stops at the first failure:

- The abstract equals release 1.2's byte for byte.
- The abstract has the die's size and a pin with a shape for every port.
- Every reserved track is open in the abstract over the whole height, read
  back from the written LEF, and M7 elsewhere and M1 to M6 stay blocked.
- The parasitics match sign-off's SS extraction of the same DEF, net by net,
  within 0.1% in capacitance and in resistance.
- Each constraint file reads in OpenSTA with the views' netlist without a
  single message, and defines both clocks. The check runs with no period
  given from outside, so a file that still asks for one fails.
- Each model has the abstract's ports, with ``clk_core`` and ``ring_clk`` as
  clock pins, and its figures match sign-off's for the same layout (below).
- The clock report finds a clock at every register.

Each check is also run on a spoilt input, and the build fails if it passes
there: an abstract with one reserved track blocked for 1 um at mid-height,
parasitics with one net's capacitance raised by 1%, constraints with a
misspelt port, constraints that read the period instead of carrying it, the
FF model held against the SS figures, and constraints that stop
``clk_core``.

Models against sign-off
-----------------------

Each model is put into a top with the same port names, under the 1.6 GHz
functional constraints, so the top sees the drivers, loads and derates that
sign-off used. Its figures are the clock-to-output of every ``out_``,
``iq_ready``, ``hb_ready`` and ``ring_out`` port (early and late), and the
setup and hold of every ``iq_``, ``hb_``, ``ring_in`` and ``ring_load``
input. Sign-off's figures come from its worst slack at each port at the same
corner, with the port's delay and the early and late arrival at its reference
register.

We allow 15 ps on any figure and 2 ps on the median difference. The views'
parasitics are sign-off's extraction of the same layout (OpenROAD's, with the
platform's rules and via resistances), so what is left is the model's own
abstraction. Each model gives 478 figures. The differences below are those
of release 3.1's views, against sign-off's run at 625 ps on the same layout.

.. table:: Models against sign-off (ps), release 3.1

   ====== ====== ================== ========== ================================ ============
   corner judged largest difference median     largest outside the IQ inputs    result
   ====== ====== ================== ========== ================================ ============
   SS     476    5.5                0.0        5.5 (``ring_load`` hold)         pass
   FF     477    5.2                0.1        4.9 (``ring_load`` setup)        pass
   ====== ====== ================== ========== ================================ ============

Sign-off's report gives only the endpoint of worst slack at each port, so
each of its figures stands for one register of the port. Where that
register's clock runs well ahead of or behind the one that sets the model's
figure, the two differ by that gap, and the check fails although the model
is right. On release 3.0 this happened to the hold of ``ring_load`` at FF,
whose worst endpoint there was the enable of the ring's staging clock gate
(46.0 ps in the model against -25.0 ps derived from sign-off). On release
3.1 the worst endpoint is a segment flop, and the two figures agree within
0.1 ps at FF.

The largest differences are the setups of IQ inputs (``iq_data[171]``,
5.1 ps at SS, and ``iq_data[131]``, 5.2 ps at FF) and the ``ring_load``
figures above. The bounds leave about 9 ps above those differences, and still catch the faults
that a model is prone to: the fast model carrying slow delays (the FF model
against the SS figures differs by 68.3 ps in the median and 242.8 ps at
worst), a driving cell counted into the clock arcs, which moves every figure
alike, or a derate left out or taken twice (5% of a 500 ps arc).

A figure whose worst path in sign-off starts or ends at an SRAM rests on its
typical-only model and is marked as an estimate. None of the port figures of
release 3.1's layout does ("0 estimates" in the views build). A figure that
sign-off does not give is listed as not judged. On release 3.1's layout this
is the setup of ``ring_in`` at both corners and the hold of ``iq_valid`` at
SS, since no worst path of sign-off starts or ends there.

Notes on the timing models
--------------------------

- Each model is written with only its own corner's libraries loaded. With
  both corners in one session the fast model would carry the slow
  clock-to-output and hide hold misses at the top.
- No driving cell is counted into the models. Both are written from the
  1.6 GHz functional constraints with their ``set_driving_cell`` lines left
  out, so the top must time the drivers of the ports, ``clk_core`` included,
  with its own cells and wires.
- The clock tree of the block is inside the model (``min_clock_tree_path``
  and ``max_clock_tree_path`` on each clock pin), with no source latency.
  The top's tree must allow for that latency. The early figure is set by the
  SRAM clock pins.
- The delay arcs are written without the derates, and the setup and hold
  checks with them. The top must apply its 0.95 early and 1.05 late derates
  to the cfp cell as to any other cell. The comparison with sign-off above
  is made with those derates.
- The models are in functional mode, with ``scan_en`` and ``test_mode`` at 0.
  These two ports have no arcs, and shift timing is not modelled. The
  ``scan_in`` ports keep the setup and hold checks of their flops.
- Exceptions with ``-to`` or ``-through`` are not carried into the models.
  An arc whose path crosses between ``clk_core`` and ``ring_clk`` can
  therefore be tighter than the block's own constraints.
- The SRAM model is typical only, and both corners read that one view. Any
  arc whose worst path starts or ends at an SRAM, or runs through one, is an
  estimate at both corners.

What the views leave out
------------------------

- Power: the models carry no leakage or internal power.
- Shift timing in the models, and the exceptions noted above.
- Noise and crosstalk: the parasitics hold the couplings, but no view states
  a noise limit.
- Antenna data: ASAP7 has no antenna rules, and the abstract states none.
- Supply pins in the netlist: ``cfp.v`` has none. Fillers, decaps and taps
  are only in the GDS.
- A scan description: the order of the flops in each chain is not written as
  a view. It can be traced in ``cfp.v`` from each ``scan_in`` to its
  ``scan_out``.
- A second RC corner: ASAP7 has one set of extraction rules, so one SPEF
  serves both corners.
- In OpenSTA the kit's clock gate passes no clock while its ``SE`` pin is
  held at 1, which shift mode does. Read with the kit's own Liberty, the
  shift constraints left 36,245 endpoints unconstrained on release 1.1.
  Sign-off times shift mode with a copy of the sequential libraries whose
  clock gate arcs carry no ``when`` condition, and the top must do the same.
