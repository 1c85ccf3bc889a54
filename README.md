# Samarkand-DSM

Samarkand-DSM is one transmit path of a multiband RF-sampling transmitter, as a
digital block in ASAP7. It receives baseband I/Q over four serial lanes, each on
its own recovered clock, aligns them to a fixed latency, interpolates by four,
moves each of four sample slots to its carrier with a numerically controlled
oscillator, and noise-shapes the result into four 4-bit I and Q DAC codes per
1.125 GHz core cycle. It is one flat level, `samarkand_dsm`, with 14 SRAM
macros and an L-shaped outline.

![routed layout](runs/img/layout.png)

The picture is the final database of the second pass in
`runs/first-full-pass.rst` (`make picture`), with fill: the four elastic
buffers on the north edge, the two coefficient macros on the west edge, the
eight sine tables in mirrored pairs along the south edge of the lower arm, and
the notch in the southeast. `runs/img/placed.png` shows the cells of the
placement before the tree.

## Status

The block is not signed off. Its RTL is frozen (below). `make signoff`
builds it from a clean checkout through the clock tree, routing, fill, GDS and
the hand-off views, then runs the whole sign-off in both modes and the
project's own scripts. On the second full pass (`runs/first-full-pass.rst`)
sign-off failed five checks: setup in the modulator's loop (-36.4 ps at SS),
slew on 26 pins, one crossing whose first stage ends a scan chain, static
drop (VDD 3.18%, VSS 7.92%), and the `rtl` check, which could not pair the
registers that synthesis renames. Every known miss is listed in
`signoff/pending` with its figure and cause, and with them the whole run ends
SIGNOFF OPEN.

Targets against measured results. Figures come from the runs named (records
in `runs/`, with their commits); a figure that rests on the typical-only
macro views is an estimate.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock at SS with OCV, signed off | 0 ps or better, setup and hold, both modes, every corner | setup -36.4 ps at SS in func (286 endpoints, all in the modulator loop, TNS -3.28 ns); every other slack item passes, hold +17.0 ps SS, +7.1 ps FF in the flow's report; open | `first-full-pass`, second pass, commit 63537c9 |
| lane and fabric clocks | 0 ps or better | met in both modes at every corner | same |
| latency from release to the DAC port | fixed, at most 56 core cycles | 29 cycles in every run, spread 0 over twenty restarts | bench; sign-off bench and gatesim |
| throughput | 1 sample in, 4 out per cycle | 1.0000 in, 4.0000 out | bench `workload` |
| clock skew and insertion | 80 ps skew, 350 ps insertion (core budget 300 ps) | core 210.7 to 267.9 ps, skew 57.2 ps at SS (extracted); lanes at most 74.2 ps, skew at most 12.9 ps | `scripts/clock_tree_report.tcl`, second pass |
| Gray pointer buses | 700 ps launch to capture, 150 ps spread | at most 182.4 ps and 70.8 ps, every bus both ways | `scripts/gray_bus_table.tcl`, second pass |
| static IR drop at SS, bumps every 40 um per rail | 3% per rail | VDD 3.18%, VSS 7.92%; open | sign-off `ir`, second pass |
| SLVT share | at most 32% of cells | 26.4% of 86,267 cells | `scripts/slvt_share.tcl`, second pass |
| utilization | 53% of the L to start | 53.0% sized; 56.0% routed with the tree, repair and hold buffers | floorplan; `scripts/utilization.tcl` |
| die area | 53% of the L with the frozen netlist | 32,249 um2 bounding box (L 28,659.6 um2) | sign-off `die_area_um2` |
| size | about 50,000 instances | 74,485 synthesized cells by the flow's count at 23 taps, the smallest accepted count (79,508 at 35 taps); open | `make synth`, synthesis of the 23-tap RTL |
| modulator | fourth order, notch by cross-coupling, signed-digit coefficients, truncated bits re-injected | two in-band zeros and the notch; in-band noise -27.9 to -35.5 dB, notch -16.2 to -22.1 dB on 16 bands; open | `modulator-alone`, `model/modulator.py` |
| coverage | 90% of lines and branches | 99.2% of lines, 98.8% of branches | sign-off `coverage` (CI) |
| mutants | 26 of 30, 14 of 20 caught | 27 of 30, 17 of 20 | sign-off `mutants` (CI) |
| netlist simulation and equivalence | the bench passes on both netlists; netlists equal | gatesim 20 of 20, equiv 6 of 6 | sign-off, second pass |
| scan shift through every chain | every chain shifts a pattern | 16 chains traced on the final database | `scripts/scan_shift.sh` |
| no control output unknown after reset | four-state check | passes on the RTL and the synthesized netlist | `scripts/reset_xcheck.sh` |
| DRC, LVS, routing | no violation | drc, lvs, routing pass (0 router markers); slew over 320 ps on 26 pins and one crossing open | sign-off, second pass |

## RTL freeze

The RTL is frozen from the commit that states this section. A later change to
`rtl/` needs a reason from a report, a review or a failing test, named in its
commit message and its run record.

With the frozen netlist (79,508 synthesized cells by the flow's count,
79,494 by sign-off's: 10,244 um2 of standard cells, 586 um2 of scan growth on
8,028 flip-flops and 3,940 um2 of macros), the floorplan stage sizes the L at
53% utilization to a die of 205.578 x 156.870 um less a notch of 68.526 x
52.380 um. Sign-off's `die_area_um2` is the die's bounding box, 32,249 um2,
and that is the design's claimed figure; the L itself covers 28,659.6 um2 and
its core 27,881 um2.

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
