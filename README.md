# cfp: blood-flow decorrelation processor

cfp turns clutter-filtered IQ samples of one beam group into a persistent flow
display blended into B-mode. Six SRAM-backed correlation lanes accumulate the
lag-one autocorrelation and the power of every pixel over an ensemble of 8 to
16 frames. A drain sequencer then feeds them, lane by lane, through a
normalizer (1 - |R1|/R0 on 18-bit mantissas), a contrast curve, a range sigma
filter and persistence. It is one flat ASAP7 block with 18 single-port
256x128 SRAMs, built for the two instances of the cart ultrasound SoC. One
layout serves two speed grades of `clk_core`: 1.6 GHz (625 ps), which it is
built for, and 1.47 GHz (680 ps).

![Release 3.1 by unit, SRAMs outlined, spare groups ringed](doc/layout_units.png)

Release 3.1 by unit (`make layout-picture`): SRAM rows at the north and south
edges, the six lanes between and along them, the back end at the east, and the
80 spare-cell groups ringed in green.

## Targets

The figures are those of the recording run, `make signoff` on a clean
checkout of `4c7bdb3` with an empty build folder (run record *Release 3.1*).
Every SRAM figure rests on the typical-only SRAM model and is an estimate.

| target | specification | 1.6 GHz, 625 ps | 1.47 GHz, 680 ps | from |
|---|---|---|---|---|
| verdict | SIGNOFF PASS | PASS, 28 checks | PASS, 28 checks | `signoff run` |
| setup, SS, 5% OCV, 20 ps uncertainty | at least 0 | +12.7 ps func, +109.6 ps shift | +67.7 ps func, +164.6 ps shift | sign-off slack |
| hold, SS, TT and FF, 8 ps uncertainty | at least 0, the flow aims at 3 ps | +7.3 ps (FF, at a scan input) | +7.3 ps | sign-off slack |
| stage fill, p06 to p35 at SS | at least 60% of the period | every stage at least 375 ps | every stage at least 408 ps | stage-fill check |
| latency, rate | exactly 35 cycles, 256 cycles a frame | 35, 256 | 35, 256 | latency check, bench |
| outline, pins, LEF | release 1.2's | unchanged, LEF equal to release 1.2's | the same layout | sign-off size, floorplan check, `make views` |
| size | about 85,000 cells | 76,450 synthesized, 85,928 placed with 1,600 spares | the same layout | sign-off size, placement |
| SLVT share | at most 28% | 19.26% | the same layout | Vt check |
| signal layers | M1 to M7, every third M7 track free | met | met | M7 and floorplan checks |
| fanout of rotation, frame index, valid | at most 32 | 29 | 29 | fanout check |
| static IR drop, 2.0 mW a SRAM on top | at most 3% a rail | 2.10% | 1.94% | sign-off ir (estimate) |
| power on the workload | estimated 115 mW | 161.3 mW, 1,476 nJ | 151.8 mW, 1,505 nJ | sign-off power (estimate) |
| scan | 16 chains on clk_core, 1 on ring_clk | all 17 shift, 1,249 to 1,250 and 203 flops | the same layout | scan shift check |
| coverage | 90% of lines and branches | 99.1%, 96.7% | 99.1%, 96.7% | sign-off coverage |
| mutants | 85% of all, 70% of control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | sign-off mutants |
| DRC, LVS, routing | none | 0 violations, passed | the same layout | sign-off drc, lvs, routing |

## Status

Release 3.1 is commit `072318e`. Both grades are signed off on one layout.
On a clean checkout of `4c7bdb3` with an empty build folder, `make signoff`
gave `SIGNOFF PASS cfp_1600: 28 passed` and `SIGNOFF PASS cfp: 28 passed`
and passed every own check (stage fill at both periods), every bench run and
the mutants of the fresh-acknowledge flag. The commits from there to
`072318e` add CI checks, records and documents, which the flow does not
read. At `072318e`, `signoff run --release` gave `SIGNOFF PASS cfp_1600: 29
passed` and `SIGNOFF PASS cfp: 29 passed` (not applicable: frozen, antenna,
rebuilt, levels, faults). `signoff lock` passes and `signoff/pending` is
empty. CI (`.ci/run`, which calls `make ci`) printed "8 passed, 0 failed"
and "ci time: 1295 s" on a fresh clone of `d3f8c43` with an empty `HOME`,
the scan shift taking 515 s of it, and "8 passed, 0 failed" in 1172 s on one
of `a3d0c53`. The commits after `072318e` change documents and records, and
add the history FIFO run to the four-state bench runs.

Release 3.1 mends `hb_ready`, which alternated with 63 entries in the
history FIFO and no beat offered, because its next state counted a high
`hb_ready` as a beat taken. It now counts `hb_valid & hb_ready`, and the
history FIFO bench (`benches/cfp_history_fifo_tb.sv`, in `make benches`)
fails on release 3.0's RTL and passes on this one. The change went through a
new layout of release 3.0's slot. The routed repair now aims at 7 ps of
setup on its own extraction, so that the flow's final report, which reads
slower, also shows setup met (run record *Release 3.1*).

CI's flow lane also checks the routed layout's scan chains (`ci-scan`: a
random pattern through all 17 chains, each chain's output and, in the last
16 cycles, every listed flop in order) and its supply connections
(`ci-supply`: VDD and VSS each in one piece, and every supply pin of the
215,856 instances, the 18 SRAMs among them, on its net). `make
ci-checks-spoilt`, outside `make ci` because it takes about 20 minutes,
passes only when every spoilt chain list, netlist and database fails its
check (run record *Scan chains and supply connections in CI*).

