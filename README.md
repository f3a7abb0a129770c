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

![Release 3.0 by unit, SRAMs outlined, spare groups ringed](doc/layout_units.png)

Release 3.0 by unit (`make layout-picture`): SRAM rows at the north and south
edges, the six lanes between and along them, the back end at the east, and the
82 spare-cell groups ringed in green.

## Targets

The figures are those of the recording run, `make signoff` on a clean
checkout of `eb9f0c5` with an empty build folder (run record *Release 3.0*).
Every SRAM figure rests on the typical-only SRAM model and is an estimate.

| target | specification | 1.6 GHz, 625 ps | 1.47 GHz, 680 ps | from |
|---|---|---|---|---|
| verdict | SIGNOFF PASS | PASS, 28 checks | PASS, 28 checks | `signoff run` |
| setup, SS, 5% OCV, 20 ps uncertainty | at least 0 | +16.4 ps func, +112.1 ps shift | +71.4 ps func, +167.1 ps shift | sign-off slack |
| hold, SS, TT and FF, 8 ps uncertainty | at least 0, the flow aims at 3 ps | +5.8 ps (FF, at an SRAM write-data pin) | +5.8 ps | sign-off slack |
| stage fill, p06 to p35 at SS | at least 60% of the period | every stage at least 375 ps | every stage at least 408 ps | stage-fill check |
| latency, rate | exactly 35 cycles, 256 cycles a frame | 35, 256 | 35, 256 | latency check, bench |
| outline, pins, LEF | release 1.2's | unchanged, LEF equal to release 1.2's | the same layout | sign-off size, floorplan check, `make views` |
| size | about 85,000 cells | 76,346 synthesized, 86,023 placed with 1,640 spares | the same layout | sign-off size, placement |
| SLVT share | at most 28% | 19.68% | the same layout | Vt check |
| signal layers | M1 to M7, every third M7 track free | met | met | M7 and floorplan checks |
| fanout of rotation, frame index, valid | at most 32 | 29 | 29 | fanout check |
| static IR drop, 2.0 mW a SRAM on top | at most 3% a rail | 1.61% | 1.49% | sign-off ir (estimate) |
| power on the workload | estimated 115 mW | 161.7 mW, 1,480 nJ | 152.2 mW, 1,509 nJ | sign-off power (estimate) |
| scan | 16 chains on clk_core, 1 on ring_clk | all 17 shift, 1,249 to 1,250 and 203 flops | the same layout | scan shift check |
| coverage | 90% of lines and branches | 99.1%, 96.7% | 99.1%, 96.7% | sign-off coverage |
| mutants | 85% of all, 70% of control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | sign-off mutants |
| DRC, LVS, routing | none | 0 violations, passed | the same layout | sign-off drc, lvs, routing |

## Status

Release 3.0 is commit `9fb5fb8`. Both grades are signed off on one layout.
On a clean checkout of `eb9f0c5` with an empty build folder, `make signoff`
gave `SIGNOFF PASS cfp_1600: 28 passed` and `SIGNOFF PASS cfp: 28 passed`
and passed every own check (stage fill at both periods), every bench run and
the mutants of the fresh-acknowledge flag. At `9fb5fb8`, `signoff run
--release` gave `SIGNOFF PASS cfp_1600: 29 passed` and `SIGNOFF PASS cfp: 29
passed` (not applicable: frozen, antenna, rebuilt, levels, faults). `signoff
lock` passes and `signoff/pending` is empty. CI (`.ci/run`, which calls
`make ci`) printed "6 passed, 0 failed" and "ci time: 766 s" on a fresh
clone of `1c86377` with an empty `HOME`, the flow at 625 ps through detailed
routing and GDS taking 302 s of it, and "6 passed, 0 failed" in 939 s on
one of `a64ec6f`.

The pipeline is release 2.1's: the paths of release 2.1 at 625 ps showed a
layout sized for 680 ps rather than a stage too deep, and the flow closed
625 ps from the same RTL once the flops stayed LVT (run records *Release 2.1
at 625 ps* and *Flow attempts at 625 ps*). ECO 3 is part of `rtl/`, proved
equivalent to release 2.1's patched RTL (*ECO 3 written into the RTL*).

Open or limited:

- The views' FF model check fails on one of 477 figures: `ring_load` hold,
  46.0 ps in the model against -25.0 ps derived from sign-off, whose file
  keeps only the worst-slack endpoint (the ring's staging clock gate). The
  model is the stricter figure, and the check stays as it is.
- The metal-only ECO stage (spare mapping, cone derived from synthesis, edit
  session) has had no run on this layout. It handles register data only, a
  changed clock-gate enable stops it, and it has no step for a spare buffer
  on a hold path.
- No sign-off figure of the SRAMs is more than an estimate: their model is
  typical only. The worst hold of both grades is at an SRAM write-data pin.
- The flow's extraction still reads hold up to 5.5 ps optimistically on
  paths whose clocks part near the root; the 8 ps hold margin carries it.
- Hold buffers rose from 382 (release 2.1) to 986, 199 of them on scan
  inputs, as setup repair at 625 ps and the LVT flops shortened paths.
- The first fetch after every core reset can take a second round trip, and
  with `test_mode` high a load before a short reset's release can still miss
  the first group (10 of 10,944 review cases). A two-ring-cycle rhythm of the
  handshake can form after a short core reset. Every load is taken whole.
- Sign-off's mutant 21 (a seam write in a group's last frame) survives its
  count; `make check-gates` catches it. The shadow-stability assertion is
  outside sign-off's mutant benches. No ATPG is run, and the ring-reset
  mask's input is untestable by scan.
- The loads-around run on the routed netlist (`make netlist-around`, 0 late
  loads and 0 older first groups at 8, 20 and 40 cycles on 3.0) checks the
  ports only, takes about half an hour and is not part of `make signoff` or
  CI. The configuration capture rests on the clock ratio, which
  the constraints cannot express.
- Two limits of the specification look wrong and are kept as written: the
  scan ports have budgets in the shift mode only while sign-off's func mode
  asks for an entry (recorded as [0.0, 0.01]), and `[power.macro_mw]` adds
  2.0 mW a SRAM on top of the SRAM power that the Liberty already gives.

Release history, and how to rebuild each release, is in `runs/releases.rst`.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command of CI, in two lanes side by side: sign-off's function checks, and the flow at 625 ps through detailed routing with early sign-off of the placed layout, the floorplan, flow, M7 and equivalence checks; each step's time and the total are printed |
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
