# Samarkand-DSM

Samarkand-DSM is one transmit path of a multiband RF-sampling transmitter, as a
digital block in ASAP7. It receives baseband I/Q over four serial lanes, each on
its own recovered clock, aligns them to a fixed latency, interpolates by four,
moves each of four sample slots to its carrier with a numerically controlled
oscillator, and noise-shapes the result into four 4-bit I and Q DAC codes per
1.125 GHz core cycle. It is one flat level, `samarkand_dsm`, with 14 SRAM
macros and an L-shaped outline.

![final layout by unit](runs/img/layout.png)

The picture is the final database of the closure run (`runs/closure-run.rst`,
`make picture`), without fill, with the cells coloured by unit and the macros
named: the four elastic buffers on the north edge, the two coefficient macros
on the west edge, the eight sine tables in mirrored pairs along the south edge
of the lower arm, and the DAC code pins on the notch's west edge.

## Status

The block is not signed off. `make signoff` builds it from a clean checkout
through synthesis, placement, the clock tree, routing, two ECO rounds on the
extracted routed database, fill, GDS and the hand-off views, then runs the
whole sign-off in both modes and the project's own scripts. The closure run
(commit c145ff7, `runs/closure-run.rst`) was resumed at each stage that
changed rather than started from a clean checkout. Its sign-off ends SIGNOFF
OPEN: 26 checks pass, among them `rtl`, `crossings` and `electrical`, which
failed on the second full pass, and two stay open:

- setup at SS on `core_clk`: -10.8 ps on 15 endpoints of the modulator's loop
  (TNS 0.047 ns), after two ECO rounds from -25.2 ps; the loop meets timing
  after placement and loses it on routed wires, since the modulator sits in
  the upper arm between the mixers and the coefficient store;
- static drop at SS: 4.63% on VDD and 4.01% on VSS against 3%, at a core
  tree buffer in a channel between the sine tables.

The block is also above the specification's size (74,764 synthesized cells
against about 50,000 instances), and the modulator's loop has two in-band zeros and
the notch where the specification asks for a fourth-order loop. Every open
item is a row of `signoff/pending` with its best figure and cause. The
project's own scripts pass on the final database.

Targets against measured results. Figures come from the runs named (records
in `runs/`, with their commits); a figure that rests on the typical-only
macro views is an estimate.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock at SS with OCV, signed off | 0 ps or better, setup and hold, both modes, every corner | setup -10.8 ps at SS in func (15 endpoints, all in the modulator loop, TNS 0.047 ns); every other slack item passes, hold +21.3 ps SS, +5.5 ps FF; open | `closure-run`, commit c145ff7 |
| lane and fabric clocks | 0 ps or better | met in both modes at every corner | same |
| latency from release to the DAC port | fixed, at most 56 core cycles | 29 cycles in every run, spread 0 over twenty restarts; the final netlist passes the same cases | sign-off bench and gatesim, `closure-run`; `scripts/restart_report.py` on the RTL |
| throughput | 1 sample in, 4 out per cycle | 1.0000 in, 4.0000 out | bench `workload` |
| clock skew and insertion | 80 ps skew, 350 ps insertion (core budget 300 ps) | core 204.0 to 263.6 ps, skew 59.6 ps at SS (extracted); lanes at most 78.8 ps, skew at most 10.1 ps | `scripts/clock_tree_report.tcl`, `closure-run` |
| Gray pointer buses | 700 ps launch to capture, 150 ps spread | at most 187.6 ps and 78.3 ps, every bus both ways | `scripts/gray_bus_table.tcl`, `closure-run` |
| static IR drop at SS, bumps every 40 um per rail | 3% per rail | VDD 4.63%, VSS 4.01%; open | sign-off `ir`, `closure-run` |
| SLVT share | at most 32% of cells | 26.1% of 80,246 cells | `scripts/slvt_share.tcl`, `closure-run` |
| utilization | 53% of the L to start | 53.0% sized; 55.7% routed with the tree, repair and hold buffers | floorplan; `scripts/utilization.tcl`, `closure-run` |
| die area | within the goal of 32,249 um2 | 30,815 um2 bounding box (200.934 x 153.360 um less a 66.960 x 51.030 um notch) | sign-off `die_area_um2`, `closure-run` |
| size | about 50,000 instances | 74,764 synthesized cells at 23 taps, the smallest accepted count; open | sign-off `size`, `closure-run` |
| modulator | fourth order, notch by cross-coupling, signed-digit coefficients, truncated bits re-injected | two in-band zeros and the notch; in-band noise -27.9 to -35.5 dB, notch -16.2 to -22.1 dB on 16 bands; three further loops run, none fits the band set; open | `modulator-alone`, `model/loop_trials.py` |
| coverage | 90% of lines and branches | 99.2% of lines, 98.8% of branches | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 caught | 27 of 30, 17 of 20 | sign-off `mutants` |
| netlist simulation and equivalence | the bench passes on both netlists; netlists equal to each other and to the RTL | gatesim 20 of 20, equiv 6 of 6, rtl 7 of 7 (180 of 24,027 compare points rest on random cycles) | sign-off, `closure-run` |
| scan shift through every chain | every chain shifts a pattern | 16 chains, 1,497 shift cycles at 10 ns | `scripts/scan_shift.sh`, `closure-run` |
| no control output unknown after reset | four-state check | passes on the RTL and the synthesized netlist | `scripts/reset_xcheck.sh` |
| DRC, LVS, routing, slew, crossings | no violation | all pass, 0 router markers | sign-off, `closure-run` |

