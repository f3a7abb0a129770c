# cfp: blood-flow decorrelation processor

cfp turns clutter-filtered IQ samples of one beam group into a persistent flow
display blended into B-mode. Six SRAM-backed correlation lanes accumulate the
lag-one autocorrelation and the power of every pixel over an ensemble of 8 to
16 frames. A drain sequencer then feeds them, lane by lane, through a
normalizer (1 - |R1|/R0 on 18-bit mantissas), a contrast curve, a range sigma
filter and persistence. It is one flat ASAP7 block at 1.47 GHz with 18
single-port 256x128 SRAMs, built for the two instances of the cart ultrasound
SoC.

![Layout by unit](doc/layout_units.png)

The picture shows the layout of release 1.3 by unit, SRAMs outlined: SRAM rows
at the north and south edges, the six lanes in the band between them and along
the rows, and the back end at the east. `flow/layout_units.py` draws it
(`make layout-picture`); `doc/layout.png` shows the wiring of release 1.2's
layout (`flow/picture.tcl`). Releases 1.3 and 1.4 keep that layout but for
the cells and wires of their ECOs.

![ECO 2 cells and wires](doc/eco2_cells.png)

Release 1.4 is functional ECO 2 on release 1.3's routed layout (*cfp:
blood-flow decorrelation processor*, section Functional ECO 2). The picture
shows all it changed, 8 um around it: eight new cells in red that give five
registers of the configuration handshake and the shadow's clock-gate enable
their new next state, the places of the eight swept cells, and the wires of
the nets that gained or lost a pin (`make eco2-picture`, `eco/picture.py`).
`doc/eco1_cells.png` shows ECO 1's change in the same way.

## Targets and results

Release 1.4 is commit `61dc3fd` (`runs/release_1_4.rst`). On a clean
checkout with an empty build folder, `make signoff` (the three sign-off
configurations and every own check on the ECO 2 layout) passed at commit
`c37ad48`; the commits from there to `61dc3fd` change only records, notes,
the cone report target and the CI target's count of its steps. `make views`
and `signoff run signoff/cfp_eco2.toml --release` passed at `61dc3fd`. Later
commits add records, notes and one bench run that sign-off does not make
(`make eco2-handshake-around`).

