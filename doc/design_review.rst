=============
Design review
=============

The plan went through three review rounds, each made apart from its writing
and given only the requirements and the plan. The first round covered the architecture,
the second the configuration and reset cases, and the third the plan after the
fixes of the first two, including the configuration staging, the shadow-valid
flag, the per-group configuration queue and abandoned groups. A fourth round,
given only the specification and the change, covered the clock gates that
release 1.2 puts in front of the SRAMs and the lanes' drain registers, and a
fifth, given the same, covered functional ECO 1 (reset order and random
start). A sixth, given only the specification, the interface and the change,
covered functional ECO 2 (the handshake after a core reset). A seventh
covered the spare cells of release 2.0, and an eighth the metal-only ECO 3.
A ninth covered the plan for the 1.6 GHz grade on release 2.1's RTL.
Each row gives
the failing case, the fix now in the specification and the bench run
(``+test=NAME``) or flow run that covers it. A run that belongs to a later
stage of the flow says so.

.. list-table:: First review
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A gap in the history stream delays a drain read, so the window takes a bubble or pixel p leaves after 36 cycles.
     - high
     - Each lane drains as one gap-free burst of 256, started only when the FIFO holds 32 values. An underrun uses zero, sets a flag and drops the late value.
     - ``gaps``, ``underrun``, latency check
   * - R2
     - Look-ahead stages and a three-stage persistence cannot fill 60% of the period.
     - high
     - Look-ahead and pad stages are pure delays and exempt. Stage counts follow the synthesized depth, total 35.
     - stage-fill check on the routed design (first full pass)
   * - R3
     - One active configuration serves two groups at once, so the draining group sees the next group's fields.
     - high
     - Ensemble length latched at a group's first beat. Back-end fields captured there, queued with the group and loaded at its drain start.
     - ``config``
   * - R4
     - The write side follows the live frame index, so frame N-2's tail writes land in the SRAM one frame late.
     - high
     - Write bank and first/last flags travel with the word.
     - ``parity``, ``gaps``
   * - R5
     - Scan flops have no asynchronous reset, and gated registers escape a synchronous reset.
     - high
     - Synchronous resets everywhere but the reset synchronizers, whose output forces the ready and valid ports low and is ORed into every clock-gate enable.
     - ``reset``, four-state and scan shift simulations (first full pass)
   * - R6
     - A toggle handshake makes the core's state after a reset depend on the parity of earlier loads.
     - high
     - Level request and acknowledge, shadow frozen while either is high, core fetches again after its reset.
     - ``reset``
   * - R7
     - A core reset during a drain leaves history out of step.
     - medium
     - History FIFO empties and the IQ side waits for ``iq_first``. The frame-memory controller restarts history with that group.
     - ``drainreset``
   * - R8
     - Static IR drop with one feed point per bump sits at or above 3%.
     - medium
     - Bumps modelled as 16 um pads fed across their footprint on the M9 straps.
     - sign-off ir check (first full pass)
   * - R9
     - The clock pin sat in front of a macro.
     - low
     - South-edge pins only at channel mouths and in the east region.
     - floorplan check in CI

.. list-table:: Second review
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - After a core reset mid-group, a held mid-group beat can hang the input, or history can belong to another group.
     - high
     - ``iq_ready`` rises once the configuration is fetched, beats are discarded until ``iq_first``, and history restarts with that group.
     - ``reset``, ``drainreset``
   * - S2
     - The first group after a core reset runs on defaults because the shadow fetch takes 29 or more core cycles.
     - high
     - ``iq_ready`` stays low until the first transfer after the reset completes.
     - ``reset``
   * - S3
     - A ``ring_load`` held over a transfer copies a segment that has shifted.
     - high
     - The segment is copied into a staging register at the pulse, and the shadow takes it when the handshake is idle.
     - ``config`` (loads in each of eight ring cycles)
   * - S4
     - With slow history, a third group's first beat overwrites the waiting group's captured fields.
     - high
     - Back-end fields queue two deep with their group, and a group starts only when fewer than two groups wait.
     - ``config``
   * - S5
     - ``iq_first`` disagreeing with the frame counter has no defined recovery.
     - medium
     - Missing: beats are discarded until ``iq_first`` and counted as lost groups. Early: the group is abandoned and its history is taken and dropped.
     - ``first``
   * - S6
     - At power-up the core loads an uninitialized shadow over its defaults.
     - medium
     - A shadow-valid flag, cleared by the ring reset and set by ``ring_load``.
     - ``reset`` (power-up with no load)

