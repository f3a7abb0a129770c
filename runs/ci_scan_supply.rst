Scan chains and supply connections in CI
========================================

The flow lane of CI builds cfp at 625 ps through detailed routing, and until
now nothing in CI looked at its scan chains or at the supply connections of
the routed database. Two steps now do, after the routed checks:

- ``ci-scan`` runs ``make check-scan``, the shift simulation that ``make
  signoff`` already ran, on the routed netlist (``6_final.v``) and the chain
  list that the flow writes with it (``scan_chains.txt``).
- ``ci-supply`` runs ``flow/supply_check.tcl`` on the final database
  (``6_final.odb``) in an OpenROAD session, and ``scripts/check_supply.py``
  decides from the report that the session writes.

Scan chains
-----------

The shift simulation first checks that every flop in the list is a scan flop
of the netlist. It then holds ``scan_en`` and ``test_mode`` high, runs both
clocks and shifts a random pattern into all 17 chains for 1,450 cycles, 200
more than the longest chain. From the cycle equal to its length, each
``scan_out`` bit must give the bit that entered the chain that many cycles
before, inverted once for each flop, since the chains run through QN. In
each of the last 16 cycles, the QN of every listed flop must also show the
bit that entered its chain one cycle for each flop ahead of it, so a list
whose order differs from the stitching fails too. An X counts as a
mismatch, and the step passes only with none of either kind::

    scan shift: 0 mismatches
    scan order: 0 mismatches over 16 cycles
    scan_shift: PASS: 17 chains shifted for 1450 cycles, lengths 1250, 1250, 1250, 1250, 1250, 1250, 1250, 1250, 1250, 1250, 1250, 1249, 1249, 1250, 1249, 1249, 203

The step took 478 s alone and 515 s in CI on release 3.1, where it is the
longest step with the function lane. The
compile takes about 20 s, and the rest goes into the run. Its cost grows as
the chains fill. Each shift cycle gives every flop that already holds a value
a new one, and the whole logic behind those flops is evaluated again, in four
states and with no gate delays. A probe that printed every 50 cycles read 3 s
for the first 50 cycles and 20 s by cycle 900. CI still ends well inside its
30-minute aim, so the simulation is unchanged and checks every chain and
every flop as before.

Supply connections
------------------

The session reads the routed database and checks three things:

- ``check_power_grid`` on VDD and on VSS. It fails when the shapes of a net
  are not in one piece, or when an instance on the net does not touch the
  grid. The error that stops it is caught, and the net is reported broken
  with the number of faults in its error file.
- Every supply pin of every instance. The POWER pin must be on VDD and the
  GROUND pin on VSS, and each instance must have exactly one of each.
- Both nets exist with their signal types, and each holds one pin of every
  instance.

``scripts/check_supply.py`` reads each line of the report, and the step
fails on a missing report, a report without its last line, a line it cannot
read, a session that ends with an error or runs past 600 s, and a count of
SRAMs other than 18. The routed layout of release 3.1 gave:

=================================== ========= ===========
Instances                           Count     Supply pins
=================================== ========= ===========
SRAMs (``fakeram_256x128``)         18        36
standard cells                      84,297    168,594
tie cells outside the spare groups  31        62
spare cells                         1,600     3,200
tap cells                           10,656    21,312
fill cells                          118,844   237,688
all                                 215,446   430,892
=================================== ========= ===========

::

    supply: PASS, VDD and VSS grids connected, every supply pin of 215446 instances on its net (18 sram, 84297 cell, 31 tie, 1600 spare, 10656 tap, 118844 fill)

The step takes 2 s.

Spoilt inputs
-------------

``make ci-checks-spoilt`` writes each spoilt input, runs the check on it and
passes only when the check fails for the expected reason. The figures below
are those of its run on release 3.1's layout. The chain spoils touch flop 626
of 1,250 in chain 0 (``g_lane[3].u_lane.mul_iq[2][1]$_DFF_P_``).
The database spoils take the first SRAM by name
(``g_lane[0].u_lane.u_bank0.u_ram``) and the first rail segment, in the
database's order, that is held by a single via stack. Each database copy is
deleted once checked.

