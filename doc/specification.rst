==========================================
cfp: blood-flow decorrelation processor
==========================================

The cfp block turns clutter-filtered IQ samples of one beam group into a flow
display for the cart ultrasound SoC. For every pixel it accumulates the lag-one
autocorrelation R1 and the power R0 over an ensemble of 8 to 16 frames, forms
the decorrelation 1 - \|R1\|/R0, maps it through a contrast curve, smooths it
in range, applies persistence against the pixel's history and blends the result
into B-mode. The SoC carries two instances, one for each half of the probe
aperture.

The block is one flat level in ASAP7 at 1.47 GHz (``clk_core``, 680 ps), with
18 single-port 256x128 SRAMs (``fakeram_256x128``) and about 85,000 standard
cells. The sizing parameter ``LANES`` (planned 6, accepted 3 to 6) sets the
number of beam lanes. The Python model (``model/cfp_model.py``) is the
reference for every arithmetic rule below. Ports, registers, resets and the
outcome of colliding requests are specified in *cfp interface*.

Data flow
=========

Samples enter on the west edge, one 32-bit sample (16-bit I, 16-bit Q) per
lane per cycle. Each lane correlates its sample with the previous frame's
sample of the same pixel, which it reads from its frame-pair store, and writes
the updated word back. After the last frame of a group, the drain sequencer
reads each lane's finished bank as one burst of 256 pixels, lane 0 first, into
one shared back end: window, normalizer, contrast, sigma filter, persistence
and blend. History and B-mode arrive on the north edge into a 64-entry FIFO.
The display pixel and the updated history leave on the east edge. The
configuration ring enters on the south edge on its own clock.

.. table:: Units

   ================== ====================== =========================================================
   unit               module                 function
   ================== ====================== =========================================================
   IQ input           ``cfp_iq_in``          skid buffer, sample and frame counters, ``iq_first`` rules
   bank control       ``cfp_bank_ctrl``      bank rotation, drain queue, group start permission
   correlation lane   ``cfp_lane``           lag-one product and power, accumulation, seam buffer, 3 banks
   SRAM wrapper       ``cfp_sram_256x128``   wraps ``fakeram_256x128``
   drain sequencer    ``cfp_drain``          bursts of 256 reads per lane, transport to the back end
   normalizer         ``cfp_norm``           five-sample window, decorrelation with 18-bit mantissas
   contrast           ``cfp_contrast``       16-segment curve with a power-tracking knee
   sigma filter       ``cfp_sigma``          five-tap range sigma filter
   persistence        ``cfp_persist``        history FIFO, persistence, blend into B-mode
   configuration      ``cfp_cfg_ring``,      ring segment and shadow (ring domain), handshake,
                      ``cfp_cfg_core``       pending and per-group copies (core domain)
   wrappers           ``cfp_clock_gate``,    ICG, two-flop synchronizer, reset synchronizer
                      ``cfp_sync``,
                      ``cfp_reset_sync``
   ================== ====================== =========================================================

Arithmetic
==========

Every narrowing rounds half to even. We write RNE(x, k) for x / 2^k rounded
half to even, computed as (x + 2^(k-1) - 1 + ((x >> k) & 1)) >> k with an
arithmetic shift.

Correlation
-----------

For pixel a of a lane and frame n, with x_n = I_n + jQ_n:

- Frame 0 writes R1 = 0 and R0 = RNE(I0² + Q0², 3).
- Frame n ≥ 1 adds RNE(I_n I_n-1 + Q_n Q_n-1, 3) to Re R1,
  RNE(Q_n I_n-1 - I_n Q_n-1, 3) to Im R1 and RNE(I_n² + Q_n², 3) to R0.
- Re R1 and Im R1 saturate at the signed 32-bit range, R0 at the unsigned
  32-bit range. Full-scale samples reach saturation within an ensemble of 16.

.. table:: SRAM word

   ========== ===================================
   bits       field
   ========== ===================================
   [31:0]     previous sample ({Q, I})
   [63:32]    Re R1, signed
   [95:64]    Im R1, signed
   [127:96]   R0, unsigned
   ========== ===================================

