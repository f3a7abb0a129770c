# cfp: blood-flow decorrelation processor

cfp turns clutter-filtered IQ samples of one beam group into a persistent flow
display blended into B-mode. Six SRAM-backed correlation lanes accumulate the
lag-one autocorrelation and the power of every pixel over an ensemble of 8 to
16 frames. A drain sequencer then feeds them, lane by lane, through a
normalizer (1 - |R1|/R0 on 18-bit mantissas), a contrast curve, a range sigma
filter and persistence. It is one flat ASAP7 block at 1.47 GHz with 18
single-port 256x128 SRAMs, built for the two instances of the cart ultrasound
SoC.

![Layout by unit, spare groups ringed](doc/layout_units.png)

The picture shows the layout of release 2.0, whose cells and places release
2.1 keeps, by unit, SRAMs outlined and the 80 spare-cell groups ringed in green: SRAM rows at the north and south edges,
the six lanes in the band between them and along the rows, and the back end
at the east (`make layout-picture`, `flow/layout_units.py`).

## Release 2.1

Release 2.1 is release 2.0's layout with ECO 3, the first metal-only change.
After a core reset shorter than about two ring cycles, a `ring_load` made
before or during the reset used to reach only the second transfer, so the
first group after the reset could run on the older configuration (*Design
review*, sixth round, H1). The core now keeps one flag, `ack_fresh`, that
tells a fresh acknowledge from one of a request made before the reset, and
takes nothing from the latter. A load at any ring edge before the release now
reaches the first group after it, and the first fetch after a core reset can
take a second round trip, so a load reaches the core within ten ring cycles
of the later of its edge and the release (*cfp interface*, sections Transfer
to the core and Resets).

The change is built only from five spare cells of release 2.0 (a scan flop,
an INV, an AO32 and two OA21 of groups 70 and 71). No cell is added, removed,
resized or moved, fill is unchanged, and incremental routing took up exactly
the 17 nets whose pins changed. `rtl/` stays release 2.0's and is locked.
The change is `eco/eco3.patch` on a copy of it, and its cone in the spare mix
is `eco/eco3_cone.json`, which sign-off proves against the synthesized
patched RTL (`runs/eco3_stage.rst`, `runs/eco3_benches.rst`).

![ECO 3: the five spares (red) and the new wires](doc/eco3_cells.png)

The sign-off figures below are those of the release run on the ECO layout,
`signoff run signoff/cfp_eco3.toml --release` on a clean checkout of commit
`b4aa2b5`. Every one of its 96 figures but the simulation time equals the
recording run's. The own checks and bench figures are those of the recording
run, `make signoff` on a clean checkout of `e9d3c88` (`runs/release_2_1.rst`).
SRAM timing and power rest on the typical-only SRAM model, so every figure
that involves an SRAM is an estimate.

| target | specification | result | from |
|---|---|---|---|
| ECO: cells added, removed, resized, moved | 0 each, set before the layout run | 0, 0, 0, 0 | sign-off frozen, goals |
| ECO: nets rerouted | at most the 17 that the cone report predicts | 17 | sign-off frozen, goals |
| ECO: base layers, ports, pins, pin order, outline | unchanged from release 2.0 | 0 changes | sign-off frozen |
| first group after a short core reset | runs on a load made before the release | 0 older first groups at 8, 20 and 40 cycles on the patched RTL and on the ECO netlist (15, 14 and 9 on release 2.0) | `make eco3-benches`, `make eco3-netlist-around` |
| clock | clk_core 680 ps, ring 20 ns, shift 10 ns | met in both modes | sign-off slack |
| setup, SS with 5% OCV and 20 ps uncertainty | at least 0 | +12.4 ps (func), +157.0 ps (shift); +210.3 ps into `req` after the change | sign-off slack |
| hold, SS, TT and FF, 8 ps uncertainty | at least 0, the flow's 3 ps aimed at | +3.8 ps (FF, both modes), release 2.0's path; the new flop +23.1 ps in and +28.7 ps out | sign-off slack |
| outline, pins | release 1.2's | unchanged, LEF equal to release 1.2's | sign-off frozen, `make eco3-views` |
| size | about 85,000 cells | 74,652 synthesized, 83,106 placed of which 1,600 spares (5 used) | sign-off size, placement |
| signal layers | M1 to M7, every third M7 track free | met | M7 check, floorplan check |
| SLVT share | at most 28% | 17.71% | Vt check |
| static IR drop | at most 3% a rail, 2.0 mW a SRAM on top | 1.71% VDD, 1.49% VSS | sign-off ir (estimate) |
| latency | exactly 35 cycles | 35 | latency check |
| scan | 16 chains on clk_core, 1 on ring_clk | all 17 shift, 1,246 to 1,248 and 203 flops, the flag in chain 14 | scan shift check |
| coverage | 90% of lines and branches | 99.1%, 96.7% | sign-off coverage |
| mutants | at least 85% (all), 70% (control) | 29 of 30, 20 of 20; the new logic's 12 of 12 | sign-off mutants, `make eco3-mutants` |
| DRC, LVS | none | 0 router violations, DRC and LVS passed | sign-off routing, drc, lvs |
| power | estimated 115 mW on the workload | 148.7 mW with the SRAM allowance, over a workload 120 ns longer than release 2.0's (149.9 mW) | sign-off power (estimate) |