The metal-only ECO stage (`make eco`) is not part of `make signoff` or CI.
In its present form it has not run on a released layout; its ECO 3 form ran
at `b4aa2b5` (release 2.1). This release needed no ECO.

Open or limited:

- The views' model check compares each figure with sign-off's endpoint of
  worst slack at the port only. On release 3.0 that failed one correct
  figure (`ring_load` hold at FF); on this layout it passes, and it can fail
  that way again on another layout.
- The metal-only ECO stage handles register data only, a changed clock-gate
  enable stops it, and it has no step for a spare buffer on a hold path.
- No sign-off figure of the SRAMs is more than an estimate: their model is
  typical only.
- The flow's extraction still reads hold up to 5.5 ps optimistically on
  paths whose clocks part near the root; the 8 ps hold margin carries it.
  Its final report reads setup up to 6.9 ps pessimistically, which the
  routed repair's 7 ps setup margin covers.
- 942 hold buffers, 217 of them on scan inputs and 150 on ports.
- The static drop rose from 1.61% (release 3.0) to 2.10% on VSS at 625 ps,
  at clock buffers at the west end of a row beside an SRAM column. It is
  within the 3% limit, and the cause was not analysed. The rail segments in
  the SRAM channels reach the grid through a single via stack (1,595 of
  2,304 on VDD and 1,600 of 2,311 on VSS, counted on the first CI layout of
  the new checks, whose grid is the same).
- `iq_ready` after a held first beat alternates while no beat is offered, as
  the interface specifies (section Held first beat) and the release bench
  checks, so it was left as it is.
- The first fetch after every core reset can take a second round trip, and
  with `test_mode` high a load before a short reset's release can still miss
  the first group (10 of 10,944 review cases). A two-ring-cycle rhythm of the
  handshake can form after a short core reset. Every load is taken whole.
- Sign-off's mutant 21 (a seam write in a group's last frame) survives its
  count; `make check-gates` catches it. The shadow-stability assertion is
  outside sign-off's mutant benches. No ATPG is run, scan capture is not
  simulated, and the ring-reset mask's input is untestable by scan.
- The loads-around run on the routed netlist (`make netlist-around`, 0 late
  loads and 0 older first groups at 8, 20 and 40 cycles on 3.1) checks the
  ports only, takes about 40 minutes and is not part of `make signoff` or
  CI. The configuration capture rests on the clock ratio, which the
  constraints cannot express.
- Two limits of the specification look wrong and are kept as written: the
  scan ports have budgets in the shift mode only while sign-off's func mode
  asks for an entry (recorded as [0.0, 0.01]), and `[power.macro_mw]` adds
  2.0 mW a SRAM on top of the SRAM power that the Liberty already gives.

Release history, and how to rebuild each release, is in `runs/releases.rst`.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command of CI, in two lanes side by side: sign-off's function checks, and the flow at 625 ps through detailed routing with early sign-off of the placed layout, the floorplan, flow, M7, supply, equivalence and scan checks; each step's time and the total are printed |
| `make ci-checks-spoilt` | the CI scan and supply checks on spoilt inputs, each of which must fail |
| `make signoff` | the layout, `signoff run` of `signoff/cfp_1600.toml` (625 ps) and `signoff/cfp.toml` (680 ps) on it (options in `SIGNOFF_ARGS`), the own checks, every bench run and the mutants of the handshake's fresh-acknowledge flag; any miss fails it |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | synthesis and the layout flow, one stage database each |
| `make checks` | the own checks on the final layout: latency, clock-gate windows, four-state reset, stage fill at 625 and 680 ps, Vt mix, M7 reservation, fanout, scan shift, floorplan and spare cells |
| `make benches`, `make handshake-mutants` | every bench run on `rtl/`, and the mutants of the fresh-acknowledge flag |
| `make paths` | sign-off's endpoints below +30 ps summed by unit and pipeline stage, with what limits the worst paths |
| `make views`, `make two-copies` | the hand-off views (GDS, LEF equal to release 1.2's, Liberty at SS and FF, netlist, SPEF, SDC for each mode and grade) checked against sign-off's run, and the flat timing of two copies |
| `make eco ECO_PATCH=FILE ECO_START_SHA256=FILE ECO_NAME=NAME` | a metal-only change on the released layout from its spare cells, with the cone derived from synthesis, and its proof |
| `make lint`, `make bench`, `make model` | Verilator's warnings, the testbench runs, the model's self-checks |
The project needs the installed `signoff` command, which is its sign-off, and
the tools listed with their versions in `tools/README.rst`: the synthesis,
place-and-route, simulation and equivalence programs, OpenROAD-flow-scripts
with its ASAP7 platform, OpenROAD, Verilator, Icarus Verilog and Python 3.11.
A stage is redone only when the content of its inputs changes. `build/` may
be a link to a cache folder.

## Documents

- `doc/specification.rst`: the specification, with the pipeline, floorplan, clocking and metal-only ECOs.
- `doc/interface.rst`: ports, registers, resets and the outcome of colliding requests.
- `doc/integration.rst`: what chip integration needs, and the hand-off views.
- `doc/design_review.rst`: the review rounds.
- `runs/index.rst`: every run that decided something, with its record.