Window and normalizer
---------------------

For pixel p the window sums SR, SI and S0 of Re R1, Im R1 and R0 over pixels
p-2 to p+2 of the same lane. A tap outside 0 to 255 counts as zero, so the
window restarts at each lane boundary.

The normalizer computes D = 1 - \|R1\|/R0 on 18-bit mantissas:

1. a = \|SR\|, b = \|SI\|, c = S0. If c is zero, D is zero.
2. c is normalized to an 18-bit mantissa cm in [2^17, 2^18) by the shift s
   of its leading one, rounding half to even. If rounding carries out, cm is
   2^17 and s grows by one. a and b take the same shift (am, bm) and clamp
   at 2^18 - 1.
3. m2 = am² + bm² is shifted left by the smallest even t that brings it into
   [2^35, 2^37). The top six bits index the square-root table, whose 49
   entries are sqrt(k · 2^31) for k = 16 to 64, and the next 31 bits, rounded
   to 12, interpolate linearly. The result is rounded right by t/2 to give
   the magnitude.
4. The reciprocal of cm comes from a 65-entry table of 2^35/(2^17 + k · 2^11),
   indexed by bits 16 to 11 of cm and interpolated by bits 10 to 0.
5. q = RNE(mag · rc, 17) is the ratio with 18 fraction bits, and
   D = 2^18 - q, clamped to [0, 2^18 - 1].

The tables are generated from the model into ``rtl/cfp_tables_pkg.sv`` by
``model/gen_tables.py``.

Contrast, sigma filter, persistence and blend
---------------------------------------------

- The power margin is the position of the leading one of S0 less the
  programmed noise floor, clamped to 0 to 15. The knee sits at
  (15 - margin) · knee_step, so weak echoes need more decorrelation to show.
  D above the knee indexes a 16-segment curve of 17 points (1023 · (k/16)^0.5)
  with 14 interpolation bits, giving the 10-bit contrast value C.
- The sigma filter averages C of pixel p with those of pixels p-2 to p+2 in
  the same lane that differ from it by at most sigma_thr, rounding the
  quotient half to even.
- Persistence takes the filtered value F when it is not below the history h,
  and otherwise decays towards it: RNE(alpha · F + (256 - alpha) · h, 8).
  The result Pn is the updated history.
- Below blend_thr the display is the B-mode value scaled to 10 bits. At or
  above it, the display is RNE(w · Pn + (256 - w) · 4b, 8).

Frame-pair store
================

Each lane owns banks 0, 1 and 2. Within a group two banks alternate: frame n
writes bank P when n is even and bank Q when n is odd, and reads the other
one. Frame 0 reads nothing. The bank written by the last frame becomes the
drain bank of the next group, and the next pair is the other bank of the pair
(as P) and the old drain bank (as Q). The rotation therefore depends on the
parity of the ensemble length. The three rotation registers (``rot_*``) steer
every bank of every lane.

A word is read at SRAM edge k, registered in the lane at k+1 and written back
D = 6 cycles after its read (products in two steps, the sums, then rounding
and the saturating accumulation). The write-side bank select and the first-frame and
last-frame flags travel with the word, so the write never follows the live
rotation or frame index. At a frame seam the tail writes of frame n and the
head reads of frame n+1 would meet on one single-port bank. We avoid that with
a seam buffer of D words per lane:

- In every frame but the last, writes of addresses 256-D to 255 go to the seam
  buffer instead of the SRAM.
- In every frame but the first, reads of those addresses come from the seam
  buffer.
- The last frame writes all 256 words to the SRAM, and frame 0 of the next
  group reads nothing, so the drain bank is complete.

A frame cannot start before its predecessor's last sample, so every SRAM write
of frame n below address 256-D lands before the first read of frame n+1,
whatever bubbles the input stream has.

Drain, latency and stage fill
=============================

The drain queue holds up to two finished groups. An entry starts when the back
end is empty and, for a real group, its bank is complete. The back-end
configuration of that group is loaded at the start. Each lane is read as one
burst of 256 consecutive cycles, because the output of pixel p depends on
pixels p-4 to p+4 at fixed offsets. A burst starts when the previous one has
ended and the history FIFO can supply its first 32 values.

