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

The block is one flat level in ASAP7. One layout serves two speed grades of
``clk_core``: 1.6 GHz (625 ps), for which it is built, and 1.47 GHz (680 ps).
It has 18 single-port 256x128 SRAMs (``fakeram_256x128``) and about 85,000 standard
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
pixels p-4 to p+4 at fixed offsets. A burst starts two cycles after the last
read of the previous one at the earliest, once the history FIFO can supply its
first 32 values, so one idle cycle separates the lanes at the output.

A drain takes LANES x 257 - 1 cycles from its first read to its last. With
ensemble N ≥ LANES these fit in the next group's N x 256 input cycles with a
margin of N x 256 - LANES x 257 + 1 cycles, 507 at LANES = 6 and N = 8. The
start of a drain waits for the back end to empty (at most 35 cycles) and for
the last write of the group (D cycles), both well inside that margin. The sustained rate is therefore one sample per lane per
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
use at least 60% of the period on its worst routed path at the slow corner
(375 ps at 625 ps, 408 ps at 680 ps) and still close at 625 ps. Look-ahead and pad stages are pure delays
and are exempt. The split above is a first one. The stage-fill check on the
routed design decides the final counts, and the pad stages keep the total
at 35.

Clocks, resets and configuration
================================

Clocks
------

``clk_core`` (625 ps at the 1.6 GHz grade, 680 ps at 1.47 GHz) drives everything except the ring segment, which runs on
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
and reset (with the spare flops, the only flops off the scan chains), whose
output forces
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
through a two-flop synchronizer, and status travels the other way with the
request. The two sides keep these rules:

- In IDLE the core (``u_cfg_core``) updates ``status`` in every cycle, but
  raises ``req`` and moves to WAIT_ACK only while the synchronized
  acknowledge ``ack_sync`` is low. In normal operation the core enters IDLE
  from WAIT_RELEASE only once ``ack_sync`` is low, so the rule costs no cycle.
  After a core reset it keeps the core from taking an acknowledge that is
  still high from a request raised before the reset.
- After a core reset the core takes an acknowledge only once its flag
  ``ack_fresh`` is set. The core reset clears the flag, and the core sets it
  on the first cycle that sees ``ack_sync`` high with ``req`` low. The ring
  can only drop its acknowledge once it has seen the request low, and the
  core raises no request while it sees the acknowledge high, so every
  acknowledge after the flag is set answers a request that the ring saw
  rise after the reset. An acknowledge that arrives in WAIT_ACK with the flag
  clear may answer a request made before the reset, from a shadow frozen
  since then. The core drops ``req`` and returns to IDLE without a capture,
  sets the flag while it waits for the acknowledge to fall, and asks again.
  The core cannot tell a fresh acknowledge from a stale one without that
  round trip, so the first fetch after a core reset takes one or two round
  trips.
- The ring (``u_cfg_ring``) loads the staged value into the shadow, and sets
  the shadow-valid flag, on the first ``ring_clk`` edge after one at which it
  sees the request low (``shadow_load = staged & ~req_sync & rst_n``). The
  same term enables the shadow's clock gate. The shadow is therefore frozen
  while the ring sees a request.

A core reset shorter than about two ``ring_clk`` cycles can leave request and
acknowledge in a rhythm of two ring edges, each high on every other edge and
never both low. The rhythm lasts until a ring reset or a core reset of about
58 cycles or more (*Design review*, sixth round, finding H9). The load rule
leaves out the acknowledge, so every other edge of the rhythm can load the
shadow and no load is held back. Both rules are needed:

- Without the core's wait, a core reset that falls while the ring holds an
  acknowledge lets the core complete a new transfer on that acknowledge. The
  ring has meanwhile seen the request low and may load the shadow on the edge
  at which it drops the acknowledge, which can fall within a ``clk_core``
  cycle of the core's sample. ``shadow_take`` and the pending copy could then
  disagree, or the copy could mix two values.
