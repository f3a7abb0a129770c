SRAM clock gates on the tree
============================

Release 1.2 clocks each SRAM through a clock gate of its own, whose enable is
the bank's chip enable. The gate now stands where the SRAM clock buffer
stood, so the way the flow hangs the SRAM clocks on the register tree had to
be built again. These are the layout runs that decided it, all on commit
``8b9ada3`` or later with the same placement flow. Arrivals and leads are the
flow's own, at the slow corner on placement parasitics, read after the tree
(``4_1_cts.log``). A lead is the mean arrival of a lane's registers less the
arrival at the SRAM's clock pin.

The gate
--------

The RTL gate is an ``ICGx1`` behind the clock-gate wrapper. It would drive
the SRAM's 25 fF clock pin in about 170 ps at the slow corner. After the tree
the flow swaps it for ``ICGx8DC_ASAP7_75t_L`` (same function, 35 ps and a
45 ps slew into the pin, close to the ``BUFx4`` that stood there) and sets it
3 um from the pin. Its clock input is taken off the net before the tree is
built and hung on the tree afterwards, as the SRAM clock pins were.

Runs
----

=== ========================================== ===== ============= ============== ==========
Run Feed                                       Lead  Leads (ps)    Port registers Worst slack
=== ========================================== ===== ============= ============== ==========
1   gate on a tree net, nearest by arrival     70    18.8 to 88.7  +49.5 ps       +11.4 ps
2   one gate a net, tap arrivals read again    70    32.6 to 128.3 not read       stopped
3   at most two gates a net                    45    17.5 to 85.5  +43.5 ps       +18.8 ps
4   late taps priced three times, padding      45    24.2 to 52.3  +37.9 ps       not read
5   feed buffer at the tap                     45    24.5 to 51.4  +6.6 ps        +12.3 ps
6   as 5, ``vld_drain_bank`` on the free clock 45    24.8 to 51.9  -6.3 ps        +10.4 ps
=== ========================================== ===== ============= ============== ==========

The port registers column is the worst register on a port path against the
mean of its clock, which sign-off and the specification both bound at 30 ps.
The worst slack is the flow's own after routing.

- **Run 1.** The lead of 70 ps asked for taps about 110 ps ahead of the lane
  mean (lead and gate). Few lie near the SRAMs, and the feed loop moved the
  same three gates on every pass. Two gates on one upper net of the tree
  slowed everything below it, so the IQ input registers moved 49.5 ps from
  the mean.
- **Run 2.** One gate a net, with the tap arrivals read again on each pass,
  spread the leads further, and the run was stopped before routing.
- **Run 3.** With the lead at 45 ps the leads still spread from 17.5 to
  85.5 ps. Listing the taps within 40 um of each gate showed why: near
  ``g_lane[0].u_lane.u_bank0`` the tap arrivals jump from 246 to 354 ps, one
  or more tree levels apart, with nothing between.
- **Run 4.** A late tap is now priced three times an early one, and a gate
  whose pin still runs more than 8 ps early gets up to four ``BUFx4`` in
  front of it. The leads closed to 24 to 52 ps. The port registers still
  moved 37.9 ps: two gates with their wires hung on ``clknet_6_3_0_clk_core``,
  a ``BUFx4`` net of four sinks above ``u_iq_in.in_data[189]``.
- **Run 5.** Each gate is fed through a ``BUFx4`` of its own set at the tap,
  which leaves the tree one buffer input per feed. The port registers came
  back within 6.6 ps of the mean. Sign-off then failed only its RTL
  comparison, on 389 ``p01_word`` registers, through the flow's fanout
  clones of ``vld_drain_bank``: on a gated clock a clone holds its own value,
  so its next state differs from the original's.
- **Run 6.** ``vld_drain_bank`` went back to the free clock (commit
  ``d5f3e21``). This is the layout of release 1.2.

The lead
--------

On release 1.1 the lead was 60 ps, the buffer took about 25 ps, and the
buffer's input sat about 85 ps ahead of the lane mean. The gate takes about
42 ps with its wire, plus about 18 ps for the feed buffer, so a lead of 70 ps
would need taps 130 ps ahead, which the tree does not offer near the SRAMs.
At 45 ps the gate's clock input sits about where the old buffer's input sat,
so the enable keeps the time that ``ce_in`` had. The SRAM pins moved about
15 ps later, out of the read path's 121 ps of slack, and the tightest SRAM
input hold at FF stays positive without hold buffers on the SRAM inputs.

SRAM paths on the release layout
--------------------------------

Read from the routed layout with sign-off's parasitics and constraints in
the functional mode, one corner a session, on the sign-off run of the
release layout. Release 1.1's figures come from the same reading of its
layout.

========================================== =============== =============== ===============
Path (worst of 18 SRAMs or 6 drain gates)  Release 1.1, SS Release 1.2, SS Release 1.2, FF
========================================== =============== =============== ===============
Read data to ``rd_word``, setup            +121.2 ps       +102.7 ps       +261.3 ps
Read data to ``p01_word``, setup           not read        +126.5 ps       +270.6 ps
SRAM inputs, setup                         +96.1 ps        +105.2 ps       +330.7 ps
SRAM inputs, hold                          +72.7 ps        +57.2 ps        +1.4 ps
SRAM gate ``ENA``, clock-gating setup                      +82.2 ps        +352.5 ps
SRAM gate ``ENA``, clock-gating hold                       +244.5 ps       +115.4 ps
Drain gate ``ENA``, clock-gating setup                     +145.2 ps       +371.6 ps
Drain gate ``ENA``, clock-gating hold                      +233.3 ps       +114.0 ps
SRAM lead on the lane mean                 38.9 to 64.2 ps 21.3 to 51.1 ps 12.3 to 33.6 ps
SRAM clock pin slew                                        32.6 to 34.7 ps 16.1 to 18.1 ps
========================================== =============== =============== ===============

On release 1.1 the SRAM inputs' hold at FF was +7.3 ps. The tightest SRAM
input hold is now +1.4 ps at FF, at ``wd_in[62]`` of
``g_lane[1].u_lane.u_bank1``, whose lead at FF is 17.9 ps; no hold buffer
stands on an SRAM input. The worst enable path into an SRAM gate starts at
``vld_wr`` of its lane and passes ``wr_hit``, and is reported by the timer
as a clock-gating check. The
shift mode is timed at 10 ns and was not read here; sign-off's slack check,
which includes the clock-gating checks, passed in both modes at every corner.

Unchecked
---------

- The leads still spread by about 27 ps around the 45 ps target, because
  the taps near the SRAMs are coarse. No SRAM path is near its limit.
- The SRAM timing rests on the typical-only model, so every figure above is
  an estimate.