With ensemble N ≥ LANES, the LANES x 256 drain cycles fit in the next group's
N x 256 input cycles with a margin of (N - LANES) x 256 cycles, 512 at
LANES = 6 and N = 8. The start of a drain waits for the back end to empty (at
most 35 cycles) and for the last write of the group (D cycles), both well
inside that margin. The sustained rate is therefore one sample per lane per
cycle, 256 cycles per ensemble frame.

The latency from the drain-bank read edge to the output port is exactly 35
cycles for every pixel, because the frame-memory controller prefetches history
and B-mode that far ahead. The back end never stalls.

.. table:: Latency budget (register stage = edges after the drain read)

   ========= ================================ ===========
   stages    segment                          computing
   ========= ================================ ===========
   1         lane drain register              no
   2-3       transport and lane select        yes
   4-5       window look-ahead                no (delay)
   6         window sums                      yes
   7-18      normalizer                       yes
   19-22     contrast                         yes
   23-24     sigma look-ahead                 no (delay)
   25-27     sigma filter                     yes
   28-29     persistence                      yes
   30-31     blend                            yes
   32-34     pad                              no (delay)
   35        output register                  no (delay)
   ========= ================================ ===========

Pipeline registers from the window on carry their stage number
(``p12_mag``). Every computing stage from the normalizer to the output must
use at least 60% of the period (408 ps) on its worst routed path at the slow
corner and still close at 680 ps. Look-ahead and pad stages are pure delays
and are exempt. The split above is a first one. The stage-fill check on the
routed design decides the final counts, and the pad stages keep the total
at 35.

Clocks, resets and configuration
================================

Clocks
------

``clk_core`` (680 ps) drives everything except the ring segment, which runs on
``ring_clk`` (20 ns, asynchronous). In the shift mode both clocks come from
the tester at 10 ns with ``scan_en`` and ``test_mode`` high. Clock gates sit
behind ``cfp_clock_gate`` (ICG with its test enable on ``scan_en``). We gate
each lane's pipeline, seam buffer, SRAM banks and drain registers, the back
end while no token is in flight, and the configuration registers. The
synchronized reset is ORed into every register gate's enable, so gated
registers see their reset. The SRAM gates take no reset, because the SRAM has
none.

Each SRAM bank is clocked through a gate of its own whose enable is the bank's
chip enable, so the bank sees an edge only when it is read, written or
drained. The SRAM model draws its clock energy on every edge, so this gate
carries most of the block's power saving. The gate stands beside the SRAM's
clock pin and also does the work of its clock buffer. The SRAM clock pins are
clocked about 45 ps ahead of the lane registers. This buys time on the 218 ps
read path and keeps the SRAM inputs' 50 ps hold with little fixing, while the
gate's enable, sampled one gate delay before the SRAM's edge, keeps the time
that the chip enable had.

Port budgets count from the mean clock arrival at the registers, as the SoC
balances its own clock to that point. The registers on port paths must lie
within 30 ps of the mean, so the tree keeps them on ordinary branches near
their pins. Every port register has no logic in front of it (``iq_``,
``hb_``) or behind it (``out_``, ``iq_ready``, ``hb_ready``).

.. table:: Clock gates

   ===================== =================================================== ============
   gated registers       enable                                              count
   ===================== =================================================== ============
   lane pipeline         a sample in flight in the lane, reset               one a lane
   seam buffer word      a write of that word, reset                         six a lane
   SRAM bank             a read, write or drain read of the bank             three a lane
   lane drain registers  a drain read of the lane and the two cycles after   one a lane
                         it, reset
   back end (p04-p35)    a drain entry running or a token within 37 cycles   one
                         of its read, reset
   history FIFO entry    a push into that entry                              64
   configuration         a transfer or group event, reset                    in the core
   ===================== =================================================== ============

The history FIFO's pointers and counters, ``hb_ready`` and the drain
sequencer run on the free clock, so history is taken while no token is in
flight and the last group drains while no sample arrives. The drain-register
gate opens on the drain sequencer's own registers, not on input beats, for
the same reason.