.. list-table:: Third review
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - A balanced tree of about 300 ps makes the far output registers miss their budgets by 60 to 90 ps.
     - high
     - None needed. Port budgets count from the mean clock arrival at the registers, and port registers must lie within 30 ps of it.
     - sign-off clocks and slack checks (first full pass)
   * - T2
     - With the read pins towards the band, all 18 SRAM clock pins sit at the die edges, 80 um from the lane registers, which stretches the early SRAM clock branch.
     - medium
     - North row mirrored about x, so in both rows the clock and address end faces the band. The read data crosses 80 um in about 95 ps.
     - floorplan check in CI, placement run record
   * - T3
     - A group whose ``iq_first`` is lost is discarded without taking its history, so every later group is blended with the previous group's history.
     - medium
     - Every full N x 256 discarded beats count as a lost group whose history is taken and dropped. A partial count takes none.
     - ``first``
   * - T4
     - Clock-gate enables were unstated. A gated FIFO would lose history between groups, and a lane drain register gated by input beats would read frozen data.
     - medium
     - Each gate's enable is specified. The FIFO's counters, ``hb_ready``, the drain sequencer and the lane drain registers run on the free clock.
     - ``underrun``, ``workload`` (the last group drains with no input)

The third review also asked for figures that a verifier needs, which the
specification and *cfp interface* now give: the seam depth (D = 6), the
release of the ready outputs two or three edges after a reset, the
configuration transfer time, which beats set the ``iq_first`` error bit, and
the FIFO's ready rule.

.. list-table:: Fourth review (SRAM and drain-register clock gates)
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The drain gate's enable ``d_busy`` (``d_read``, ``p00_lane``, ``vld_lane``) must be high at every edge at which ``vld_drain_bank`` or ``p01_word`` would change on the free clock. A narrower window leaves a lane's ``p01_word`` nonzero after its burst.
     - medium
     - None needed. The three drain-unit registers are one bit a lane, unqualified by ``p00_drop``, and cover the read edge and the two after it.
     - gate-window check (``make check-gates``, six runs), which a copy without ``vld_lane`` fails
   * - G2
     - Each bank gate samples its enable one gate delay before the SRAM's edge. The worst enable path comes from ``d_read`` and ``d_bank`` in the drain unit.
     - medium
     - The gate's clock input is fed where the SRAM clock buffer's input was, so the enable keeps the time that ``ce_in`` had.
     - sign-off slack (clock-gating setup at ``ENA``, both modes), +82.2 ps at SS
   * - G3
     - The SRAM inputs need 50 ps of hold against the gated clock, and the lead shrinks at the fast corner. The read data still has one cycle from the gated edge.
     - medium
     - SRAM lead set again for the gate's delay (45 ps at the slow corner), hold repair on the SRAM inputs where needed.
     - sign-off slack at SS and FF, SRAM path table in run record *SRAM clock gates on the tree*
   * - G4
     - A gate fed from a tap under another clock gate would lose SRAM edges while that gate is closed.
     - high
     - Feeds are chosen only among tree nets that trace back to ``clk_core`` through buffers and inverters alone.
     - flow's feed search, and the clock trace of the power breakdown, which finds each SRAM behind its own gate alone with only buffers from ``clk_core`` (run record *Power recovery on the SRAM clocks*)
   * - G5
     - The resized gates are set beside the pins before legalization, and their feeds load the tree, which can move the port registers.
     - low
     - Legalized with the rest of the repair, and the port registers checked against their 30 ps band.
     - placement check in the flow, sign-off clocks check
   * - G6
     - The SRAM read data now holds after an idle edge instead of going unknown, and the drain registers hold instead of clearing.
     - low
     - None needed. ``rd_word`` and ``drain_word`` take the read data only in the cycle after a read, and ``p01_word`` is taken only under ``vld_lane``.
     - the twelve bench runs, gate-window check
   * - G7
     - The specification still said that the lane drain registers run on the free clock and that every gate takes the reset.
     - low
     - Clocks section and clock-gate table updated. The SRAM gates take no reset, since the SRAM has none.
     - this specification

The same round found no fault in the bank enables across rotation, seams and
back-pressure (the gate's enable is the bank's own chip enable, and the
gate-window check sees every bank clock pulse with its chip enable high), in
reset (``reset``, ``drainreset`` and the four-state reset check), or in scan
shift, where ``scan_en`` opens every gate (scan shift through all 17 chains on
the routed netlist).