## Status

Release 2.1 is commit `b4aa2b5`. Signed off: on a clean checkout with an
empty build folder, `make signoff` gave `SIGNOFF PASS cfp: 28 passed` and
`SIGNOFF PASS cfp_eco3: 29 passed` and passed every own check on the ECO
layout, every bench run and the new logic's mutants on ECO 3's RTL.
`signoff run signoff/cfp_eco3.toml --release` at `b4aa2b5` gave `SIGNOFF
PASS cfp_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults`,
with the frozen layout and its goals, timing in both modes at SS, TT and FF,
RTL and netlist equivalence, gate simulation, benches, coverage, mutants,
power, IR drop, routing, DRC, LVS and the recorded figures. The views of the
ECO layout have release 1.2's LEF, and their Liberty is within 0.87 ps of
release 2.0's (`make eco3-liberty`). `signoff/pending` is empty, and `signoff
lock` passes. CI (`.ci/run`, which calls `make ci`) passed 7 of 7 steps in
1,223 s on a fresh clone of `b70f7ef` with an empty `HOME` on an idle
machine, and in 1,147 s on one of `c0e442b` (`runs/release_2_1.rst`).

Open or limited:

- The released cone of ECO 3 is written by hand in the spare mix. The stage
  can now derive a cone from synthesis and map it onto the mix (`make
  eco3-derived`): on ECO 3 it gives 4 spare gates and the flop on 16 nets,
  as small as the hand-written cone, proved equal to release 2.1's netlist
  and passing six of sign-off's checks, but it was not taken through a
  release run (`runs/eco3_derived.rst`). The derivation handles register
  data only (a changed clock-gate enable stops it), and neither it nor
  `make derive-check` is part of `make signoff` or CI. The stage has no step
  that puts a spare buffer on a hold path.
- The strict loads-around run on the ECO netlist (`make eco3-netlist-around`,
  0 older first groups at 8, 20 and 40 cycles) takes about 40 minutes a length
  and is not part of `make signoff` or CI. It checks the ports only.
- The first fetch after every core reset can take a second round trip,
  about 60 ns more on average, because the core cannot tell a fresh
  acknowledge from a stale one without it.
- A two-ring-cycle rhythm of the handshake can still form after a short core
  reset and persist until a longer reset (*Design review*, sixth round, H9,
  and eighth round, J6). Every load is taken whole and in order.
- With `test_mode` high the core reset bypasses its synchronizer, and a load
  before the release can still miss the first group (10 of 10,944 cases in
  the review's sweep).
- The loads-around-reset run is not among sign-off's extra benches, since
  its vectors are written at build time. `make signoff` runs it.
- Sign-off's mutant 21 survives: a seam-buffer write in the last frame of a
  group that no port can show. `make check-gates` catches it through the
  seam clock gates, but sign-off's mutant count cannot see that check.
- The configuration capture relies on the clocks: the shadow can change one
  `ring_clk` cycle after a rising acknowledge, and the core takes it within
  five `clk_core` cycles and 680 ps, 4.1 ns against 20 ns. The timing
  constraints cannot express that rule.
- The shadow-stability assertion reads the RTL hierarchy and is built only by
  make. Sign-off builds its mutant benches on a flattened netlist without it.
- In test mode the ring-reset mask is held open, so both stuck-at faults on
  its synchronizer input are untestable by scan. No ATPG is run.
- The flow's extraction reads about 9% more wire capacitance than sign-off's,
  so the flow's hold is optimistic by up to 4.4 ps; the 8 ps margin carries it.
- The SRAM clock leads spread around their 45 ps target, `vld_drain_bank` is
  not gated, SRAM figures are estimates, and only the R0 and MX orientations
  are allowed.
- Two limits of the specification look wrong and are kept as written: the
  scan ports have budgets in the shift mode only while sign-off's func mode
  asks for an entry (recorded as [0.0, 0.01]), and `[power.macro_mw]` adds
  2.0 mW a SRAM on top of the SRAM power that the Liberty already gives.

Earlier releases and how to rebuild them are listed in `runs/releases.rst`.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command of CI, in two lanes side by side: sign-off's function checks with mutants on ECO 3's RTL, and the flow through detailed routing with early sign-off of the placed layout, the floorplan, flow, M7 and equivalence checks, and the ECO 3 stage with sign-off's frozen check |
| `make signoff` | release 2.0's layout and ECO 3 on it, `signoff run` of `signoff/cfp.toml` and `signoff/cfp_eco3.toml` (options in `SIGNOFF_ARGS`), the own checks on the ECO layout, every bench run and the new logic's mutants on ECO 3's RTL; any miss fails it |
| `make eco3`, `make eco3-map` | the metal-only ECO 3 on release 2.0's routed database: hash check, spare mapping, edits, incremental routing, fill, GDS |
| `make eco3-checks`, `make eco3-benches`, `make eco3-mutants` | the own checks on the ECO layout; every bench run and the new logic's mutants on ECO 3's RTL |
| `make eco3-derive`, `make eco3-derived`, `make eco3-derived-signoff` | ECO 3's cone derived from synthesis and covered with the spare mix, then mapped, routed and proved equal to release 2.1's netlist in `build/eco3_derived`, and a part of sign-off on that layout (not the release's form) |
| `make derive-check` | the same derivation, mapping, routing and proof on a second change that is never released (`eco/derive_check.patch`, a saturating ring load counter) |
| `make eco3-views`, `make eco3-liberty`, `make eco3-two-copies` | the hand-off views of the ECO layout, its Liberty against release 2.0's, and the flat timing of two copies |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | synthesis and the layout flow, one stage database each |
| `make checks` | the own checks on the final layout: latency, clock-gate windows, four-state reset, stage fill, Vt mix, M7 reservation, fanout, scan shift, floorplan and spare cells |
| `make lint` | Verilator's full warning set over the RTL |
| `make benches` | every bench run on `rtl/` (or the copy that `BENCH_RTL` names): release and reset-order runs from zeros, 16 random starts and unknown values, the handshake at six reset lengths, stale acknowledge, loads around a short reset and fetch reset; on `rtl/` the loads-around run fails, as release 2.0 does not meet ECO 3's outcome |
| `make bench`, `make bench-NAME` | every testbench run in Verilator, or one |
| `make model` | the reference model's self-checks and the generated files' checks |
| `make release-equiv` | the equivalence of the synthesized netlist of `rtl/` with release 1.4's RTL |
| `make views` | the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, one SDC for each mode), checked against sign-off's run on the same layout, with a LEF equal to release 1.2's |
| `make layout-picture` | the picture of the layout by unit, with the spare groups |
| `make hold-census` | the hold buffers of the routed netlist by path class |
| `make eco ECO_PATCH=FILE` | a functional ECO on the routed database: patched RTL, synthesized difference, cone copy, placement in gaps, incremental routing, fill and GDS |

The project needs the installed `signoff` command, which is its sign-off, and
the tools listed with their versions in `tools/README.rst`: the synthesis,
place-and-route, simulation and equivalence programs, OpenROAD-flow-scripts
with its ASAP7 platform, OpenROAD, Verilator, Icarus Verilog and Python 3.11.
A stage is redone only when the content of its inputs changes. `build/` may
be a link to a cache folder.

## Documents

- `doc/specification.rst`: the specification, with the floorplan, the spare cells and clocking.
- `doc/interface.rst`: ports, registers, resets and the outcome of colliding requests.
- `doc/integration.rst`: what chip integration needs, and the hand-off views.
- `doc/design_review.rst`: the review table.
- `runs/index.rst`: every run that decided something, with its record.