Resets
------

ASAP7 scan flops have no asynchronous reset, so every flop resets
synchronously and both clocks must run during reset. Each reset is asserted
asynchronously into its ``cfp_reset_sync``: two flops with asynchronous set
and reset (the only flops off the scan chains), whose output forces
``iq_ready``, ``hb_ready`` and ``out_valid`` low at once, and a third,
synchronous stage that resets the domain's logic. The third stage keeps the
asynchronous assertion away from the clock-gate enables. In test mode the
reset pin drives the logic directly, so that the tester controls it. A reset
clears only its own domain. The effect and minimum length of each reset are
given in *cfp interface*, section Resets.

Configuration
-------------

The ring is a daisy chain of 69-bit segments shared with the SoC's other DSP
blocks. A ``ring_load`` pulse copies the segment into a staging register. The
core polls the shadow continuously under a level request and acknowledge, each
through a two-flop synchronizer, and raises its request only while it sees the
acknowledge low. The staged value enters the shadow on the first ``ring_clk``
edge after one at which the ring sees the request low, so the shadow is frozen
while the ring sees a request. Status travels the other way with the request.
Up to release 1.3 the shadow was frozen while either the request or the
acknowledge was high (section Functional ECO 2).

The core sees the shadow-valid flag through a mask by the ring reset
synchronizer's output, which falls as soon as ``ring_rst_n`` is asserted. The
ring's own registers clear only on the second ``ring_clk`` edge after the pin
falls, so without the mask a core leaving reset in between could finish a
fetch on the old acknowledge and take the old shadow. The core samples the
masked flag under the synchronized acknowledge into one register
(``shadow_take``), which decides every bit of the capture. A ring reset that
falls inside that sample's window is a ring reset during a transfer, for
which either value is a specified outcome. The mask came in with functional
ECO 1 (section Functional ECO 1). In test mode it is open, and the ring reset
reaches the flag through the ring domain's test bypass instead.

Configuration takes effect by group. The ensemble length is latched at a
group's first sample. The back-end fields are captured at the same sample into
a copy that belongs to the group, queued with the group, and loaded into the
back end when that group's drain starts.

Floorplan
=========

The outline is a rectangle 1.4 times as wide as it is tall. Starting
utilization is 62%, counted as the synthesized standard cells with their scan
flops plus the macros, over the core. The first estimate, 10,600 um² of cells
and 18 x 1,404 um² of macros, gives a core of 57,900 um², near 285 x 204 um.
The synthesized area replaces the estimate, and the outline is frozen at RTL
freeze.

- Macros stand upright (16.72 x 84 um, pins on one long side on M4). Lanes 0
  to 2 use a row flush with the north edge and lanes 3 to 5 a row flush with
  the south edge, which leaves a band of 204 - 2 x 84 = 36 um between the rows.
- Along the pin side the read data lies at one end (0 to 37 um) and the
  address, enables and clock at the other (78 to 84 um). The north row is
  mirrored about x so that, in both rows, the clock and address end faces the
  band. The SRAM clock pins then sit within a few um of the lane registers,
  which keeps the early SRAM clock branch local. The read data crosses about
  80 um of wire (about 95 ps), well inside the read path's slack.
- A lane tile is bank 0 with its pins east, a channel of about 10 um, bank 1
  with its pins west, bank 2 with its pins east and a second channel, about
  70 um in all. Three tiles span about 210 um, starting about 20 um from the
  west edge, which leaves about 55 um at the east for the back end.
- Each lane's correlator and seam buffer sit in the band and its two channels.
  The IQ bus is registered at the west edge and pipelined east along the band.
  The drain buses run east along the band to the normalizer.
- ``hb_`` pins lie on the north edge above the persistence unit, ``out_`` pins
  on the east edge, ``iq_`` pins on the west edge. Ring, scan, clock and reset
  pins lie on the south edge in the east region and at channel mouths, never
  in front of a macro. ``clk_core`` enters at the channel mouth nearest the
  middle of the edge.