.. list-table:: Fifth review: functional ECO 1
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Every order and offset of the two resets, at every phase of the handshake and at the minimum lengths, against the table Reset order. No case took the shadow held before a ring reset. The released RTL does, with a stale acknowledge and the core released before the ring clears.
     - none (mask)
     - None needed.
     - reset-order bench, two runs (run record *ECO 1, reset order*): 81 cases fail on release 1.2, none on ECO 1
   * - E2
     - A core reset of under about two ``ring_clk`` cycles can leave the handshake in a two-cycle rhythm in which request and acknowledge are never low together. The staged value never enters the shadow, so every later ``ring_load`` is lost until a longer core reset or a ring reset. The fault is in release 1.2's handshake, not in the mask.
     - high
     - Not fixed in ECO 1. The core reset's minimum is now 4 ``ring_clk`` cycles as well (*cfp interface*, section Resets), which leaves three ring edges that see the request low. A fix in the handshake (load the shadow on a low request alone, and let the core wait for a low acknowledge after its reset) is left for a later ECO, since it needs its own review for captures on a stale acknowledge.
     - handshake bench (run record *ECO 1, configuration handshake after a short core reset*): at the new minimum, and at 8, 20 and 40 cycles as a listed miss
   * - E3
     - A ring reset in each cycle of the fetch that follows a core reset. Before the core's sample the fetch ends on the defaults, after it on the programmed configuration, as the table gives. The bench places ring resets only around the fetch's end, so the defaults branch of that row is not exercised.
     - medium
     - None in the design.
     - ``make eco-fetch-reset`` (run record *ECO 1, ring reset during the first fetch after a core reset*): ring reset at 118 offsets over 80 ns after the core's release, the first group on the defaults at 76 and programmed at 42, every later load applied
   * - E4
     - The first transfer after the resets can complete on a stale acknowledge while ``ring_rst_n`` is still low, so ``iq_ready`` rises on the defaults early. The interface said the transfer needs the ring out of reset.
     - low
     - Interface text corrected (section Resets).
     - reset-order bench, which counts these cases
   * - E5
     - The rule "took the shadow before the pin of R fell" cannot be seen at the ports. The decision falls when the pin's effect reaches ``shadow_take``.
     - medium
     - Row rewritten: either outcome is allowed when the ring reset meets the core's sample.
     - this interface
   * - E6
     - Wording: the ring clears on the second or third edge, the mask takes the second stage's output (``synced_n``), a ``ring_load`` before the ring leaves reset is ignored, and a frozen shadow that holds a newer load is taken by a transfer in progress.
     - low
     - Interface text corrected.
     - this interface
   * - E7
     - The specification still described the random-start stop and planned none of the new orders.
     - medium
     - Verification section updated, with the reset-order bench and the random-start runs.
     - ``make eco-bench-random`` (224 of 224), ``make eco-bench-unknown``
   * - E8
     - In test mode ``ring_rst_n`` now reaches a ``clk_core`` register through the non-scan reset synchronizer, outside the test bypass. The AND4's ``synced_n`` input may be untestable if the tester holds the ring reset inactive in capture.
     - low to medium
     - None in ECO 1. Gating the mask with ``test_mode`` is an option for a later change.
     - not covered: the project runs no ATPG (listed as open)
   * - E9
     - The new crossing, from the asynchronously asserted synchronizer output into ``shadow_take``. While the register samples, both ring terms can only fall, so the input cannot glitch, and one register still decides the capture.
     - medium
     - A crossing entry of its own names ``u_ring_reset_sync.u_stage2`` with that reason, so no entry for the shadow covers it unseen.
     - sign-off crossings, 8 of 8
   * - E10
     - The pin-to-``shadow_take`` path runs through the flop's set arc, which the timer does not propagate. The mask needs it well under the 2.7 ns from a core release to the core's first sample.
     - medium
     - None needed.
     - ``make eco-set-arc``, the path timed with the set arcs enabled on sign-off's slow-corner parasitics: 207 ps from the falling pin to ``shadow_take`` D
   * - E11
     - Hold and setup around the ECO: the new cone's own loop, ``shadow_take``'s scan output, nets that lost a pin, new loads on the synchronizer output.
     - medium
     - None needed.
     - sign-off slack on the ECO layout, both modes and all corners: worst setup and hold unchanged, ``shadow_take`` D +51.5 ps hold at FF, +250.8 ps setup at SS
   * - E12
     - ECO integrity: equivalence with the patched RTL, the cone on the flop's functional input, no wire on a reserved M7 track, views from the ECO layout.
     - medium
     - None needed.
     - sign-off equiv and rtl, scan shift through all 17 chains, M7 check on the ECO DEF, ``make views``
   * - E13
     - ``logic reset_seen = 1'b0`` draws a lint warning (an initial value on a procedurally written variable). The flag must not reach the netlist.
     - low
     - Left as is: sign-off's design check accepts it, and synthesis drops the flag (the lanes keep 2,471 flops each).
     - sign-off design, synthesis unit report
   * - E14
     - A ring reset shorter than one ``ring_clk`` cycle, or with ``ring_clk`` stopped, can let the old shadow slip past the mask.
     - low
     - None: both clocks must run during either reset, and the ring reset lasts 4 cycles (*cfp integration*, section Clocks and resets).
     - by reasoning only

The sixth round worked its cases by hand from the RTL and on a bench of the
configuration path alone (the two halves of the handshake, the synchronizers
and the mask, with both clocks at their periods and the ring's phase moved
between runs). It found no lost load, no torn capture and no wrong reset
outcome in ECO 2's RTL. Its faults are in what the documents promised and in
what the planned runs could see.

