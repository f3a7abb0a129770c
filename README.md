# cfp: blood-flow decorrelation processor

cfp turns clutter-filtered IQ samples of one beam group into a persistent flow
display blended into B-mode. Six SRAM-backed correlation lanes accumulate the
lag-one autocorrelation and the power of every pixel over an ensemble of 8 to
16 frames. A drain sequencer then feeds them, lane by lane, through a
normalizer (1 - |R1|/R0 on 18-bit mantissas), a contrast curve, a range sigma
filter and persistence. It is one flat ASAP7 block at 1.47 GHz with 18
single-port 256x128 SRAMs, built for the two instances of the cart ultrasound
SoC.

![Closing layout by unit](doc/layout_units.png)

The picture shows the layout of release 1.2 by unit, SRAMs outlined: SRAM rows at
the north and south edges, the six lanes in the band between them and along
the rows, and the back end at the east. `flow/layout_units.py` draws it
(`make layout-picture`); `doc/layout.png` shows the same layout's wiring
(`flow/picture.tcl`).

## Targets and results

Release 1.2 is commit `6319472` (`runs/release_1_2.rst`): from a clean
checkout of it, `make signoff`, `make views` and
`signoff run signoff/cfp.toml --release` all passed. It clocks each SRAM
through a clock gate of its own and gates the lanes' drain word, which takes
the power on the bench workload from 183.8 to 149.9 mW
(`runs/power_recovery.rst`), with the function, outline and limits of
release 1.1 and its testbench unchanged. Later commits change only records
and notes.

The figures below come from the closing sign-off run of release 1.2 on the
layout of commit `d5f3e21` (`runs/signoff_closing_1_2.rst`), which gave

    SIGNOFF PASS cfp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with every own check passing on that layout. SRAM timing and power rest on
the typical-only SRAM model, so every figure that involves an SRAM is an
estimate.

| target | specification | result | from |
|---|---|---|---|
| clock | clk_core 680 ps, ring 20 ns, shift 10 ns | met in both modes | sign-off slack |
| setup, SS with 5% OCV and 20 ps uncertainty | at least 0 | +14.7 ps (func), +141.7 ps (shift) | sign-off slack |
| hold, SS, TT and FF, 8 ps uncertainty | at least 0 | +0.9 ps (FF, both modes) | sign-off slack |
| clock-gating checks | at least 0 | met; SRAM gate enables +82.2 ps at SS | sign-off slack, `runs/sram_clock_gates.rst` |
| port budgets | IQ 270 ps, history 340 ps, output 310 ps, ring 8 ns | met | sign-off sdc, slack |
| outline | 1.4:1 rectangle, 62% start, at most 65,974 um² | 303.912 x 217.080 um (65,973 um²), 61.96% | floorplan check, sign-off goals |
| size | about 85,000 cells, LANES 3 to 6 | 74,845 synthesized cells at LANES = 6 | sign-off size |
| signal layers | M1 to M7, every third M7 track free | met, 1,583 of 4,749 M7 tracks kept free | M7 check, sign-off routing |
| SLVT share | at most 28% | 16.2% | Vt check |
| static IR drop | at most 3% a rail, 2.0 mW a SRAM on top | 1.48% VDD, 1.64% VSS | sign-off ir (estimate) |
| latency | exactly 35 cycles | 35 for all 58,368 pixels of four runs | latency check |
| stage fill | every computing stage at least 408 ps | lowest p07, 539 ps (79.3%) | stage-fill check |
| fanout | at most 32 sinks | 29 | fanout check |
| throughput | 256 cycles per ensemble frame | 256 | bench figure `frame_cycles` |
| scan | 16 chains on clk_core, 1 on ring_clk | all 17 shift, every clock gate open | scan shift check |
| DRC, LVS | none | 0 router violations, DRC and LVS passed | sign-off routing, drc, lvs |
| power | estimated 115 mW on the workload | 113.9 mW of cells and SRAMs, 149.9 mW with the SRAM allowance (183.8 mW in release 1.1) | sign-off power (estimate) |
| hold buffers | none planned | 1,031 (737 on scan inputs) | hold census |

Release 1.1 (commit `95ac7aa`, `runs/release_1_1.rst`) stays buildable from
its own commit: check it out into an empty folder, link or empty `build/`,
and run `make signoff` and `make views` there. It is the layout of release
1.0 (commit `e92f25b`) with hand-off parasitics and timing models from
sign-off's own extraction.

## Status

Signed off: the whole sign-off run above passed, with timing in both modes at
SS, TT and FF, parasitics, electrical rules, clocks, constraints, exceptions,
crossings, structure, RTL and netlist equivalence, gate simulation, bench,
coverage, mutants, power, IR drop, placement, grid, macros, routing, DRC, LVS
and goals. `signoff/pending` is empty, and `signoff lock` passes with the
testbench of release 1.1. The own checks (latency, clock-gate windows,
four-state reset, stage fill, Vt, M7, fanout, scan shift, floorplan) passed
on the same layout, and the CI proof of the routed netlist against the RTL
decides in two steps (`runs/equivalence_ci.rst`).

Open or limited:

- Two mutants survive, each changing only seam-buffer entries that no port
  can show (`runs/mutants_second.rst`). No mutant of sign-off's sample fell
  inside the new gate enables. A mutant there could change only which edges
  reach an idle SRAM or the drain word while it is not read, which no port
  shows; the clock-gate window check (`make check-gates`) is what watches
  those enables.
- The random start state of the registers is exercised by sign-off's
  gate-level runs and by hand in the simulator, not by a bench run: in
  Verilator 4 of 16 random starts stop on lane assertions before the first
  edge, because the reset synchronizer's third stage has no reset.
- The core reset must be released together with or after the ring reset
  (*cfp interface*, section Resets). Released before it, the core can take
  the old configuration from the ring's last acknowledge.
- Hold at FF is +0.9 ps on a scan path between two seam-buffer entries, and
  +1.4 ps at an SRAM input, inside the flow's 3 ps margin. Read flat with two
  copies under one clock, the block's own paths keep their figures when the
  top's timer removes common clock pessimism, and lose 23.7 ps of hold
  without it (`runs/two_copies_flat.rst`, on release 1.1; on release 1.2
  the copies again keep the block's figures).
- The SRAM clock leads spread from 21 to 51 ps around their 45 ps target,
  because the taps of the tree near the SRAMs lie one level or more apart
  (`runs/sram_clock_gates.rst`).
- RTL freeze is declared at commit `1dd841c`. Two later changes carry their
  reasons: one from the crossing report, and the clock gates of release 1.2
  from the power report.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command of CI: sign-off's function checks, the flow through detailed routing, early sign-off of the placed layout, and the floorplan, flow, M7 and equivalence checks |
| `make bench`, `make bench-NAME` | every testbench run in Verilator, or one |
| `make model` | the reference model's self-checks and the generated files' checks |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | synthesis and the layout flow, one stage database each |
| `make views` | the hand-off views from the routed layout (GDS, LEF, Liberty at SS and FF, netlist, SPEF, one SDC for each mode), checked against sign-off's run on the same layout |
| `make layout-picture` | the picture of the layout by unit |
| `make two-copies` | the block's register-to-register paths read alone and in a top with two copies, from the views |
| `make hold-census` | the hold buffers of the routed netlist by path class |
| `make checks` | the own checks: latency, clock-gate windows, stage fill, Vt mix, M7 reservation, fanout, scan shift, four-state reset and the floorplan |
| `make signoff` | the whole flow from a clean checkout, then `signoff run signoff/cfp.toml` (options in `SIGNOFF_ARGS`) and the own checks |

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