- Signal routing uses M1 to M7. Every third M7 track across the outline is
  kept free for the chip's beamformer bus, and the block draws routing
  obstructions on those tracks.
- Power uses M1 and M2 rails, M5 and M6 straps (M5 also over the macros to
  reach their M4 pins) and an M8 and M9 mesh. M6 joins M8 through via stacks
  on free M7 tracks. The chip's bumps are modelled as 16 um pads at a 50 um
  pitch for each rail, fed as points across each footprint on the M9 straps.
  On the bench workload at the typical corner the block draws an estimated
  115 mW (113.9 mW on the routed layout of release 1.2), of which the 18
  SRAMs take 43 mW, since each is clocked only when it is read, written or
  drained. That is about 1.8 W/mm² on the 0.062 mm² core. The figure is an
  estimate because the SRAM model is typical only and charges a fixed energy
  on every clock edge that it sees. The static drop must stay within 3% of
  the supply on each rail at that power with a further 2.0 mW for each SRAM,
  149.9 mW in all.
- LVT serves flops, the clock tree and most logic, SLVT only critical paths
  (at most 28% of cells), RVT hold buffers.

Figures that rest on the SRAM's typical-only timing model are estimates.

Verification
============

The testbench drives the ports from the vectors that the model writes and
checks every output pixel, ``ring_out`` and the ready and valid ports against
*cfp interface*. It has twelve runs, the most that sign-off accepts, and each
must pass both in Verilator, which sign-off uses, and in our simulator.

.. table:: Testbench runs (``+test=NAME +seed=N``)

   ============== ===========================================================================
   run            covers
   ============== ===========================================================================
   workload       six default groups at full rate, no wait at a group start, frame cycles
   parity 1, 2    ensembles of 9 and 16 with input bubbles, bank rotation by parity
   gaps 1, 2      bubbles on both inputs, also at frame and lane seams
   underrun       starved history, zero-history pixels and the underrun bit
   config 1, 2    a load in each ring cycle of a transfer, configuration by group, a third
                  group that waits for the drain two groups before
   reset          power-up, each reset alone and both together at their minimum length, a
                  ring reset and both resets in each ring cycle of a transfer, and a reset
                  in each of twelve ring cycles after a load
   drainreset     a core reset during a drain with a beat held over it, a core reset in each
                  ``clk_core`` cycle of a transfer, a group offered at the release
   fullscale      accumulator saturation, the normalizer's extremes, a lone last beat
   first          early and missing ``iq_first``, lost groups, surplus frames, held first
                  beats and the release of ``iq_ready`` after them
   ============== ===========================================================================

Resets
------

Each reset under test lasts its minimum: 8 ``clk_core`` cycles for the core
and 4 ``ring_clk`` cycles for the ring. At power-up both are asserted from time
zero and the core is released with the ring, as are both resets later in the
reset run.

To place a reset in each cycle of a transfer, we anchor the transfer on a
core reset that is held over four ring cycles, so that the handshake is idle,
and released just after a ``ring_clk`` edge. The fetch that follows then takes
the same cycles every time.

- drainreset asserts the core reset in each of the 170 ``clk_core`` cycles
  from that release to the next request, one round trip.
- reset asserts the ring reset, and then both resets, in each of the ten
  ring cycles from the end of that fetch past the end of the next round trip.
- After each of these resets the first 256 pixels of a group are checked: on
  the programmed configuration after a core or a ring reset, on the defaults
  after both.

Every RTL run also passes from 16 random start states in Verilator
(``make eco-bench-random``) and from unknown values in our simulator
(``make eco-bench-unknown``), and sign-off's gate-level runs repeat every run
on the synthesized and the routed netlist from three random starts and from
all ones. Up to release 1.2 a Verilator run from a random start could stop on
its first clock edges (4 of 16 seeds), because the lanes' bank-access
assertions were judged while the third stage of the reset synchronizer still
held its power-up value. The cause was in the assertions, not in the logic:
since functional ECO 1 they are judged from the first edge that sees the
domain in reset.