.. list-table:: Sixth review: functional ECO 2
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - A core reset of 8 cycles lands in WAIT_ACK just after the ring has sampled the request, and a ``ring_load`` falls inside the reset. The acknowledge of the old request is still in the ring's synchronizer when the core raises its new request, so the first transfer completes on it and takes the shadow held before the load. The load reaches the core with the second transfer, within eight ring cycles, but the first group after the reset runs on the older value (or the defaults). The review's sweep saw 16, 16, 10 and 2 such loads at 8, 20, 40 and 58 cycles on ECO 2, against 144, 147, 141 and 135 on release 1.3.
     - low
     - The interface now says so (section Resets, table Reset order, row C alone, and section Collisions and order, row ``ring_load`` while the core is in reset). Removing it would need a new flop to tell a fresh acknowledge from a stale one.
     - ``make eco2-handshake-around`` (run record *ECO 2, configuration handshake after a core reset*): loads at ring edges around the reset, 480 cases a length, no late load; the first group runs on the older value in 15, 14 and 9 cases with the load before the release, at 8, 20 and 40 cycles. The run accepts either value for every first group, so it would not fail on an older first group where the interface asks for the new one
   * - H2
     - The shadow-stability assertion can only fire on the ring half of the change alone if a value is staged when a stale acknowledge rises. With every load after the reset, the review's check never fired in 540 cases.
     - medium
     - The handshake bench gained ``+test=staleack``: a load under the acknowledge, then a core reset of 8 cycles at each of 177 offsets. The assertion's window opens three ``clk_core`` cycles before the sample.
     - ``make eco2-handshake`` (run record *ECO 2, configuration handshake after a core reset*): 0 violations on ECO 2, 3 on the ring half alone
   * - H3
     - ``initial`` and ``always_ff`` both writing ``reset_seen`` breaks the rule that no other process writes a variable of an ``always_ff``. The simulators here accept it, stricter tools do not.
     - low
     - The flag's process is a plain ``always`` beside the ``initial``. The lint is clean, and the synthesized netlist is byte for byte the one from release 1.3's form of the flag.
     - Verilator lint with all warnings; netlist comparison in run record *ECO 2 on the release 1.3 layout*
   * - H4
     - The clock condition in the interface left out the 680 ps of the acknowledge's crossing. With the acknowledge delayed by 1,360 ps, the margin in the two-edge rhythm was 15.9 ns at a 20 ns ring clock and 0.1 ns at 4 ns, and loads came late against the eight ring cycles from 4 ns down.
     - low
     - The interface and the integration notes give five ``clk_core`` periods plus 680 ps (4.1 ns) against 20 ns, and tie the eight-cycle latency to the same rule.
     - by reasoning, with the review's delayed-acknowledge sweep
   * - H5
     - With ECO 2's core half, a wrong reset outcome without the mask needs a stale acknowledge in flight during an overlap, which the review found in 3, 2, 2 and 0 of 774 cases at 8, 20, 40 and 118 cycles (27 to 31 with release 1.3's core). A sweep that misses them would pass with the mask gone.
     - low
     - None in the design.
     - reset-order bench on ECO 2's RTL with the mask removed: the second run fails with 3 errors (run record *ECO 2, bench runs on the patched RTL*)
   * - H6
     - Test mode: with ``test_mode`` high the mask is open and ``shadow_take`` samples the scan flop ``shadow_valid``, and the ring reset still clears that flag through the test bypass. Functional mode reduces to ECO 1's mask. Both stuck-at faults on the ``ring_synced_n`` input of the new OR become untestable by scan.
     - none
     - The untestable input is listed as open with the scan coverage, since no ATPG is run.
     - sign-off equiv (func mode) and crossings; by reasoning for test mode
   * - H7
     - Status crossing in the rhythm and after a core reset: the nearest status change to a ring sample was 17.3 ns away. The interface's "last request before the ``ring_load`` edge" lags by about two ring edges, as before ECO 2.
     - none
     - None. The wording is unchanged.
     - by reasoning
   * - H8
     - A core reset at every phase of a transfer, 16 lengths from 8 to 118 cycles at 180 offsets and three ring phases: no lost load, no foreign or older value, no stability miss; the longest load latency was 142.7 ns. The core waited in IDLE whenever the acknowledge was still high.
     - none
     - None needed.
     - ``make eco2-handshake``: 0 lost of 240 at 8, 20, 40, 58, 80 and 118 cycles
   * - H9
     - The two-edge rhythm forms after core resets up to about 44 cycles and persists until a ring reset or a core reset of 58 cycles or more. Every load is taken whole and in order; the shadow loads only on edges at which the acknowledge falls.
     - none
     - None needed. The interface states the clock rule that the rhythm relies on (H4).
     - by reasoning and the review's 400-ring-cycle runs; ``make eco2-handshake-around`` counts it left running 20 ring edges after the second group in 29, 62 and 47 of 480 cases, with every load taken
   * - H10
     - A ``ring_load`` at each ring edge around a core reset, at the six lengths: every load reached the pending copy within eight ring cycles of the later of its edge and the core's release. The only effect is H1.
     - none
     - None needed.
     - review's sweep; ``make eco2-handshake-around`` (no late load in 480 cases a length) and ``make eco2-handshake`` for loads after the reset
   * - H11
     - Ring reset around a core reset and both resets in either order and overlap, at the minimum lengths and longer, over 30,000 cases: every outcome as table Reset order gives.
     - none
     - None needed.
     - reset-order bench, two runs, and ``make eco2-fetch-reset``: all pass on ECO 2
   * - H12
     - Power-up from unknown values: the unknown ``ack_sync`` keeps the core in IDLE with the request low until the ring reset clears the acknowledge; the wait cannot deadlock while ``ring_clk`` runs.
     - none
     - None needed.
     - ``make eco2-bench-unknown``: 14 of 14
   * - H13
     - Normal operation: outside a core reset the IDLE condition is always true, and with no reset 400 loads gave the same captures at the same times on ECO 1 and ECO 2.
     - none
     - None needed.
     - release bench on ECO 2's RTL, 12 of 12 from zeros and from 16 random starts