======================================================= ============ ===============================================
Spoilt input                                            Check        Result
======================================================= ============ ===============================================
flop 626 left out of chain 0 (length 1,249)             scan shift   fails, 106 mismatches (and 4,827 in order)
flops 626 and 627 of chain 0 swapped in the list        scan order   fails, both flops in 8 of 16 cycles
scan input of flop 626 tied low in the netlist          scan shift   fails, 105 mismatches (and 5,114 in order)
SRAM VDD pin taken off VDD                              supply       fails, 1 SRAM pin off its net
SRAM VSS pin taken off VSS                              supply       fails, 1 SRAM pin off its net
only M2 to M3 via of one VDD rail segment removed       supply       fails, VDD grid broken, 34 faults
only M2 to M3 via of one VSS rail segment removed       supply       fails, VSS grid broken, 13 faults
======================================================= ============ ===============================================

Some of the lines::

    mismatch: chain 0 cycle 1249 expected 1 got x
    order: chain 0 flop 625 cycle 1435 expected 1 got 0
    scan_shift: FAIL: 17 chains did not shift cleanly
    supply: off sram: g_lane\[0\].u_lane.u_bank0.u_ram VDD on none
    supply: 1 supply pins of sram off their net
    supply: net VDD: POWER, 215445 pins, 1 ports, 215446 instances
    spoilt: M2 to M3 via of VDD at (188.628, 213.570) um removed, the only one on the rail from x = 183.546 to 189.432 um
    supply: VDD grid broken, 34 faults

With a pin taken off its net, both grid checks still passed, because the
SRAM is no longer on the net that they look at. Only the walk over the pins
caught it. The VDD cut leaves the rail (M1 and M2) and the instances on it
without supply. On release 3.1's layout the target took 1,133 s with
``-j2``, almost all of it in the three shift runs, beside a sign-off run, so
it is not part of ``make ci``.

CI
--

==================== ======================== ========================
Step                 Before (``a64ec6f``)     After (``d3f8c43``)
==================== ======================== ========================
``ci-function``      passed                   passed, 514 s
``ci-flow``          passed                   passed, 384 s
``ci-early``         passed                   passed, 223 s
``ci-floorplan``     passed                   passed, 3 s
``ci-routed``        passed                   passed, 26 s
``ci-supply``        none                     passed, 2 s
``ci-equiv``         passed                   passed, 142 s
``ci-scan``          none                     passed, 515 s
result               6 passed, 0 failed       8 passed, 0 failed
``ci time``          939 s                    1,295 s
==================== ======================== ========================

The run after the change was ``.ci/run`` with an empty ``HOME`` on a fresh
clone of ``d3f8c43`` (release 3.1 and its integration notes) with an empty
build folder, while a release run of sign-off shared the machine for most of
it. A first run with the first form of the scan check, on release 3.0's RTL,
gave 8 passed, 0 failed in 1,249 s.

Unchecked
---------

- The first form of the shift check did not read the order of the list:
  with flops 626 and 627 of chain 0 swapped in the list it passed with 0
  mismatches, since the chain kept its length. The order check above was
  added for that, and the swapped list is now one of the spoilt inputs.
  Two listed flops that hold the same bit in all 16 sampled cycles would
  still pass; with the fixed random pattern that has a chance of 1 in
  65,536 for a given pair.
- Capture, and the shift at speed, are not simulated.
- The supply check is one of connection only. Drop, current density and the
  number of cuts in a via are not looked at.
- 1,595 of the 2,304 VDD rail segments and 1,600 of the 2,311 VSS ones,
  those in the SRAM channels, reach the grid through a single via stack
  (counted on the layout of the first CI run).
  That is not a fault that the check looks for, and the split spoils use it.