The reset order has a bench of its own, ``cfp_reset_order_tb``, with two runs
(``+test=resetorder``, ``+seed=2``). From the same anchored fetch it releases
the core reset before the ring reset at every offset over one round trip, in
``clk_core`` steps around the ring's clearing edge, and after it, asserts the
ring reset in every second cycle of the fetch with the core reset one cycle
later, and covers a load between the two releases in both orders, a ring reset
alone and a core reset after the ring's release. Each case checks the group
after the resets on the configuration that the table Reset order of
*cfp interface* gives, and the next group on a value loaded after them.

A third bench, ``cfp_handshake_tb``, applies a core reset alone at 240 phases
of the configuration handshake and checks that a load made after it reaches
the next group. On release 1.2's RTL and on ECO 1's every phase passes after a
core reset of four ``ring_clk`` cycles (``make eco-handshake``), whereas 14, 26
and 21 phases lose the load after 8, 20 and 40 ``clk_core`` cycles
(``make eco-handshake-short``). Release 1.3 therefore asked for the longer
core reset. Functional ECO 2 removes the fault, and its plan runs the bench
at six lengths from the minimum (section Functional ECO 2).

Another run of that bench, ``+test=fetchreset`` (``make eco-fetch-reset``),
asserts the ring reset in each ``clk_core`` cycle of the four ring cycles
after the release of a core reset of four ring cycles, while or after the core
makes its first transfer. The first group may run on the shadow or on the
defaults, and the group after a load made once the ring has left reset must
run on that load. Both RTLs pass every offset. The first group runs on the defaults up to offset
43 on release 1.2 and up to offset 75 on ECO 1's.

Held first beat
---------------

The first run checks the release of ``iq_ready`` after a held first beat (see
*cfp interface*, section Held first beat) in four cases, each against an
output pixel of the group that the beat waited for or of the drain ahead:

- an early ``iq_first`` and the closing beat of a lost group, each followed by
  a pause of eight cycles, so that ``iq_ready`` alternates before the next
  beat is taken,
- an ``iq_first`` in place of the last beat of a group, with a discarded and
  with a complete group waiting.

RTL freeze
==========

The RTL is frozen at commit ``1dd841c``, after the first whole sign-off run.
The frozen outline is a die of 303.912 x 217.080 um (65,973 um²) with a core
of 294.840 x 210.600 um, which the synthesized cells with scan flops
(13,195 um²) and the 18 SRAMs (25,281 um²) fill to 61.96% at the start. The
band between the SRAM rows is 42.4 um and the east region about 74 um, both
wider than the first estimate because the netlist is larger than planned.
From the freeze on, an RTL change needs a reason from a report, a review or a
failing test, recorded in its commit message.

Functional ECO 1
================

Release 1.3 is release 1.2's routed layout with one functional change, made as
an ECO so that nothing else moves. ``rtl/`` stays as released and rebuilds the
release 1.2 layout byte for byte. The change is ``eco/rtl.patch``, which make
applies to a copy of the RTL: the shadow-valid mask of section Configuration
and the later start of the lanes' bank assertions.

The ECO stage (``make eco-final``) works on the released routed database:

- The patched copy is synthesized with the released script, and each
  register's next state is compared with the released netlist's, register by
  register. One register differs, ``u_cfg_core.shadow_take``. The assertions
  change no cell.
- The register's new cone is copied from the patched netlist into the
  database. It is cut wherever the layout already carries the same signal,
  found by simulating both netlists on the same random values and proved
  afterwards by sign-off's equivalence check. This gives an AND4 and an AO21,
  and the released AO32 that they replace is swept.
- Each new cell takes a run of fillers next to its connections, with every
  released cell locked. The ten nets that gained or lost a pin lose their
  wires and are routed again by incremental global and detailed routing.
  Fill, the final report and the GDS follow as in the flow.

The ECO adds no flop, so the scan chains are those of release 1.2. The stage
stops on a patch that would add one, since it does not stitch new flops.
The ECO's targets, taken from the synthesized difference before the layout
run, are two cells added, one removed, none resized or moved and ten nets
rerouted. Its sign-off keeps ports, pins, pin order, outline, placement and
clock tree frozen against the release 1.2 layout, with the swept AO32 as the
only exception.

