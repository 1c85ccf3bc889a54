# Samarkand-DSM

Samarkand-DSM is one transmit path of a multiband RF-sampling transmitter, as a
digital block in ASAP7. It receives baseband I/Q over four serial lanes, each on
its own recovered clock, aligns them to a fixed latency, interpolates by four,
moves each of four sample slots to its carrier with a numerically controlled
oscillator, and noise-shapes the result into four 4-bit I and Q DAC codes per
1.125 GHz core cycle. It is one flat level, `samarkand_dsm`, with 14 SRAM
macros and an L-shaped outline.

![placed layout](runs/img/placed.png)

The picture is the placed and repaired database of the run recorded in
`runs/first-placement.rst` (`make picture`): the four elastic buffers on the
north edge, the two coefficient macros on the west edge, the eight sine
tables in mirrored pairs along the south edge of the lower arm, and the
notch empty in the southeast.

## Status

The block is not signed off. Its RTL is frozen (below). The first full pass
took the placed block through the clock tree, routing, fill and GDS, and ran
the whole sign-off in both modes (`runs/first-full-pass.rst`). Every known
miss is listed in `signoff/pending` with its figure and cause.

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
| `doc/` | `plan.rst` (the specification, with `plan/*.rst`), `interface.rst` (ports and registers), `design_review.rst`, `verification.rst` |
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
| `make test` | the test command, as CI runs it: the model's own tests, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement, `signoff run --early` on the placed database, the floorplan check with its planted-fault run, and the four-state reset check with its bad input |
| `make synth`, `make floorplan`, `make place` | the flow up to each stage; each stage is redone only when its inputs' content changes |
| `make cts`, `make route`, `make finish`, `make views` | clock tree, routing, fill with GDS and parasitics, and the hand-off views (one Liberty corner a session) |
| `make signoff` | the whole block from a clean checkout to GDS, the feed-point check, `signoff run signoff/samarkand_dsm.toml`, and the project's own scripts (Gray buses, clock tree, SLVT share, utilization, scan shift, reset check), each with its bad input |
| `make backend-checks` | the project's own measurements on the final database |
| `make power-sources` | checks that the configuration's feed points are those that `scripts/bump_sources.tcl` derives from the grid |
| `make model` | the Murphi models of the alignment protocol and the configuration bridge (outside CI) |
| `make picture` | the layout picture of the README |
| `tb/run_bench.sh` | the top-level bench runs without sign-off |
| `tb/unit/run_config.sh`, `run_datapath.sh`, `run_lanes.sh` | the unit benches (outside CI; the configuration bench's `store` test is a listed miss) |
| `signoff run signoff/samarkand_dsm.toml` | the whole sign-off, on the routed database |