## RTL freeze

The RTL is frozen at commit 0de6e80, which set the first interpolator to 23
taps; the synthesis settings that keep register names are those of commit
f75cd08. A later change to `rtl/` needs a reason from a report, a review or a
failing test, named in its commit message and its run record.

With this RTL (74,778 synthesized cells by the flow's count, 74,764 by
sign-off's: 9,622 um2 of standard cells, 559 um2 of scan growth and 3,940 um2
of macros), the floorplan stage sizes the L at 53% utilization to a die of
200.934 x 153.360 um less a notch of 66.960 x 51.030 um. Sign-off's
`die_area_um2` is the die's bounding box, 30,815 um2, which is the design's
claimed figure, within the specification's goal of 32,249 um2.

## What changed since the first full pass

- The first interpolator is at 23 taps, and the plan's planned size is the
  measured count of each unit.
- Synthesis keeps every RTL register as its own flip-flops under its own name
  (no state-machine recoding, no merging of equal flops), which made `rtl`
  pass; with the tap count, the modulator's loop after placement went from
  -32.1 to +4.2 ps.
- The scan stitcher finds a crossing's first stage by structure.
- The route stage repairs slew after its hold buffers, and two ECO rounds
  repair slew, setup and hold on the extracted routed database.
- Bumps treat both rails alike, and the sine tables have M7 straps of their
  own.
- The interface document states what a core reset alone does, and the
  configuration unit bench checks it.
- Hand-off views of both modes, read back and compared with flat timing;
  integration notes for the chip team; the link restarts per restart.

## Repository

| folder | content |
| --- | --- |
| `doc/` | `plan.rst` (the specification, with `plan/*.rst`), `interface.rst` (ports and registers), `integration.rst` (notes for the chip team), `design_review.rst`, `verification.rst` |
| `rtl/` | SystemVerilog, one module per file; `samarkand_dsm.sv` is the top |
| `model/` | reference model (Python, numpy only), case generator, Murphi models |
| `tb/` | top-level testbench, unit benches (`tb/unit/`), behavioural macro models (`tb/macros/`) |
| `tests/` | cases written by the model (`tests/cases/`), bad inputs for the project's own checks |
| `constraints/` | `func.sdc`, `shift.sdc` |
| `flow/` | synthesis settings and the OpenROAD stages, one Tcl script a stage |
| `scripts/` | the project's own measurements: floorplan check, Gray bus table, clock tree, SLVT share, utilization, scan shift, reset X check |
| `signoff/` | sign-off configuration, the specification's locked limits, the pending list |
| `runs/` | run table and records |

## Tools

The project needs the tools installed on the `chip` machine: OpenROAD and
OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with numpy, and the
`signoff` command, which is the project's sign-off. `make model` also needs
Debian's `rumur` for the Murphi models. `.ci/run` installs the Debian packages
that the tests call.

## Commands

| command | what it does |
| --- | --- |
| `make test` | the test command, as CI runs it: the model's own tests, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement, `signoff run --early` on the placed database, the floorplan check with its planted-fault run, and the four-state reset check with its bad input; independent parts run side by side and every part runs to its end |
| `make synth`, `make floorplan`, `make place` | the flow up to each stage; each stage is redone only when its inputs' content changes |
| `make cts`, `make route`, `make eco`, `make finish`, `make views` | clock tree, routing, the ECO on the extracted routed database, fill with GDS and parasitics, and the hand-off views (one Liberty corner a session, both modes' SDC) |
| `make views-check` | reads every view back with a tool that consumes it, compares the timing model with flat timing, and must report five planted faults |
| `make restart-report` | the latency of each of the twenty link restarts, on the RTL and on the final netlist |
| `make signoff` | the whole block from a clean checkout to GDS, the feed-point check, `signoff run signoff/samarkand_dsm.toml`, and the project's own scripts (Gray buses, clock tree, SLVT share, utilization, scan shift, reset check), each with its bad input |
| `make backend-checks` | the project's own measurements on the final database |
| `make power-sources` | checks that the configuration's feed points are those that `scripts/bump_sources.tcl` derives from the grid |
| `make model` | the Murphi models of the alignment protocol and the configuration bridge (outside CI) |
| `make picture` | the layout picture of the README |
| `tb/run_bench.sh` | the top-level bench runs without sign-off |
| `tb/unit/run_config.sh`, `run_datapath.sh`, `run_lanes.sh` | the unit benches (outside CI) |
| `signoff run signoff/samarkand_dsm.toml` | the whole sign-off, on the routed database |