Functional ECO 2
================

Release 1.4 is release 1.3's routed layout with a second functional change, to
the configuration handshake, made as an ECO in the same way as the first.
``rtl/`` and ``eco/rtl.patch`` stay as released, so the layouts of releases
1.2 and 1.3 still rebuild. The change is ``eco2/rtl.patch``, which make
applies to ECO 1's patched copy. It fixes the fault of finding E2 of
*Design review*, fifth round, and takes up findings E8 and E13 of the same
round.

The fault
---------

Up to release 1.3 the core raised its request on every pass through IDLE, and
the ring loaded the shadow only on an edge at which both its synchronized
request and its acknowledge were low. Request and acknowledge form an
inverting loop three ring edges long. Besides the normal round trip of about
six ring edges, with the request high for three and low for three, the loop
can also run with a period of two edges.

A core reset shorter than about two ``ring_clk`` cycles can start that rhythm.
A request pulse cut short by the reset is caught in the ring's request
synchronizer, and its acknowledge arrives after the core has raised a new
request. From then on request and acknowledge are each high on every other
edge and never low together, so the staged value never enters the shadow.
Every later ``ring_load`` is lost until a longer core reset or a ring reset.
The core still completes a transfer every two ring cycles, so groups run, but
on the old configuration. A trace of release 1.3's RTL after a core reset of
8 ``clk_core`` cycles shows the rhythm (run record *ECO 1, configuration
handshake after a short core reset*). Release 1.3 avoided the fault by asking
for a core reset of 4 ``ring_clk`` cycles as well.

The change
----------

- Core side (``u_cfg_core``). In IDLE the core raises ``req`` and moves to
  WAIT_ACK only while the synchronized acknowledge ``ack_sync`` is low.
  ``status`` is still updated in every IDLE cycle. In normal operation IDLE is
  entered from WAIT_RELEASE only once ``ack_sync`` is low, and the acknowledge
  cannot rise while ``req`` is low, so nothing changes cycle for cycle. After
  a core reset the core no longer takes an acknowledge that is still high from
  a request raised before the reset.
- Ring side (``u_cfg_ring``). ``shadow_load = staged & ~req_sync & rst_n``,
  without the term ``~ack``. The staged value enters the shadow on any ring
  edge after one that saw the request low, so in the two-edge rhythm every
  other edge qualifies. The rhythm can still persist after a short core reset
  until the next longer core reset or ring reset, but it no longer holds back
  a load.
- Test mode (finding E8). The core now sees
  ``shadow_valid & (ring_synced_n | test_mode)``, so in test mode the mask is
  open. The ring reset still clears the shadow-valid flag through the ring
  domain's test bypass, and ``shadow_take`` then depends on scan registers
  alone. Functional mode is unchanged.
- Lint (finding E13). In ``cfp_lane`` the flag ``reset_seen`` is declared
  without a value, set by an ``initial`` statement and written by a plain
  ``always`` block, since a variable of an ``always_ff`` block may have no
  other writer. This removes Verilator's PROCASSINIT warning. The flag gates
  only assertions and synthesis removes it, so the synthesized difference must
  hold no lane register.

.. table:: Registers with a new next state

   ======= ==================================== ===============================
   unit    register                             cause
   ======= ==================================== ===============================
   core    ``state``, ``req``                   request only on a low
                                                acknowledge
   core    ``shadow_take``                      mask open in test mode
   ring    ``staged``, ``shadow_valid``         new ``shadow_load``
   ring    enable of the shadow's clock gate    new ``shadow_load``
   ======= ==================================== ===============================

Why both halves
---------------

The core half alone leaves the rhythm as it is, because in the rhythm the core
enters IDLE with the acknowledge already low. With the core half alone, a
trial of the handshake bench still lost loads after core resets of 8, 20 and
40 cycles.

