# cfp: blood-flow decorrelation processor

cfp turns clutter-filtered IQ samples of one beam group into a persistent flow
display blended into B-mode. Six SRAM-backed correlation lanes accumulate the
lag-one autocorrelation and the power of every pixel over an ensemble of 8 to
16 frames. A drain sequencer then feeds them, lane by lane, through a
normalizer (1 - |R1|/R0 on 18-bit mantissas), a contrast curve, a range sigma
filter and persistence. It is one flat ASAP7 block at 1.47 GHz with 18
single-port 256x128 SRAMs, built for the two instances of the cart ultrasound
SoC.

![Routed layout](doc/layout.png)

The picture shows a routed layout of the flow (commit ``1dd841c``): SRAM rows
at the north and south edges, the lanes in the band between them and the back
end at the east. `flow/picture.tcl` draws it.

## Targets and results

Sign-off figures come from the whole run of `runs/signoff_third.rst`, on the
layout of commit `3c7eca7`. The own checks and the crossing check were run on
the layout of commit `8adc9db`, whose only RTL change is the reset
synchronizer's test bypass. SRAM timing and power rest on the typical-only
SRAM model, so every figure that involves an SRAM is an estimate.

| target | specification | result | from |
|---|---|---|---|
| clock | clk_core 680 ps, ring 20 ns, shift 10 ns | met in both modes | sign-off slack |
| setup, SS with 5% OCV and 20 ps uncertainty | at least 0 | +15.7 ps (func), +149 ps (shift) | sign-off slack |
| hold, SS and FF, 8 ps uncertainty | at least 0 | +8.8 ps (FF) | sign-off slack |
| port budgets | IQ 270 ps, history 340 ps, output 310 ps, ring 8 ns | met | sign-off sdc, slack |
| outline | 1.4:1 rectangle, 62% start | 303.912 x 217.080 um, 1.40, 61.96% | floorplan check |
| size | about 85,000 cells, LANES 3 to 6 | 74,762 cells at LANES = 6 | synthesis, sign-off size |
| signal layers | M1 to M7, every third M7 track free | met, 1,583 of 4,749 M7 tracks kept free | M7 check, sign-off routing |
| SLVT share | at most 28% | 15.3% | Vt check |
| static IR drop | at most 3% a rail, 2.0 mW a SRAM | 1.81% VDD, 1.95% VSS | sign-off ir (estimate) |
| latency | exactly 35 cycles | 35 for all 43,008 pixels of four runs | latency check |
| stage fill | every computing stage at least 408 ps | lowest p18, 536 ps (79%) | stage-fill check |
| fanout | at most 32 sinks | 29 | fanout check |
| throughput | 256 cycles per ensemble frame | 256 | bench figure `frame_cycles` |
| scan | 16 chains on clk_core, 1 on ring_clk | all 17 shift | scan shift check (commit `514679f`) |
| DRC, LVS | none | 0 router violations, DRC and LVS passed | sign-off routing, drc, lvs |
| power | about 100 mW planned | 183.5 mW on the workload | sign-off power (estimate) |

## Status

The block is **not signed off**. No whole sign-off run has given SIGNOFF PASS
yet. Every open item stands in `signoff/pending` with its figure.

Closed:

- RTL, testbench (twelve runs) and model, with coverage and mutants at their
  bars. Three mutants survive, each explained in `runs/mutants_first.rst`.
- Timing in both modes at SS, TT and FF, parasitics, electrical rules, clocks,
  constraints, exceptions, power, placement, grid, macros, routing, LVS,
  structure, equivalence, DRC, gate simulation and mutants, in the run above.
- The reset crossing, which failed in that run, passes on the layout of
  commit `8adc9db` (a crossing-only run, recorded with the third run).
- The own checks listed in the table.

Open:

- The items of `signoff/pending`: the proof of the routed netlist against the
  RTL by the equivalence program was undecided after 25 minutes, while
  sign-off's own equivalence and RTL checks pass on the same layout.
- The fix of the scan ports' functional-mode delays has not yet been judged
  by a sign-off run.
- A whole sign-off run on the layout of the latest RTL has not been made.
- RTL freeze is declared at commit `1dd841c`, and one later change carries
  its reason from the crossing report.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command of CI: sign-off's function checks, the flow through detailed routing, early sign-off of the placed layout, and the floorplan, flow, M7 and equivalence checks |
| `make bench`, `make bench-NAME` | every testbench run in Verilator, or one |
| `make model` | the reference model's self-checks and the generated files' checks |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | synthesis and the layout flow, one stage database each |
| `make views` | the hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC |
| `make checks` | the own checks: latency, stage fill, Vt mix, M7 reservation, fanout, scan shift, four-state reset and the floorplan |
| `make signoff` | the whole flow from a clean checkout, then `signoff run signoff/cfp.toml` and the own checks |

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