The seventh round reviewed the spare cells before the release layout. The
reviewer had the specification's section Spare cells and the run records of
ECO 1 and ECO 2, and a trial layout with 72 groups of the first mix (LVT
spare flops, one group at each handshake cluster). ECO 1's and ECO 2's gates
were mapped onto spares of that layout: every gate found a spare of its own
type, none was used twice, and the worst distance from a spare to a driver or
load was 19.2 um (ECO 2's mask gate to the ring reset synchronizer). A change
that adds one flag flop to ``u_cfg_core`` was worked through clock, reset,
scan and hold.

.. list-table:: Seventh review: spare cells
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The ECO stage cannot make a metal-only change: the cone copy takes whatever gates synthesis picked (130 of the handshake's 697 gates are types outside the mix, such as AOI21 and OR2), fillers are removed to make room, swept gates are destroyed, and a new flop stops the stage.
     - high
     - Open. The stage stays a base-layer ECO on release 2.0's layout. Mapping a cone onto spares of the same function, leaving swept gates in place and writing a new chain list is not built.
     - open item in the README
   * - F2
     - An LVT spare flop launches into the next flop's ``SI`` 26 ps after its clock, against 37 to 41 ps for the core's RVT flops, which leaves 10.1 to 10.3 ps of hold at FF.
     - medium
     - The spare flops are RVT SDFHx1, the core's own type. The specification gives the hold of a joined flop.
     - specification, section Spare cells; run record *Spare cells*
   * - F3
     - ECO 2 fitted only because a grid group lay beside the handshake group: without it the second OA331 came from 19.4 um and the worst distance was 20.4 um. After ECO 2 no OA331 was left within 16 um of ``state[0]``.
     - medium
     - Two groups at each handshake and synchronizer cluster.
     - run record *Spare cells*: reach of the second spare of each type
   * - F4
     - The spare flops have no clock. Whether sign-off's constrained and clocks checks accept them, and what entry the configuration needs, was unproven.
     - medium
     - Sign-off was run on a layout with spares, and the configuration carries what it asked for.
     - run record *Spare cells*; release run
   * - F5
     - Three statements were wrong for the layout: the synchronizer stages are not the only flops off the chains, a new flop adds a shift cycle only on the longest chain, and a leaf of 9 to 11 fF moves by 0.45 to 0.8 ps for one flop pin with its wire, not "well under" 1 ps.
     - medium
     - Text corrected, and a chain shorter than the longest is preferred for a new flop.
     - specification, sections Resets and Spare cells
   * - F6
     - "The synchronized reset net" would take the new flop's reset from the synchronizer ahead of the test mux, out of the tester's control. One AND gate cannot build the set-and-hold flag that synthesis builds with an AOI21.
     - medium
     - The reset comes from the net after the test mux. The flag is an INV and an OA21 from one group.
     - specification, section Spare cells
   * - F7
     - The cone copy recognizes spares by name, so a spare already used by one ECO would still count as a constant in the next.
     - low
     - Open, with F1.
     - open item in the README
   * - F8
     - Excepting ``spare_*`` in a later ``[frozen]`` table would also hide a spare that was moved or resized.
     - low
     - A later ECO excepts the spares it uses by name.
     - specification, section Spare cells
   * - F9
     - The ``scan_en`` tree has ten inverting buffers, so "the nearest net of the tree" can carry the inverted enable.
     - low
     - The text names a nearby net that drives SE pins with the true polarity.
     - specification, section Spare cells
   * - F10
     - A group is 8.48 um of cells in runs of 4.27 and 4.21 um, and the placer may move a group 20 um in each direction, not 20 um in all.
     - low
     - Text corrected.
     - specification, section Spare cells
   * - F11
     - Each TIELO drives 52 inputs at 29 to 39 fF, two flop clocks among them, and the router warns about it at every stage. The library sets no limit, so nothing fails.
     - low
     - Stated, with the rule that a change which cuts pins off a tie net reroutes that net.
     - specification, section Spare cells; sign-off electrical
   * - F12
     - Across the block 3,132 of 20,298 registers lie more than 20 um from the nearest group (30.9 um at most).
     - low
     - The text limits the 20 um bound to the handshake and synchronizers and gives the figure elsewhere, in Manhattan distance.
     - run record *Spare cells*
   * - F13
     - ECO 1's AND4 and ECO 2's OA21 both take the ring reset synchronizer's second stage, 19.9 and 19.2 um from their spares. Tapping the existing route cuts that to 9.9 and 12.5 um.
     - low
     - None needed: the span comes from the logic's own spread.
     - by the review's mapping

The eighth round reviewed ECO 3 before its layout run. The reviewer had not
seen the change before and was given the requirements, the specification,
the interface, the patch and the planned mapping onto release 2.0's spares,
which put the request gate on pin B1 of the request flop's OA331. The
reviewer swept the patched RTL with benches of its own and timed the mapping
in a static timer on release 2.0's parasitics, without the new wires. The
make targets named in its rows are those of release 2.1 (commit
``b4aa2b5``). From release 3.0 on the change is part of ``rtl/``, and the same
runs are ``make benches`` and ``make handshake-mutants``.

.. list-table:: Eighth review: ECO 3 and its spare mapping
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - The planned request gate does nothing in WAIT_ACK, because the OA331's other B inputs carry ``~state[1]``, which is high there. On a stale acknowledge the state returns to IDLE with the request still high, the flag can never set and the core waits for good. A model of that cone hung in 7,611 of 16,680 sweep cases, and its next state of ``req`` differs from the patched RTL in 2 of 64 rows.
     - high
     - The request gate drives the OA331's A1 input instead, as ``(~(WAIT_ACK & ack) | ack_fresh) & req``. This is the cone in ``eco/eco3_cone.json``. With it the review's 64-row table and sweep match the patched RTL.
     - sign-off's equivalence and RTL checks and its gate-level bench runs on the ECO netlist (run record *ECO 3 on the release 2.0 layout*)
   * - J2
     - Every core reset can cost a second round trip, since the first acknowledge is dropped unless the core has seen the acknowledge high with its request low. Loads reached the pending copy up to 9.25 ring cycles after the later of their edge and the release, against the eight that the interface gave, and the first capture moved from 54 ns to 117 ns on average (185 ns at worst).
     - medium
     - The interface gives ten ring cycles after a core reset and says the first fetch takes one or two round trips (section Transfer to the core). The core cannot tell a fresh acknowledge from a stale one without the extra trip.
     - ``make eco3-benches``, loads around a short reset: every load within ten ring cycles, worst 9.20, 9.23 and 9.23 at 8, 20 and 40 cycles
   * - J3
     - The documents still gave the old outcome, and the loads-around run accepted an older first group, so it would pass on release 2.0 too.
     - medium
     - *cfp interface*, table Reset order (row C alone) and the collision row for a ``ring_load`` while the core is in reset, now give the new outcome. The run fails on an older first group after a load before the release.
     - ``make handshake-around`` on release 2.0's RTL fails with 15, 14 and 9 such groups at 8, 20 and 40 cycles; ``make eco3-benches`` finds none
   * - J4
     - On the patched RTL the fetch reset run ended on the defaults at all 118 offsets, so its programmed outcome was no longer exercised.
     - low
     - The run's offsets now cover ten ring cycles after the release (295 offsets).
     - ``make eco3-benches``, fetch reset: 252 on the defaults and 43 programmed, 0 failed
   * - J5
     - With ``test_mode`` high the core reset bypasses its synchronizer, and the older first group still occurred in 10 of 10,944 cases (387 on release 2.0).
     - low
     - None in the design, since ``test_mode`` is low in use. Row C alone of table Reset order says that it holds with ``test_mode`` low.
     - review's sweep with ``test_mode`` high
   * - J6
     - The two-edge rhythm (sixth round, H9) forms and persists as on release 2.0, after resets of up to 50 cycles, and ends at 58 or more. No load was lost or taken in part.
     - none
     - None needed. The clock rule in *cfp interface* still carries it.
     - review's sweep; loads around a short reset counts it in 27, 59 and 46 of 480 cases (29, 62 and 47 on release 2.0)
   * - J7
     - Ring resets in a transfer (3,072 cases) and both resets in either order and overlap (18,000 cases): nothing taken from before a ring reset, no lost or late load.
     - none
     - None needed.
     - review's sweeps; reset-order bench, both runs, and the handshake runs on the patched RTL
   * - J8
     - Power-up from unknown values with both resets asserted: no handshake register stays unknown, including ``ack_fresh``.
     - none
     - None needed.
     - ``make eco3-benches``, unknown starts: 14 of 14
   * - J9
     - The status bits update in IDLE while the ring may still see the dropped request. This happens only before the first capture after a core reset, while ``iq_ready`` is low, so the sticky flags are still clear.
     - none
     - None needed.
     - by reasoning
   * - J10
     - The AO32 of the flag's next state and the OA21 on ``state[1]``'s path match the patched RTL in all 64 rows of reset, state, request, acknowledge and flag.
     - none
     - None needed.
     - review's next-state table; sign-off's equivalence check
   * - J11
     - Groups 70 and 71 put every new gate within 4.3 um of its drivers and loads. The flag lies 12.0 and 10.7 um from its two chain neighbours. Each group has one OA21, so the two OA21 come from two groups. After the change the nearest free OA21 to the handshake is 16.2 um away.
     - none
     - None for ECO 3. A later change to the handshake that needs an OA21 reaches 16 um or more.
     - mapping table in run record *ECO 3 on the release 2.0 layout*
   * - J12
     - The handshake flops sit in chain 13, the longest, so the flag joins another chain. Its inversion changes that chain's polarity, so the scan shift check fails unless the chain list is written again.
     - medium
     - The stage joins the flag to chain 14 (1,247 to 1,248 flops, so the shift count stays 1,248) and writes the new chain list, which goes to integration with the views.
     - scan shift check on the ECO netlist: passes with the new list, fails with release 2.0's
   * - J13
     - Hold at FF without the new wires: +26.0 ps into the flag's scan input and +21.0 ps out of it, at least +38.5 ps on the new functional paths. Setup at SS at least +223.5 ps.
     - none
     - None needed.
     - sign-off on the routed ECO layout: +23.1 ps into the flag's scan input and +28.7 ps out of it at FF, +43.2 ps into its D, and +210.3 ps of setup at SS into ``req`` (run record *ECO 3 on the release 2.0 layout*)
   * - J14
     - The flag's clock comes from ``clknet_leaf_95_clk_core``, the FSM's ungated leaf, which grows from 9 to 10 sinks. Its reset term is the buffered net after the synchronizer's test mux. Every SE net near the flag carries the true scan enable.
     - none
     - None needed.
     - review's netlist trace; sign-off's clock checks on the ECO layout
   * - J15
     - A metal-only change must reroute the tie nets it cuts, cannot add an antenna diode, must keep off the reserved M7 tracks and must except the spares it uses in the frozen check.
     - low
     - Both tie nets are among the rerouted nets. The kit has no antenna rules. The frozen check keeps the base layers (cells and places) and needs no exception for rewired spares.
     - sign-off's frozen and goals checks, the M7 check on the ECO layout

The ninth round reviewed the plan for the 1.6 GHz grade (run record *Release
2.1 at 625 ps*) before the RTL decision. The reviewer was given the
requirements, the specification, the interface, that run record, sign-off's
endpoint tables of release 2.1 at 625 ps and of the two flow attempts, and
the routed layouts of both attempts. Every figure below was recounted from
those tables or from the project's own checks on the attempts' layouts and
netlists (Vt, fanout, hold census, and the stage-fill check at 680 ps on both attempts).
Attempt 2's sign-off timing finished during the round and is used here.
Sign-off's other checks were not run on either attempt.

.. list-table:: Ninth review: the 1.6 GHz grade
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The plan tests the normalizer split against 375 ps only, and neither attempt was checked for stage fill. One layout serves both grades and a path's delay does not depend on the period, so the 1.47 GHz grade's 408 ps bar is the one that binds. On attempt 1 every computing stage passes 408 ps, the shortest being p08 at 485.4 ps (71.4% of 680 ps). Its normalizer stages fill 485 to 554 ps, not the 530 to 600 ps quoted, which are release 2.1's. On attempt 2 the shortest is p07 at 476.6 ps (70.1%). A split stage would still fall under 280 ps, so the decision stands.
     - low
     - The plan gives 408 ps as the binding bar and quotes the fill of the chosen layout. The stage-fill check runs at both periods on that layout before the RTL decision is final.
     - ``make check-stage-fill`` (625 and 680); the review's runs at 680 ps pass on both attempts
   * - K2
     - The plan does not mention the 1.47 GHz grade. On the same layout, setup at 680 ps is setup at 625 ps plus 55 ps, and hold does not change, because the crossing and reset bounds only grow to 680 ps. Attempt 2 should therefore give about +71 ps of setup at 680 ps, but this has not been run.
     - low
     - The plan states that both grades are signed off on one layout and that the 680 ps run is part of the decision.
     - ``make signoff-1470`` on attempt 2's layout, still to be run
   * - K3
     - The plan says that attempt 1 closed setup and hold at 625 ps and bases the RTL decision on it. However, both attempts were run in sign-off with ``--only slack,electrical``. Crossings, clocks (tree slew, port skew), power, IR, grid, routing, DRC, LVS, equivalence and the gate-level benches were not run at 625 ps on either attempt.
     - medium
     - The run record states which checks ran. The RTL stays as release 2.1's only after a full sign-off of attempt 2's layout at both grades.
     - ``make signoff`` on attempt 2's layout, still to be run
   * - K4
     - Power and IR at the faster clock are not in the plan. Dynamic power rises by 680/625, that is 8.8%. Release 2.1 drew 148.7 mW in sign-off at 680 ps with a drop of 1.71% and 1.50%, which scales to about 159 mW and 1.8% at 625 ps against 3%, with the further 36 mW of the SRAMs held fixed. Attempt 1's 8,900 extra SLVT cells (23,614 against 14,718) add leakage on top of this.
     - low
     - The plan records power and static drop at 625 ps and marks them as estimates, because the SRAM model is typical only.
     - sign-off's power and IR checks in ``make signoff-1600`` on attempt 2, still to be run
   * - K5
     - The SRAM figures rest on the typical-only view, but the plan does not mark them as estimates. These are the read path (+94.6 ps on attempt 1, +90.6 ps on attempt 2) and the worst hold of both attempts at FF, which is at an SRAM data pin (``wr_word[109]`` into ``u_bank1.u_ram/wd_in[109]`` at +6.7 ps, and ``wd_in[15]`` at +5.8 ps). The SRAM inputs are clocked 45 ps early, and at 625 ps they are tighter than the read path. The plan leaves them out (``addr_in`` at +38.4 ps on release 2.1, +91.2 ps on attempt 1 and +88.6 ps on attempt 2).
     - medium
     - The SRAM row gives both sides and marks every SRAM figure as an estimate. The hold column names the SRAM pin.
     - sign-off's setup at SS and hold at FF (estimates). A real SRAM model is covered by reasoning only.
   * - K6
     - Clock-gate enables at 625 ps: the worst is +33.5 ps on release 2.1 (bank gate from ``wr_addr[1]``), +62.1 ps on attempt 1 (seam gate) and +57.9 ps on attempt 2 (bank gate from ``in_addr[2]``).
     - none
     - None needed.
     - sign-off's setup at SS
   * - K7
     - Several figures are misquoted. The lanes' stages are said to close within 4 ps of each other, but the quoted +15.4 to +28.2 ps span 12.8 ps. Only prod, mul and sum lie within 3.6 ps of each other, so the decision still holds. The worst path of attempt 1 starts at ``be_active[30]``, not ``[29]`` (that is release 2.1's). The +60.8 ps on ``hb_ready`` is attempt 1's, while release 2.1 at 625 ps has +30.3 ps. The ``iq_data`` +0.7 ps comes from the flow's timer, and sign-off gives +1.1 ps. Attempt 2's setup and hold are promised "below" but never given.
     - low
     - Correct the figures. Add attempt 2: setup +16.4 ps at SS (``p05_pix`` to ``p06_sr``), hold +24.7 ps at SS and +5.8 ps at FF, worst output ``hb_ready`` +78.3 ps, worst input ``hb_data[16]`` +31.9 ps.
     - review's recount of sign-off's endpoint tables
   * - K8
     - Hold does not depend on the period. Release 2.1 keeps +3.8 ps at FF and +20.9 ps at SS at both periods. Attempt 1 gives +6.7 ps and +24.3 ps, and attempt 2 gives +5.8 ps and +24.7 ps. Hold in the shift mode is the same at FF.
     - none
     - None needed.
     - sign-off's hold checks, func and shift, SS and FF
   * - K9
     - The crossing and reset bounds follow one ``clk_core`` period, 625 ps. The worst crossing is +355.1 ps on release 2.1, +378.3 ps on attempt 1 and +381.7 ps on attempt 2. In the shift mode ``core_rst_n`` reaches its registers with +108.0 ps and +112.1 ps to spare. The five-period capture bound (3.1 ns) stays far under the 20 ns ring period.
     - none
     - None needed.
     - sign-off's slack checks; its crossings check is part of K3
   * - K10
     - Attempt 2 changes every flop's master at the scan swap and raises the hold buffers on scan inputs from 77 to 199. Sign-off times the shift mode, but neither attempt had a shift simulation through every chain.
     - low
     - Run the scan shift check on attempt 2's netlist before it is chosen.
     - ``make check-scan`` on attempt 2, still to be run
   * - K11
     - The port budgets stay in picoseconds. The worst input is +1.1 ps on release 2.1, +17.7 ps on attempt 1 and +31.9 ps on attempt 2. The worst output is +30.3, +60.8 and +78.3 ps. At 680 ps each of these gains 55 ps. Port-register skew on release 2.1 at 625 ps is 18.7 ps against 30 ps.
     - none
     - None needed.
     - sign-off's port slack and clock checks (the latter on attempt 2 as part of K3)
   * - K12
     - Attempt 1 leaves 0.92 points of the SLVT budget (23,614 of 87,201 cells), about 800 cells for any later repair or ECO. Attempt 2 uses 19.68% (16,933 of 86,023) and keeps 19,611 flops LVT, as the specification's floorplan asks. Only its 164 spare flops stay RVT.
     - none
     - None needed. Attempt 2 is the right base.
     - ``make check-vt``
   * - K13
     - The RTL does not change, so the latency from the drain-bank read to the output stays at exactly 35 cycles. Clones and hold buffers add no register stage.
     - none
     - None needed.
     - ``make check-latency``; sign-off's gate-level benches (part of K3)
   * - K14
     - D stays 6 and the seam buffer 6 words, so the rule that every write of frame n below address 256-D lands before the first read of frame n+1 is unchanged. A seventh lane stage would also need D = 7 and a seventh seam word in every lane.
     - none
     - None needed.
     - by reasoning; ``gaps`` bench
   * - K15
     - Register fanout: on both attempts the check covers 515 registers, and the worst is the ``vld_rd_seam[3]`` clones with 29 leaf sinks against 32. The ``vld_drain_bank`` clone to ``p01_word`` has +68.3 ps on attempt 1.
     - none
     - None needed.
     - ``make check-fanout``