The ring half alone would let the shadow change under a stale acknowledge.
After a core reset that falls while the ring holds an acknowledge, release
1.3's core raises a new request at once and completes the transfer on that
acknowledge. The ring has meanwhile seen the request low and may then load the
shadow on the edge at which it drops the acknowledge, which can fall within a
``clk_core`` cycle of the core's sample. ``shadow_take`` and the pending copy could then
disagree, or the copy could mix two values. With the core half the core waits
until the acknowledge has fallen, and the shadow then holds until the ring has
seen the new request and answered it.

Capture condition
-----------------

In the normal round trip the shadow is frozen from the ring edge that raises
the acknowledge until the ring has seen the request fall, which comes after
the core's capture. In the two-edge rhythm the core can take an
acknowledge while the ring already sees the request low. The edge that raises
the acknowledge saw the request high, so the shadow and its valid flag can
change one ``ring_clk`` cycle (20 ns) after the acknowledge rises, and no
sooner.

The core samples the flag into ``shadow_take`` and the shadow into its pending
copy within 4 to 5 ``clk_core`` cycles of that rise: two synchronizer edges,
the WAIT_ACK exit and the CAPTURE edge, about 3.4 ns. Because the core raises
a request only while it sees the acknowledge low, the same bound holds for an
acknowledge that arrives just after a core reset. The capture is therefore
whole only while the ``ring_clk`` period exceeds five ``clk_core`` periods,
plus the 680 ps bound of the crossing paths, by a wide margin. At 20 ns and
680 ps about 16 ns remain. This is a new condition on the clocks, given in
*cfp interface*, section Transfer to the core.

What does not change
--------------------

- No flop is added, so the 17 scan chains keep release 1.3's order and
  lengths.
- Ports, pins, outline, the released cells' placement, the clock tree and the
  timing constraints are unchanged. The crossings keep their bound of one
  ``clk_core`` period.
- The ECO stage is that of functional ECO 1, run on release 1.3's routed
  database. The clock gate's new enable is patched at the gate's input, as a
  register's data input is. Sign-off keeps the layout frozen against release
  1.3's, with any cell that the ECO sweeps as the only exception.
- Ring resets behave as before. The core reset's minimum is again 8
  ``clk_core`` cycles with both clocks running (*cfp interface*, section
  Resets).

Test plan
---------

The results go in the run record *ECO 2, configuration handshake after a core
reset*, and sign-off's in its own records.

.. table:: Runs of functional ECO 2

   ========================== ====================================================
   run                        must show
   ========================== ====================================================
   handshake bench            Core resets of 8, 20, 40, 58, 80 and 118
                              ``clk_core`` cycles (118 is four ring cycles) at
                              all 240 phases. No lost load on ECO 2's RTL. On
                              release 1.3's RTL the 8, 20 and 40 cycle runs must
                              still lose loads, so that the bench is seen to
                              find the fault.
   shadow stability           A bench assertion in the handshake bench: the
                              shadow and the shadow-valid flag hold in the
                              ``clk_core`` cycles from the core's sample of the
                              acknowledge to its capture, in every run. It must
                              be seen to fire once on a bad input, such as the
                              ring half of the change alone. The probes read
                              the RTL's hierarchy, so only make's builds of the
                              bench carry them.
   stale acknowledge          A load under the acknowledge, then a core reset of
                              8 cycles at each of 177 offsets of one round trip
                              (``+test=staleack``). No lost load and no
                              stability miss on ECO 2's RTL. This run is where
                              the ring half alone breaks the assertion.
   reset-order bench, no mask The second run fails on ECO 2's RTL with the mask
                              removed, so that the bench still sees the mask.
   release bench              The twelve runs pass on ECO 2's RTL.
   reset-order bench          Both runs pass.
   fetchreset run             All 118 offsets pass.
   random and unknown starts  The runs of the release and reset-order benches
                              pass from 16 random start states and from unknown
                              values.
   mutants                    Sign-off's mutant check passes with the new
                              handshake runs as extra benches.
   scan shift                 Shift through all 17 chains on the ECO 2 netlist,
                              with release 1.3's chain lengths.
   equivalence                Sign-off proves the ECO 2 netlist equivalent to
                              ECO 2's patched RTL.
   ========================== ====================================================
