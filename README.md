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
layout (`flow/picture.tcl`), which release 1.3 keeps but for the change below.

![ECO 1 cells and wires](doc/eco1_cells.png)

Release 1.3 is functional ECO 1 on release 1.2's routed layout (*cfp:
blood-flow decorrelation processor*, section Functional ECO 1). The picture
shows all it changed, 8 um around it: two new cells in red (an AND4 and an
AO21 that give `u_cfg_core.shadow_take` its new next state), the place of
the swept AO32, and the wires of the nine nets that gained or lost a pin
(`make eco-picture`, `eco/picture.py`).

## Targets and results

Release 1.3 is commit `9c96a52` (`runs/release_1_3.rst`): from a clean
checkout of it, `make signoff` (both sign-off configurations and every own
check), `make views` and `signoff run signoff/cfp_eco1.toml --release` all
passed. Later commits add benches, a timing report, the review record and
notes, and change no design, constraint, flow or sign-off file.

Release 1.3 drops release 1.2's rule that the SoC release `core_rst_n`
together with or after `ring_rst_n`: the two resets may now come in any order
and overlap, each with the outcome that *cfp interface*, section Resets,
gives. The core sees the ring's shadow-valid flag masked by the ring reset
synchronizer's output, so it never takes the shadow held before a ring reset.
The patch also makes the lanes' bank assertions wait for the first edge that
sees the domain in reset, so every RTL run now passes from random start
states. `rtl/` stays as released and rebuilds release 1.2's layout byte for
byte; the change is `eco/rtl.patch`, applied by make to a copy, and the ECO
stage (`make eco-final`) copies the one changed register's new cone into
the routed database, places two cells with every released cell locked and
reroutes ten nets (`runs/eco1_stage.rst`).

The figures below come from the release run of release 1.3 on the layout
that `make eco-final` builds from commit `9c96a52` (the same DEF, byte for
byte, as the closing run of `runs/signoff_closing_1_3.rst` on commit
`b12dffd`), which gave

    SIGNOFF PASS cfp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the frozen check judged against release 1.2's layout, and every own
check passing on the ECO layout. The release 1.2 layout's own sign-off
(`signoff/cfp.toml`) passes unchanged. SRAM timing and power rest on the
typical-only SRAM model, so every figure that involves an SRAM is an
estimate.

| ECO target | goal, set before the layout run | result | from |
|---|---|---|---|
| cells added | at most 2 | 2 (AND4, AO21) | sign-off frozen, goals |
| cells removed | at most 1 | 1 (the AO32 it replaces) | sign-off frozen, goals |
| cells resized, moved | 0 | 0 | sign-off frozen, goals |
| nets rerouted | at most 10 | 10 | sign-off frozen, goals |
| frozen | ports, pins, pin order, outline, placement, clock tree | unchanged but the swept AO32 | sign-off frozen |

| target | specification | result | from |
|---|---|---|---|
| clock | clk_core 680 ps, ring 20 ns, shift 10 ns | met in both modes | sign-off slack |
| setup, SS with 5% OCV and 20 ps uncertainty | at least 0 | +14.7 ps (func), as release 1.2 | sign-off slack |
| hold, SS, TT and FF, 8 ps uncertainty | at least 0 | +0.9 ps (FF), as release 1.2 | sign-off slack |
| clock-gating checks | at least 0 | met | sign-off slack |
| port budgets | IQ 270 ps, history 340 ps, output 310 ps, ring 8 ns | met | sign-off sdc, slack |
| outline | at most 65,974 um² | 303.912 x 217.080 um (65,973 um²), unchanged | sign-off goals, frozen |
| size | about 85,000 cells | 74,791 synthesized cells (patched RTL), 82,257 placed | sign-off size, Vt check |
| signal layers | M1 to M7, every third M7 track free | met | M7 check, floorplan check, sign-off routing |
| SLVT share | at most 28% | 16.15% | Vt check |
| static IR drop | at most 3% a rail, 2.0 mW a SRAM on top | 1.48% VDD, 1.64% VSS | sign-off ir (estimate) |
| latency | exactly 35 cycles | 35 for all 58,368 pixels of four runs | latency check |
| stage fill | every computing stage at least 408 ps | met | stage-fill check |
| fanout | at most 32 sinks | 29 | fanout check |
| throughput | 256 cycles per ensemble frame | 256 | bench figure `frame_cycles` |
| scan | 16 chains on clk_core, 1 on ring_clk | all 17 shift | scan shift check |
| reset order | any order and overlap (*cfp interface*, Resets) | every case of the reset-order bench passes; 81 fail on release 1.2 | `runs/eco1_reset_order.rst` |
| random start | every RTL run passes | 224 of 224 from 16 seeds, 14 of 14 from unknown values | `runs/eco1_random_start.rst` |
| loads after a core reset | every load reaches the core | all 240 phases at the new 4-ring-cycle minimum; lost at 14 to 26 of 240 after 8 to 40 clk_core cycles | `runs/eco1_handshake.rst` |
| ring reset in the first fetch | either outcome, later loads applied | 118 offsets, none failed | `runs/eco1_fetch_reset.rst` |
| DRC, LVS | none | 0 router violations, DRC and LVS passed | sign-off routing, drc, lvs |
| power | estimated 115 mW on the workload | 149.9 mW with the SRAM allowance, as release 1.2 | sign-off power (estimate) |
| hold buffers | none planned | 1,031 (737 on scan inputs), as release 1.2 | hold census |