- If the load also required a low acknowledge, no edge of the rhythm would
  qualify, and every later ``ring_load`` would be lost until a longer reset
  (*Design review*, fifth round, finding E2).

In the normal round trip the shadow is frozen from the ring edge that raises
the acknowledge until the ring sees the request fall, which comes after the
core's capture. In the two-edge rhythm the core can take an acknowledge while
the ring already sees the request low. The edge that raised the acknowledge
saw the request high, so the shadow and its valid flag can change one
``ring_clk`` cycle (20 ns) after the acknowledge rises, and no sooner. The
core samples the flag into ``shadow_take`` and the shadow into its pending
copy within 4 to 5 ``clk_core`` cycles of that rise (two synchronizer edges,
the WAIT_ACK exit and the CAPTURE edge, about 3.4 ns). Because the core
requests only on a low acknowledge, the same bound holds for an acknowledge
that arrives just after a core reset. The capture is therefore whole only
while the ``ring_clk`` period exceeds five ``clk_core`` periods, plus the
one-period bound of the crossing paths, by a wide margin (4.1 ns in all at 680 ps,
3.8 ns at 625 ps). At 20 ns about 16 ns
remain. The condition is stated in *cfp interface*, section Transfer to the
core. The timing constraints cannot express it, and the handshake bench checks
it in zero-delay runs only (section Configuration handshake).

The core sees the shadow-valid flag through a mask by the ring reset
synchronizer's output, as ``shadow_valid & (ring_synced_n | test_mode)``. The
synchronizer output falls as soon as ``ring_rst_n`` is asserted, whereas the
ring's own registers clear only on the second or third ``ring_clk`` edge after
the pin falls, so without the mask a core leaving reset in between could
finish a fetch on the old acknowledge and take the old shadow. The core
samples the masked flag under the synchronized acknowledge into one register
(``shadow_take``), which decides every bit of the capture. A ring reset that
falls inside that sample's window is a ring reset during a transfer, for
which either value is a specified outcome.

The mask works only if the ring reset reaches ``shadow_take`` well within
2.7 ns, the time from a core release to the core's first sample. That path
runs through the set arc of the synchronizer's second stage, which sign-off
does not time. Timed with the set arcs enabled on release 1.4's layout it
took 222.6 ps at SS (run record *ECO 2 on the release 1.3 layout*).

In test mode the mask is open, so ``shadow_take`` depends on scan registers
alone, and the ring reset still clears the flag through the ring domain's
test bypass. Both stuck-at faults on the mask's synchronizer input are then
untestable by scan. No ATPG is run.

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

Spare cells
-----------

The block carries groups of spare cells for metal-only ECOs. The mix follows
the gates that the two functional ECOs of releases 1.3 and 1.4 added (AND3,
AND4, AO21, AO32, OA21 and OA331), with the usual inverters, NAND2, NOR2 and
buffers, a 2:1 mux and two scan flops. The logic cells are LVT, like the
logic around them, and the flops are RVT SDFHx1, like most of the core's
registers. The library has no mux cell, so the mux is an AO22 with one of the
group's inverters on the select.

.. table:: One spare group

   ============ ===== ==================================================
   cell         count use
   ============ ===== ==================================================
   INVx2        2     inversion, mux select
   NAND2x1      2
   NOR2x1       2
   AND3x1       1
   AND4x1       1
   AO21x1       2
   AO32x1       1
   OA21x2       1
   OA331x1      1
   AO22x1       1     2:1 mux
   BUFx2        2     delay on a scan or hold path, wire repeater
   SDFHx1 (RVT) 2     scan flop with QN, as in the core
   TIEHIx1      1     a constant 1 for the change, output open
   TIELOx1      1     holds every input of the group low
   ============ ===== ==================================================

A group is 20 cells, about 8.9 um of row, laid as two runs of about 4.5 um in
two neighbouring rows. The script that places them (``flow/spare_cells.tcl``)
runs after the first global placement, reads the rows, the macros and their
halos from the database, and places groups at three kinds of centre:

