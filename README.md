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

The picture shows the layout of release 2.0 by unit, SRAMs outlined and the
80 spare-cell groups ringed in green: SRAM rows at the north and south edges,
the six lanes in the band between them and along the rows, and the back end
at the east (`make layout-picture`, `flow/layout_units.py`).

## Release 2.0

Release 2.0 writes the two functional ECOs of releases 1.3 and 1.4 into
`rtl/` and lays the block out anew, pin-compatible with release 1.2: the same
outline, pins and pin order, macro places and orientations, power grid and
M7 reservation, and a LEF equal to release 1.2's. The function is release
1.4's: the synthesized netlist of `rtl/` is byte for byte release 1.4's, and
the equivalence checker proved it against release 1.4's patched RTL with
`scan_en` and `test_mode` free (`runs/rtl_folded.rst`). The layout carries
1,600 spare cells in 80 groups for metal-only ECOs (*cfp: blood-flow
decorrelation processor*, section Spare cells; `runs/spare_cells.rst`). Scan
chains are ordered by clock gate, which took the scan-input hold buffers
from 737 to 64, and the flow repairs hold to 8 ps (`runs/hold_fast_corner.rst`).

Release 2.0 is commit `61087e6`. The figures below are those of sign-off's
whole run on the layout that `make final` builds from commit `3496ee3`, whose
flow and sign-off inputs are those of `61087e6` (`runs/release_2_0.rst`).
SRAM timing and power rest on the typical-only SRAM model, so every figure
that involves an SRAM is an estimate.

| target | specification | result | from |
|---|---|---|---|
| clock | clk_core 680 ps, ring 20 ns, shift 10 ns | met in both modes | sign-off slack |
| setup, SS with 5% OCV and 20 ps uncertainty | at least 0 | +12.4 ps (func), +157.0 ps (shift) | sign-off slack |
| hold, SS, TT and FF, 8 ps uncertainty | at least 0, the flow's 3 ps aimed at | +3.8 ps (FF, both modes), on a scan path between two lanes' drain gates | sign-off slack |
| clock-gating checks | at least 0 | met | sign-off slack |
| port budgets | IQ 270 ps, history 340 ps, output 310 ps, ring 8 ns | met | sign-off sdc, slack |
| outline | at most 65,974 um², release 1.2's | 303.912 x 217.080 um (65,973 um²), LEF equal to release 1.2's | sign-off goals, `make views` |
| size | about 85,000 cells | 74,660 synthesized, 83,106 placed of which 1,600 spares | sign-off size, placement |
| spare cells | every ECO 1 and ECO 2 gate type, a spare of each within about 20 um of the handshake and synchronizer registers | 80 groups, 183.1 um², 1.2 uW leakage, 16.3 um (second spare 16.4 um) | `make check-spares` |
| signal layers | M1 to M7, every third M7 track free | met | M7 check, floorplan check, sign-off routing |
| SLVT share | at most 28% | 17.71% | Vt check |
| static IR drop | at most 3% a rail, 2.0 mW a SRAM on top | 1.71% VDD, 1.50% VSS | sign-off ir (estimate) |
| latency | exactly 35 cycles | 35 for all 58,368 pixels of four runs | latency check |
| stage fill | every computing stage at least 408 ps | met | stage-fill check |
| fanout | at most 32 sinks | 29 | fanout check |
| throughput | 256 cycles per ensemble frame | 256 | bench figure `frame_cycles` |
| scan | 16 chains on clk_core, 1 on ring_clk | all 17 shift, 1,246 to 1,248 and 203 flops | scan shift check |
| core reset minimum | 8 clk_core cycles | 8 | *cfp interface*, Resets |
| loads after a core reset | every load reaches the core | 0 lost at 8, 20, 40, 58, 80 and 118 cycles, 0 of 177 stale-acknowledge offsets, no late load around resets of 8, 20 and 40 | `make handshake`, `handshake-stale`, `handshake-around` |
| reset order, fetch reset | every order and overlap | all pass | reset-order bench, `make fetch-reset` |
| random and unknown start | every RTL run passes | 224 of 224 from 16 seeds, 14 of 14 from unknown values | `make bench-random`, `bench-unknown` |
| coverage | 90% of lines and branches | 99.1%, 96.6% | sign-off coverage |
| mutants | at least 85% (all), 70% (control) | 29 of 30, 20 of 20 | sign-off mutants |
| DRC, LVS | none | 0 router violations, DRC and LVS passed | sign-off routing, drc, lvs |
| power | estimated 115 mW on the workload | 149.9 mW with the SRAM allowance | sign-off power (estimate) |
| hold buffers | none planned | 382 (64 scan input, 251 functional, 67 port), 1,031 at release 1.4 | hold census |