Release 1.2 (commit `6319472`, `runs/release_1_2.rst`) and release 1.1
(commit `95ac7aa`) stay buildable from their own commits: check one out into
an empty folder, link or empty `build/`, and run `make signoff` and
`make views` there.

## Status

Signed off: both whole sign-off runs pass, `cfp` on release 1.2's layout and
`cfp_eco1` on the ECO's, with timing in both modes at SS, TT and FF,
parasitics, electrical rules, clocks, constraints, exceptions, crossings,
structure, RTL and netlist equivalence, gate simulation, bench, coverage,
mutants, power, IR drop, placement, grid, macros, routing, DRC, LVS, frozen
and goals. `signoff/pending` is empty, and `signoff lock` passes with the
locked RTL, testbench and limits. The own checks (latency, clock-gate
windows, four-state reset, stage fill, Vt, M7, fanout, scan shift,
floorplan) and the ECO's bench runs from zeros, random starts and unknown
values pass on the ECO layout.

Open or limited:

- After a core reset of under about two `ring_clk` cycles, the configuration
  handshake can settle into a rhythm in which it is never idle, and no later
  `ring_load` reaches the core. The fault is in release 1.2's handshake, not
  in ECO 1. Release 1.3 asks for a core reset of at least 4 `ring_clk`
  cycles (*cfp interface*, section Resets), and the handshake bench passes
  there; at 8, 20 and 40 `clk_core` cycles it loses loads, a listed miss
  (`runs/eco1_handshake.rst`, `make eco-handshake-short`). A fix in the
  handshake is left for a later ECO.
- Sign-off does not time the path from `ring_rst_n` through the
  synchronizer's set arc to `shadow_take`; with the set arcs enabled it takes
  207 ps at SS (`make eco-set-arc`), against the 2.7 ns that the mask needs.
  In test mode that path reaches a `clk_core` register outside the test
  bypass, and the project runs no ATPG to show what it costs in coverage.
- The ECO stage stops on a patch that adds a flop, because it does not stitch
  new flops into the scan chains. ECO 1 adds none.
- Sign-off counts the reset-order bench under coverage and mutants only, not
  under its bench check, and not at a release. `make eco-bench` (part of
  `make signoff`) runs it and fails on any miss.
- Two mutants survive, each changing only seam-buffer entries that no port
  can show (`runs/eco1_mutants.rst`). No drawn mutant fell inside the new
  cone.
- Hold at FF is +0.9 ps on a scan path between two seam-buffer entries, and
  +1.4 ps at an SRAM input, inside the flow's 3 ps margin. The ECO changed
  neither.
- The SRAM clock leads spread from 21 to 51 ps around their 45 ps target
  (`runs/sram_clock_gates.rst`).
- RTL freeze is declared at commit `1dd841c`. Later changes carry their
  reasons: the crossing report, the power report for release 1.2's clock
  gates, and the reset order and random start for ECO 1.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command of CI: sign-off's function checks for both configurations, the flow through detailed routing, the ECO stage through GDS, early sign-off of the placed layout, and the floorplan, flow, M7 and equivalence checks |
| `make bench`, `make bench-NAME` | every testbench run in Verilator, or one |
| `make model` | the reference model's self-checks and the generated files' checks |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | synthesis and the layout flow, one stage database each |
| `make views` | the hand-off views from the ECO layout (GDS, LEF, Liberty at SS and FF, netlist, SPEF, one SDC for each mode), checked against sign-off's run on the same layout, with a LEF equal to release 1.2's |
| `make layout-picture` | the picture of the layout by unit |
| `make two-copies` | the block's register-to-register paths read alone and in a top with two copies, from the views |
| `make hold-census` | the hold buffers of the routed netlist by path class |
| `make checks` | the own checks on release 1.2's layout: latency, clock-gate windows, stage fill, Vt mix, M7 reservation, fanout, scan shift, four-state reset and the floorplan |
| `make eco-final` | ECO 1 on the routed database of release 1.2: patched RTL, synthesized difference, cone copy, placement, routing, fill and GDS |
| `make eco-bench`, `make eco-bench-random`, `make eco-bench-unknown` | the twelve release runs and the two reset-order runs on the patched RTL, from zeros, from 16 random starts, from unknown values |
| `make eco-checks` | every own check on the ECO layout and the patched RTL, with the three bench targets above |
| `make eco-picture` | the picture of the ECO's cells and wires |
| `make eco-handshake`, `make eco-fetch-reset` | a load after a core reset at its minimum, and a ring reset during the first fetch after a core reset, each at every phase |
| `make eco-handshake-short` | the lost loads after core resets shorter than the minimum, a listed miss |
| `make eco-set-arc` | the ring reset's path through the synchronizer's set arc to `shadow_take`, after sign-off |
| `make signoff` | the whole flow and the ECO from a clean checkout, then `signoff run` of `signoff/cfp.toml` and `signoff/cfp_eco1.toml` (options in `SIGNOFF_ARGS`) and the ECO's own checks |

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