- a staggered grid with a 30 um pitch, left out over macros and halos;
- points along the rows that lie more than 24 um from every grid centre,
  which fills the channels between the SRAMs and the strips along their
  edges;
- two groups for each cluster of registers of the configuration handshake
  (``u_cfg_core``, ``u_cfg_ring``) and of both reset synchronizers, taken
  greedily where most uncovered registers lie within 12 um. This is where
  ECO 1 and ECO 2 landed. ECO 2 alone took two OA331 and three AO21, so every
  register of that logic must have a spare of each type within 20 um
  (Manhattan, centre to centre) and a second one close by.

The 20 um bound holds for the handshake and synchronizer registers only.
Elsewhere the nearest group lies within about 31 um of every register.

Each group is placed at the nearest free sites, within 20 um of its centre in
each direction, and locked. Detailed placement then moves the logic off it.
The spares and their tie nets are kept from repair and buffer removal. Their
names start with ``spare_g`` and the group number. ``eco/spares_used.txt``
lists the spares that each metal-only change has taken, and the spare report
leaves them out of its reach figures. Sign-off's frozen check of such a
change keeps the base layers (every cell, its master and its place), so a
rewired spare needs no exception there. The spares do not count toward the
block's size. Their outputs are open and their inputs tied, so sign-off's
structure check finds no constant output on them and needs no entry for them.
Each TIELO drives 52 inputs, two flop clocks among them, at about 35 fF, which
the library does not limit. A change that cuts pins off a tie net reroutes
that net in the same ECO.

On release 3.1's layout there are 80 groups (37 on the grid, 29 filling the
channels and 14 at the handshake and synchronizer clusters), 1,600 cells
with 160 spare flops, about 183 um² of cells (0.28% of the die) and 1.2 uW
of leakage in sign-off's power run at 625 ps, against 2.56 mW for the block.
Every type has a spare within 20 um of each of the 557 handshake and
synchronizer registers (``make check-spares``). Release 2.0 had 80 groups
(run record *Spare cells*).

A metal-only change uses them as follows:

- A gate is cut off the group's tie net and wired to the change's nets. An
  input that the change leaves unused goes to the group's TIEHI or stays on
  the tie net, whichever gives the function.
- A new flop takes its clock from the nearest leaf net of the tree under the
  clock gate of the registers it joins, so that its clock path parts from
  theirs below the gate. One flop pin and a few um of wire add about 1 fF to
  a leaf of 9 to 25 fF, which moves that leaf's arrival by under 1 ps.
- The core's flops have no reset pin. A flop that needs a reset takes it in
  its data logic from the reset net that the other registers of its domain
  use, the output of the reset synchronizer's test mux, so that the tester
  keeps control of it in test mode. A set-and-hold flag cleared by reset, for
  example, is an INV on QN and an OA21 (data or flag, and reset) from the
  same group.
- The flop joins a chain between two consecutive flops under the same clock
  gate, A and B: A's QN goes to its SI and its QN to B's SI, and its SE joins
  a nearby net that drives SE pins with the true polarity (the ``scan_en``
  tree has inverting buffers). A chain shorter than the longest is preferred,
  so that the shift count stays the same. The chain's inversion count changes
  by one, and the chain list read by the scan shift check is written again.
- Hold is met with room on the new scan inputs. On a trial layout of release
  2.0 the review timed a spare flop joined between two neighbours on one
  leaf at FF, before any new wire: 28.5 ps into the spare's ``SI`` and
  10.1 ps out of an LVT spare into the next ``SI``. The spare flops are RVT,
  whose clock-to-output is 11 to 15 ps longer, so the second figure becomes
  about 21 ps. On another leaf under the same gate, the difference of the
  two leaves' arrivals comes off these figures. Where a path would fall below
  the flow's 8 ps margin, one of the group's BUFx2 goes on the spare's
  ``QN``. The new flop's own data path is timed in the same way as any ECO
  cone.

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