## Status

Signed off: on a clean checkout with an empty build folder, `make signoff`
gave `SIGNOFF PASS cfp: 28 passed` and passed every own check and bench run,
and `signoff run signoff/cfp.toml --release` gave `SIGNOFF PASS cfp: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults`, with
timing in both modes at SS, TT and FF, parasitics, electrical rules, clocks,
constraints, exceptions, crossings, structure, RTL and netlist equivalence,
gate simulation, bench, coverage, mutants, power, IR drop, placement, grid,
macros, routing, DRC, LVS, goals and the recorded figures. `make views`
passed, with a LEF equal to release 1.2's. `signoff/pending` is empty, and
`signoff lock` passes. CI (`.ci/run`, which calls `make ci`) passed 6 of 6
steps in 991 s on a fresh clone of `c486391` with an empty `HOME`, beside a
sign-off run, and in 1,269 s on one of `3496ee3`.

Open or limited:

- The ECO stage (`make eco ECO_PATCH=...`) still makes a base-layer ECO: it
  copies the new cones with the gates that synthesis picks, places them in
  gaps and reroutes. It has no mode that maps a cone onto the spare cells,
  it stops on a patch that adds a flop, and it recognizes spares by name
  (*Design review*, seventh round, F1 and F7). It has not been run on the
  release 2.0 layout.
- The hold of a spare flop joined to a chain is the review's estimate on a
  trial layout (about 21 ps at FF on one leaf), not a routed result.
- The flow's extraction reads about 9% more wire capacitance than sign-off's,
  so the flow's hold is optimistic by up to 4.4 ps. The 8 ps margin carries
  that gap rather than removing it, and left 0.8 ps above the 3 ps aim.
- Sign-off's mutant 21 survives: a seam-buffer write in the last frame of a
  group that no port can show, since frame 0 of the next group rewrites the
  entry first. `make check-gates` catches it through the seam clock gates,
  but sign-off's mutant count cannot see that check.
- The configuration capture relies on the clocks: after a short core reset
  the shadow can change one `ring_clk` cycle after a rising acknowledge, and
  the core takes it within five `clk_core` cycles and 680 ps, 4.1 ns
  against 20 ns. The timing constraints cannot express that rule, and the
  handshake bench checks it in zero-delay runs only.
- After a core reset of under about two ring cycles, a load made just before
  or during the reset reaches only the second transfer, and a two-ring-cycle
  rhythm can persist until a longer reset (*Design review*, sixth round, H1
  and H9). The loads-around-reset run accepts either value for every first
  group.
- The shadow-stability assertion reads the RTL hierarchy and is built only by
  make. Sign-off builds its mutant benches on a flattened netlist without it.
- In test mode the ring-reset mask is held open, so both stuck-at faults on
  its synchronizer input are untestable by scan. No ATPG is run.
- Sign-off counts the extra benches under coverage and mutants only, not at a
  release; `make signoff` runs them all and fails on any miss.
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
| `make ci` | the test command of CI, in two lanes side by side: sign-off's function checks with mutants, and the flow through detailed routing with early sign-off of the placed layout and the floorplan, flow, M7 and equivalence checks |
| `make signoff` | the flow, `signoff run signoff/cfp.toml` (options in `SIGNOFF_ARGS`), every own check and every bench run; any miss fails it |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | synthesis and the layout flow, one stage database each |
| `make checks` | the own checks on the final layout: latency, clock-gate windows, four-state reset, stage fill, Vt mix, M7 reservation, fanout, scan shift, floorplan and spare cells |
| `make lint` | Verilator's full warning set over the RTL |
| `make benches` | every bench run on `rtl/`: release and reset-order runs from zeros, 16 random starts and unknown values, the handshake at six reset lengths, stale acknowledge, loads around a short reset and fetch reset |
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