Release 1.4 fixes the configuration handshake after a short core reset. Up to
release 1.3 a core reset of under about two `ring_clk` cycles could leave
request and acknowledge in a rhythm of two ring cycles in which the ring never
loaded the shadow, so every later `ring_load` was lost, and release 1.3 asked
the SoC for a core reset of four ring cycles to avoid it. The core now raises a
request only while it sees the acknowledge low, and the ring loads the shadow
on any edge after one that saw the request low. The core reset's minimum is 8
`clk_core` cycles again (*cfp interface*, section Resets). In test mode the
ring-reset mask of ECO 1 is held open, so the core's shadow decision depends
on scan registers alone. `rtl/`, ECO 1's patch and its stage stay as
released and rebuild release 1.3's DEF byte for byte; the change is
`eco2/rtl.patch`, applied after ECO 1's, and the ECO 2 stage (`make
eco2-final`) checks release 1.3's DEF hash, copies the new cones into the
routed database with every released cell locked, and reroutes 41 nets
(`runs/eco2_stage.rst`).

The figures below come from the release run of release 1.4 on the layout
that `make eco2-final` builds from commit `61dc3fd`, which gave

    SIGNOFF PASS cfp_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the frozen check judged against release 1.3's layout, and every own
check passing on the ECO 2 layout. The layouts of releases 1.2 and 1.3 pass
their own sign-off (`signoff/cfp.toml`, `signoff/cfp_eco1.toml`) unchanged.
SRAM timing and power rest on the typical-only SRAM model, so every figure
that involves an SRAM is an estimate.

| ECO target | goal, set before the layout run | result | from |
|---|---|---|---|
| cells added | at most 8 | 8 (two OA331, OA21, AO32, AND4, AND3, two AO21) | sign-off frozen, goals |
| cells removed | at most 8 | 8 (the gates they replace, ECO 1's two among them) | sign-off frozen, goals |
| cells resized, moved | 0 | 0 | sign-off frozen, goals |
| nets rerouted | at most 41 | 41 | sign-off frozen, goals |
| frozen | ports, pins, pin order, outline, placement, clock tree | unchanged but the eight swept cells | sign-off frozen |
| new flops | none needed | none, so every scan chain keeps its length | cone patch, scan shift check |

| target | specification | result | from |
|---|---|---|---|
| clock | clk_core 680 ps, ring 20 ns, shift 10 ns | met in both modes | sign-off slack |
| setup, SS with 5% OCV and 20 ps uncertainty | at least 0 | +14.7 ps (func), as release 1.3 | sign-off slack |
| hold, SS, TT and FF, 8 ps uncertainty | at least 0 | +0.9 ps (FF), as release 1.3 | sign-off slack |
| new cones | at least 0 | setup +214.7 ps at SS, hold +43.5 ps at FF | `make eco2-cone-paths` (sign-off's rows) |
| clock-gating checks | at least 0 | met | sign-off slack |
| port budgets | IQ 270 ps, history 340 ps, output 310 ps, ring 8 ns | met | sign-off sdc, slack |
| outline | at most 65,974 um² | 303.912 x 217.080 um (65,973 um²), unchanged | sign-off goals, frozen |
| size | about 85,000 cells | 74,660 synthesized cells (ECO 2's RTL), 82,257 placed | sign-off size, Vt check |
| signal layers | M1 to M7, every third M7 track free | met | M7 check, floorplan check, sign-off routing |
| SLVT share | at most 28% | 16.15% | Vt check |
| static IR drop | at most 3% a rail, 2.0 mW a SRAM on top | 1.48% VDD, 1.64% VSS | sign-off ir (estimate) |
| latency | exactly 35 cycles | 35 for all 58,368 pixels of four runs | latency check |
| stage fill | every computing stage at least 408 ps | met | stage-fill check |
| fanout | at most 32 sinks | 29 | fanout check |
| throughput | 256 cycles per ensemble frame | 256 | bench figure `frame_cycles` |
| scan | 16 chains on clk_core, 1 on ring_clk | all 17 shift, lengths as release 1.3 | scan shift check |
| core reset minimum | 8 clk_core cycles | 8 (release 1.3: 8 clk_core and 4 ring_clk) | *cfp interface*, Resets |
| loads after a core reset | every load reaches the core | 0 lost of 240 phases at 8, 20, 40, 58, 80 and 118 cycles, and of 177 stale-acknowledge offsets; release 1.3 lost 14, 26 and 21 at 8, 20 and 40 | `runs/eco2_handshake.rst` |
| shadow stability | no change while the core takes it | 0 violations; 3 on the ring half of the fix alone | `runs/eco2_handshake.rst` |
| reset order | any order and overlap | every case of the reset-order bench passes; it fails with the mask removed | `runs/eco2_benches.rst` |
| random start | every RTL run passes | 224 of 224 from 16 seeds, 14 of 14 from unknown values | `runs/eco2_benches.rst` |
| ring reset in the first fetch | either outcome, later loads applied | 118 offsets, none failed | `runs/eco2_benches.rst` |
| mutants | at least 85% (all), 70% (control) | 29 of 30, 20 of 20; every mutant in the handshake caught | `runs/eco2_mutants.rst` |
| DRC, LVS | none | 0 router violations, DRC and LVS passed | sign-off routing, drc, lvs |
| power | estimated 115 mW on the workload | 149.9 mW with the SRAM allowance, as release 1.3 | sign-off power (estimate) |
| hold buffers | none planned | 1,031 (737 on scan inputs), as release 1.3 | hold census |

Release 1.3 (commit `9c96a52`, `runs/release_1_3.rst`) and release 1.2
(commit `6319472`, `runs/release_1_2.rst`) stay buildable from their own
commits: check one out into an empty folder, link or empty `build/`, and run
`make signoff` and `make views` there.

## Status

Signed off: the three whole sign-off runs pass, `cfp` on release 1.2's
layout, `cfp_eco1` on release 1.3's and `cfp_eco2` on release 1.4's, with
timing in both modes at SS, TT and FF, parasitics, electrical rules, clocks,
constraints, exceptions, crossings, structure, RTL and netlist equivalence,
gate simulation, bench, coverage, mutants, power, IR drop, placement, grid,
macros, routing, DRC, LVS, frozen and goals. `signoff/pending` is empty, and
`signoff lock` passes with the locked RTL, testbench and limits. The own
checks (latency, clock-gate windows, four-state reset, stage fill, Vt, M7,
fanout, scan shift, floorplan) and ECO 2's bench runs pass on the ECO 2
layout and RTL. CI (`.ci/run`, which calls `make ci`) passed 10 of 10 steps in
1,368 s on a fresh clone of `3b9cfae` and in 1,219 s on one of `ce4927a`,
each with an empty `HOME` on an idle machine; beside the closing run it took
1,810 s, over its 30-minute limit.

Open or limited:

- The configuration capture now relies on the clocks: after a short core
  reset the shadow can change one `ring_clk` cycle after a rising
  acknowledge, and the core takes it within five `clk_core` cycles and the
  crossing's 680 ps of that rise, 4.1 ns against 20 ns (*cfp interface*,
  section Transfer to the core). The timing constraints cannot express that
  rule; the handshake bench's stability assertion checks it in zero-delay
  runs only.
- After a core reset of under about two `ring_clk` cycles the first transfer
  can complete on the acknowledge of a request made before the reset, so a
  `ring_load` in the ring cycle before the reset or during it reaches only the
  second transfer, and the first group runs on the older value (design review
  H1). No load is late: `make eco2-handshake-around` puts loads at ring edges
  around resets of 8, 20 and 40 cycles, 480 cases a length, and finds none
  later than eight ring cycles (release 1.3's RTL: 21, 34 and 27). It accepts
  either value for every first group, so it would not catch an older first
  group where the interface asks for the new one. It is not part of
  `make signoff`.
- After such a reset the handshake can keep a two-ring-cycle rhythm until a
  ring reset or a core reset of about 58 cycles or more. Loads are taken
  whole and in order; the same run counts the rhythm still running in 29 to
  62 of its 480 cases a length (H9).
- The shadow-stability assertion reads the RTL's hierarchy and is built only
  by make. Sign-off builds its mutant benches on a flattened netlist without
  it, so a mutant that removes the core's wait for a low acknowledge would
  survive there; `make eco2-handshake` fails that change.
- In test mode the ring-reset mask is held open, so both stuck-at faults on
  its synchronizer input are untestable by scan. No ATPG is run.
- Sign-off does not time the path from `ring_rst_n` through the
  synchronizer's set arc to `shadow_take`; with the set arcs enabled it takes
  222.6 ps at SS (`make eco2-set-arc`), against the 2.7 ns that the mask needs.
- The ECO stage stops on a patch that adds a flop, because it does not stitch
  new flops into the scan chains. ECO 2 adds none.
- Sign-off counts the extra benches (reset order, handshake) under coverage
  and mutants only, not under its bench check, and not at a release. `make
  eco2-checks` (part of `make signoff`) runs them and fails on any miss.
- Mutant 21 survives, a seam-buffer write in the last frame of a group that
  no port can show (`runs/eco2_mutants.rst`).
- Hold at FF is +0.9 ps on a scan path between two seam-buffer entries, and
  +1.4 ps at an SRAM input, inside the flow's 3 ps margin. Neither ECO changed
  them.
- The SRAM clock leads spread from 21 to 51 ps around their 45 ps target
  (`runs/sram_clock_gates.rst`).
- RTL freeze is declared at commit `1dd841c`. Later changes carry their
  reasons: the crossing report, the power report for release 1.2's clock
  gates, and the two functional ECOs.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command of CI, in two lanes side by side: sign-off's function checks with mutants for the three configurations, and the flow through detailed routing, both ECO stages through GDS, early sign-off of the placed layout, and the floorplan, flow, M7 and equivalence checks |
| `make bench`, `make bench-NAME` | every testbench run in Verilator, or one |
| `make model` | the reference model's self-checks and the generated files' checks |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | synthesis and the layout flow, one stage database each |
| `make views` | the hand-off views from the ECO 2 layout (GDS, LEF, Liberty at SS and FF, netlist, SPEF, one SDC for each mode), checked against sign-off's run on the same layout, with a LEF equal to release 1.2's |
| `make layout-picture` | the picture of the layout by unit |
| `make two-copies` | the block's register-to-register paths read alone and in a top with two copies, from the views |
| `make hold-census` | the hold buffers of the routed netlist by path class |
| `make checks` | the own checks on release 1.2's layout: latency, clock-gate windows, stage fill, Vt mix, M7 reservation, fanout, scan shift, four-state reset and the floorplan |
| `make eco-final` | ECO 1 on the routed database of release 1.2: patched RTL, synthesized difference, cone copy, placement, routing, fill and GDS |
| `make eco-bench`, `make eco-bench-random`, `make eco-bench-unknown` | the twelve release runs and the two reset-order runs on the patched RTL, from zeros, from 16 random starts, from unknown values |
| `make eco-checks` | every own check on the ECO 1 layout and its RTL, with the three bench targets above |
| `make eco-picture` | the picture of the ECO's cells and wires |
| `make eco-handshake`, `make eco-fetch-reset` | on ECO 1's RTL, a load after a core reset of four ring cycles, and a ring reset during the first fetch after a core reset, each at every phase |
| `make eco-handshake-lengths`, `make eco-handshake-stale` | the handshake runs at six core reset lengths and the stale-acknowledge run, lost loads reported, on the RTL that `ECO_HANDSHAKE_RTL` selects |
| `make eco2-final` | ECO 2 on the routed database of release 1.3, in the same steps as ECO 1 |
| `make eco2-handshake-around`, `make eco-handshake-around` | loads at ring edges around a core reset of 8, 20 and 40 cycles, on ECO 2's RTL (must pass) or on the RTL that `ECO_HANDSHAKE_RTL` selects (late loads reported) |
| `make eco2-handshake`, `make eco2-fetch-reset` | on ECO 2's RTL, the handshake runs at 8, 20, 40, 58, 80 and 118 cycles and the stale-acknowledge run, each failing on a lost load or a stability miss, and the fetch-reset run |
| `make eco2-bench`, `make eco2-bench-random`, `make eco2-bench-unknown` | the release and reset-order runs on ECO 2's RTL from zeros, 16 random starts and unknown values |
| `make eco2-checks` | every own check on the ECO 2 layout and RTL, with the five ECO 2 bench targets above |
| `make eco2-picture`, `make eco2-cone-paths`, `make eco2-set-arc` | the picture of ECO 2's cells, the new cones' slacks from sign-off's timer, and the ring reset's set-arc path to `shadow_take` |
| `make eco-set-arc` | the ring reset's path through the synchronizer's set arc to `shadow_take`, after sign-off |
| `make signoff` | the whole flow and both ECOs from a clean checkout, then `signoff run` of `signoff/cfp.toml`, `signoff/cfp_eco1.toml` and `signoff/cfp_eco2.toml` (options in `SIGNOFF_ARGS`) and `make eco2-checks` |

The project needs the installed `signoff` command, which is its sign-off, and
the tools listed with their versions in `tools/README.rst`: the synthesis,
place-and-route, simulation and equivalence programs, OpenROAD-flow-scripts
with its ASAP7 platform, OpenROAD, Verilator, Icarus Verilog and Python 3.11.
A stage is redone only when the content of its inputs changes. `build/` may
be a link to a cache folder.

## Documents

- `doc/specification.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, registers, resets and the outcome of colliding requests.
- `doc/integration.rst`: what chip integration needs, and the hand-off views.
- `doc/design_review.rst`: the review table.
- `runs/index.rst`: every run that decided something, with its record.