Every release also makes the runs below on the RTL, in sign-off or in the
build's own checks, and each must pass. Sign-off's gate-level runs repeat
every run of the testbench on the synthesized and the routed netlist from
three random starts and from all ones.

.. table:: Further runs on the RTL

   ========================== ================================================================
   run                        must show
   ========================== ================================================================
   release bench              the twelve runs above from zeros
   reset order                both runs of the reset-order bench, every case as table Reset
                              order of *cfp interface* gives
   random starts              the twelve runs and the two reset-order runs from 16 random
                              start states in Verilator, 224 runs in all
   unknown starts             the same 14 runs from unknown values in our simulator
   handshake                  a core reset of 8, 20, 40, 58, 80 and 118 ``clk_core`` cycles
                              (118 is four ring cycles) at each of 240 phases of the
                              handshake, no lost load and no stability miss
   stale acknowledge          a core reset of 8 cycles at each of 177 offsets of one round
                              trip after a load under the acknowledge, no lost load and no
                              stability miss
   loads around a short reset a core reset of 8, 20 and 40 cycles, 480 cases each, every load
                              before the release in the first group after it and no load
                              later than ten ``ring_clk`` cycles after the later of its
                              edge and the release
   fetch reset                a ring reset at each of 295 offsets of the first fetch after a
                              core reset, every offset as the interface allows
   ========================== ================================================================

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

The reset order has a bench of its own, ``cfp_reset_order_tb``, with two runs
(``+test=resetorder``, ``+seed=2``). From the same anchored fetch it releases
the core reset before the ring reset at every offset over one round trip, in
``clk_core`` steps around the ring's clearing edge, and after it, asserts the
ring reset in every second cycle of the fetch with the core reset one cycle
later, and covers a load between the two releases in both orders, a ring reset
alone and a core reset after the ring's release. Each case checks the group
after the resets on the configuration that the table Reset order of
*cfp interface* gives, and the next group on a value loaded after them. With
the mask of section Configuration removed, the second run fails with three
errors, so the bench still sees the mask (run record *ECO 2, bench runs on the
patched RTL*).

The lanes' bank-access assertions are judged only from the first edge that
sees the domain in reset. Before that edge the third stage of the reset
synchronizer and the lanes' registers can hold random power-up values, and a
run from a random start would stop on them. The flag that marks the edge
(``reset_seen`` in ``cfp_lane``) is declared without a value, set by an
``initial`` statement and written by a plain ``always`` block, because a
variable of an ``always_ff`` block may have no other writer. It feeds only the
assertions, and synthesis removes it.

Configuration handshake
-----------------------

A third bench, ``cfp_handshake_tb``, applies a core reset alone at 240 phases
of the configuration handshake and checks that a load made after it reaches
the next group. Every run of the bench also checks that ``u_cfg_ring.shadow``
and ``u_cfg_ring.shadow_valid`` hold while the core takes them. The window
opens three ``clk_core`` cycles before the edge at which the core leaves
WAIT_ACK, where it samples the flag into ``shadow_take``, and closes at the
edge at which it leaves CAPTURE, where it loads the pending copy. A change
inside the window is a stability miss. The assertion reads the RTL's
hierarchy, so only the build's own runs of the bench carry it. Sign-off's
mutant runs use a flattened netlist, where the bench checks the ports alone,
so a mutant that removes the core's wait for a low acknowledge survives there
and fails the build's handshake runs.

The further runs of the bench are these:

- Stale acknowledge (``+test=staleack``). A value is loaded at the fifth ring
  edge of a round trip, while the ring holds the acknowledge, and a core reset
  of 8 cycles follows at each offset. At a few offsets the core leaves reset
  while it still sees the old acknowledge, which is the case that the core's
  wait covers. Without that wait, this run makes the stability assertion
  fire.
- Loads around a short reset (``+test=loadaround``). After a lead of 0 to 5
  ring edges, the load edge is placed from 2.5 ring cycles before the core
  reset's assertion to 2.5 after it, in steps of 1.25 ns. The first group
  after the release must match the new or the old configuration on all 1,536
  pixels, and it must run on the load if the load edge came before the
  release (row C alone of table Reset order in *cfp interface*). The load
  must reach the pending copy within ten ring cycles of the later of its
  edge and the release, and a second group started then must run on it. On
  release 2.0's RTL the run finds 15, 14 and 9 first groups on the older
  value at 8, 20 and 40 cycles and fails. On the RTL with the fresh-acknowledge
  flag (release 2.1 on) it finds none, and
  the worst load reaches the pending copy after 9.23 ring cycles.
- Fetch reset (``+test=fetchreset``). The ring reset is asserted in each
  ``clk_core`` cycle of the ten ring cycles after the release of a core reset
  of four ring cycles, while or after the core makes its first transfer. The
  first group may run on the shadow or on the defaults, and the group after
  a load made once the ring has left reset must run on that load. On the RTL
  with the fresh-acknowledge flag the first group runs on the defaults up to offset 251 and on the shadow
  from 252 to 294 (on release 2.0's RTL, from offset 76).

On release 1.3's RTL, whose ring loaded the shadow only with the acknowledge
low, the handshake runs at 8, 20 and 40 cycles lose 14, 26 and 21 loads, the
stale-acknowledge run loses 2 and the loads-around run finds 21, 34 and 27
late loads, so each run is seen to find the fault (run record *ECO 2,
configuration handshake after a core reset*).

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

Metal-only ECOs
===============

A functional change to a released layout is made from its spare cells, with
no change to the base layers. The change is written as a patch to a copy of
``rtl/`` (``make eco ECO_PATCH=FILE ECO_START_SHA256=FILE ECO_NAME=NAME``),
and its cone in the spare mix, in terms of the released netlist's nets, is
derived from synthesis by ``eco/derive_cone.py``:

- The synthesized netlist of the patched RTL and the released routed layout
  are evaluated on the same 4,096 random words, with every register, SRAM
  output and input port as a free variable and ``scan_en`` and ``test_mode``
  at 0. A register whose next state differs, or that is new and has a load,
  takes a new data cone.
- Each net of that cone whose function, or its complement, the layout
  already carries is taken from the layout, after a comparison over every
  value of its support (up to 20 variables) confirms it. Among equal nets it
  takes the one driven nearest the changed registers.
- A changed register first gets the search for one spare gate on one input
  pin of its existing data cone, on a gate that reaches no other register or
  port. The pin's value is forced to 0 and to 1 to find the words where it
  matters, the old cone must already give the new next state on the others,
  and the gate takes the pin's net and up to two more so that its truth
  table matches a spare type. The cheapest such gate wins.
- Where none is found, the register's whole new data cone is broken into
  AND, OR, XOR and NOT and covered by cuts of up to six leaves, each matched
  by its truth table onto one spare type. The data pin moves to the new
  cone, and logic that the move leaves without a load gets its inputs tied
  to the nearest group's tie-low net.
- Before the cone is written, the layout with the cone applied is evaluated
  on the same words, and every register's next state and every output but
  ``scan_out`` must equal the synthesized netlist's. A change to a clock
  gate's enable stops the derivation, which replaces register data only.

The stage then takes these steps:

- The released routed database is rebuilt and its DEF checked against the
  release's hash.
- ``eco/spare_eco.py`` maps each gate and flop of the cone onto the nearest
  free spare of its type, aiming at the centre of the cells it connects to
  (nets of more than eight pins, such as a reset, are left out of the aim). A
  spare is free when every input sits on its group's TIELO net and no output
  is connected. A pin tied high takes a new net from the group's spare
  TIEHI. ``eco/spares_used.txt`` lists the spares that each change on the
  layout took. Spares of other changes are never offered, a wired spare
  missing from the list stops the stage, and the change's own lines must
  match what the mapping picks.
- A new flop takes its clock from the root-clock leaf with the nearest sink,
  and joins the scan chain between the two consecutive flops on root-clock
  leaves nearest to it, in a chain shorter than the longest, so the shift
  count stays the same. Its SE comes from the second flop's SE net. The new
  chain list is written with the layout.
- The session (``eco/metal_eco.tcl``) cuts each spare pin off its tie net and
  connects it, and moves the existing pins that the cone names. It stops if
  any cell's master, place or orientation changed. Incremental global and
  detailed routing then take up exactly the nets whose pins changed. Their
  wires are not removed first, since removing them let the router rip up a
  neighbouring net. Fill, the final report and the GDS follow as in the flow.
- The routed netlist is proved equivalent to the patched netlist after the
  reset, with ``scan_out`` left out.

The mapping's cone report predicts the nets to be rerouted, and the ECO's
sign-off configuration sets its goals from it before the layout run: no cell
added, removed, resized or moved, and no more nets rerouted than predicted.
Its ``[frozen]`` table keeps the base layers, ports, pins, pin order and
outline of the starting DEF. The stage does not yet insert a spare BUFx2 on
a hold path.

Releases
========

.. table:: Releases

   ======= ================================================= ====================================
   release layout and function                               run records
   ======= ================================================= ====================================
   1.2     layout from the frozen RTL, SRAM clock gates      *Release 1.2*
   1.3     release 1.2's layout with ECO 1: the ring-reset   *Release 1.3*, *ECO 1 on the
           mask on the shadow-valid flag and the later start release 1.2 layout*
           of the lanes' bank assertions
   1.4     release 1.3's layout with ECO 2: the core's wait  *Release 1.4*, *ECO 2 on the
           for a low acknowledge, the shadow load without    release 1.3 layout*
           the acknowledge term, the mask's test-mode term
           and the lint form of ``reset_seen``
   2.0     both changes written into the RTL, a new layout   *Release 2.0*, *Spare cells*
           with release 1.2's outline, pins, macros and
           power grid, and spare cells for metal-only ECOs
   2.1     release 2.0's layout with ECO 3, metal-only from  *Release 2.1*, *ECO 3 on the release
           five spares: the fresh-acknowledge flag, so that  2.0 layout*
           a load before a short core reset's release
           reaches the first group after it
   3.0     ECO 3 written into the RTL, a new layout of the   *Release 3.0*, *Release 2.1 at
           same outline, pins and macros built for the 1.6   625 ps*, *Flow attempts at 625 ps*
           GHz grade (625 ps) and signed off at 1.47 GHz
           (680 ps) too, every flop LVT
   3.1     ``hb_ready`` decided on the beat taken, a new     *Release 3.1*
           layout of the same slot at both grades
   ======= ================================================= ====================================

Release 1.3 also asked for a core reset of 4 ``ring_clk`` cycles, because a
shorter one could stop every later ``ring_load`` from reaching the core
(*Design review*, fifth round, finding E2). Release 1.4 removed the fault and
returned the minimum to 8 ``clk_core`` cycles (*Design review*, sixth round).
The bench runs of the two changes are in the run records *ECO 1, reset order*,
*ECO 1, random and unknown starts*, *ECO 1, configuration handshake after a
short core reset*, *ECO 1, ring reset during the first fetch after a core
reset*, *ECO 2, configuration handshake after a core reset* and *ECO 2, bench
runs on the patched RTL*.

The RTL of release 2.0 synthesizes to release 1.4's ECO 2 netlist byte for
byte, and that netlist was proved equivalent to release 1.4's patched RTL, so
the function is release 1.4's. ECO 3 is written into ``rtl/`` in the same way:
the RTL synthesizes to release 2.1's ECO 3 netlist byte for byte, and its
netlist is proved equivalent to release 2.1's patched RTL (*ECO 3 written
into the RTL*).
