# Samarkand-DSM

Samarkand-DSM is one transmit path of a multiband RF-sampling transmitter, as a
digital block in ASAP7. It receives baseband I/Q over four serial lanes, each on
its own recovered clock, aligns them to a fixed latency, interpolates by four,
moves each of four sample slots to its carrier with a numerically controlled
oscillator, and noise-shapes the result into four 4-bit I and Q DAC codes per
1.125 GHz core cycle. It is one flat level, `samarkand_dsm`, with 14 SRAM
macros and an L-shaped outline.

![final layout by unit](runs/img/layout.png)

The picture is the final database of release run 1.1
(`runs/release-1.1.rst`, `make picture`), without fill, with the cells
coloured by unit and the macros named: the four elastic buffers on the north
edge, the two coefficient macros on the east edge just above the notch,
beside the modulator, the eight sine tables in mirrored pairs along the
south edge of the lower arm, and the DAC code pins on the notch's west edge.

## Status

Release 1.1 is signed off. Its design files are those of commit bb0bdbf, and
its release commit is 5238922, which adds the run's record
(`runs/signoff.csv`, `runs/release-1.1.rst`) and changes no design file.
`make signoff SIGNOFF_ARGS=--record` from a fresh clone of bb0bdbf with an
empty `build/`, in one uninterrupted run, ended SIGNOFF PASS with 28 checks
passed and none open. A fresh `make signoff` of bb0bdbf itself ends with
`record` failed, since that commit still carries release 1.0's
`runs/signoff.csv`; a fresh `make signoff` of 5238922 compares against the
release's own record. The table below gives release 1.1's figures and, in its
last column, those of main's layout run.

Main carries the fourth-order loop and the status handshake, and is not
signed off. Its RTL is frozen at commit e9292f5 and synthesizes to 99,416
cells. Its layout run (record "Slew misses after the ECO", section Layout
run with the ECO stage of commit 88948f0) reached the final database and
views: setup +7.8 ps at SS, hold +20.7 ps at SS and +8.0 ps at FF in func,
0 router markers, no slew or load miss (worst slew 297.5 ps against 320),
no open net. `make signoff SIGNOFF_ARGS="--record -j 14"` ended with every
part passed. Its `signoff run` gave SIGNOFF OPEN: 27 checks passed, none
failed, and `goals` is open on the die-area row of `signoff/pending`;
`runs/signoff.csv` holds its figures. The project's clock tree check passes
(core clock 212.4 to 288.9 ps at SS, skew 76.5 ps), as do the Gray bus,
SLVT, utilization, views, scan shift and reset checks, each of which also
failed on its planted bad input. The run was resumed by content stamps:
the stages through route were built by commit e301d4f's files, equal in
content to main's, and the ECO stage onward by commit eb183ef. It is
therefore not a release run, and no release is cut from it.

The ECO stage keeps a round that mends slew or load misses while setup
stays met and adds none, repairs slew and load within 5% of their limits
and again after its hold repair, and makes a round of flavour swaps alone
on the round's starting database, so that every net keeps its wires (plan,
section ECO). On the routed database of this layout, sign-off's electrical
check reads 14 slew misses at SS (worst 322.3 ps) and 25 at FF (worst
337.9 ps) on loads of two nets that the placement stage buffers; the ECO
stage's first round mends them all for 2.0 ps of setup (record "Slew
misses after the ECO").

* Closed: the loop's model meets every target of the plan's "Loop order" on
  all 16 catalogue bands (three in-band zeros and the notch zero on every
  ``G_j``, in-band -35.3 to -37.6 dB, below release 1.1 on every band, notch
  -18.1 to -24.8 dB, bound at most 3.496 steps, no overload). The RTL
  matches the model bit for bit in the bench's `bands` run and the
  modulator unit test; nine planted RTL faults in the far taps, the staging
  and the band switch are each caught (`make planted-faults`, run on commit
  c06843a).
* Closed: `STATUS.strobe_slip` and `STATUS.deferred` are no longer lost when
  two events come within one `hclk` period. Each event toggle now flips
  again only once the level that `hclk` has taken has come back to the core
  (plan, Alignment, Core side). The strobe and window runs send 15 pairs of
  each variant across the whole `hclk` period; before the change 4 to 10 of
  15 pairs lost the flag, after it none. On commit f3ba6a0 the bench,
  coverage (99.6% of lines, 99.1% of branches) and mutants (29 of 30 and 19
  of 20, the two survivors equivalent) pass in `make test`; two survivors of
  the earlier draw got better tests (record "Status events into hclk").
* Closed: a one-LSB fault in the sine table interpolation's rounding passed
  every bench run, since the catalogue carriers read the table at only 2 to
  48 of its 256 fractions. The `workload` case now raises its band's
  frequency word so that it reads every fraction, and fails on that fault
  (record "Slew misses after the ECO", section Interpolation rounding
  fault).
* Open: release 1.2. The layout of the frozen RTL meets every target but
  the die-area goal: the L at 53% from the frozen netlist has a bounding
  box of 38,883 um2 against the specification's goal of 32,249 um2, which
  predates the loop and is listed in `signoff/pending`. A release needs one
  uninterrupted `make signoff` from an empty `build/`, about 7 h at eight
  threads on this machine (2 h 52 min to the routed database and 3 h 52 min
  from there in the runs of record "Slew misses after the ECO"). The
  placement stage leaves +20.8 ps against its gate of 25 ps. Each ECO route
  attempt walks the whole die (about 40 minutes), and a route attempt that
  stops on DRT-1231 at a pin the round did not touch costs a full attempt.

Findings on release 1.1 fixed on main: the timing model at `hresp` (the
output tables are now timed on the layout; on release 1.1's database the
views check passes, record "Timing model at hresp", while the views handed
off with release 1.1 keep the miss of 8.5 to 11.8 ps); `make signoff` runs
every part to its end; an ECO round that loses more than 0.1 ps of setup
is kept only where it mends slew or load misses and setup stays met;
the clock tree stage no longer mirrors cells, which made two runs of one
commit part after the tree (record "Repeatability").

Releases are made so: `make signoff SIGNOFF_ARGS=--record` runs from a
fresh clone of the candidate commit with an empty `build/`; the record
(`runs/signoff.csv`, the run's record in `runs/`, the README's figures) is
then committed on top of it without any design file; that commit is the
release. A fresh `make signoff` of the release commit then compares its
figures with the release's own record.

Targets against measured results. Figures come from the runs named (records
in `runs/`, with their commits); a figure that rests on the typical-only
macro views is an estimate. The last column is main's layout run and its
sign-off (record "Slew misses after the ECO", section Layout run with the
ECO stage of commit 88948f0).

| target | specification | release 1.1, measured | run | main, layout run of commit eb183ef (RTL of e9292f5; not signed off) |
| --- | --- | --- | --- | --- |
| core clock at SS with OCV, signed off | 0 ps or better, setup and hold, both modes, every corner | setup +20.1 ps at SS in func (modulator loop), hold +20.1 ps SS, +3.0 ps FF; shift mode setup +185.7 ps | `release-1.1`, commit bb0bdbf | setup +7.8 ps at SS in func (modulator loop), hold +20.7 ps SS, +13.9 ps TT, +8.0 ps FF; shift mode setup +142.4 ps, hold +6.1 ps FF |
| lane and fabric clocks | 0 ps or better | met in both modes at every corner | same | met in both modes at every corner |
| latency from release to the DAC port | fixed, at most 56 core cycles | 29 cycles in every run, spread 0 over twenty restarts, on the RTL and on the final netlist | sign-off bench and gatesim, `make restart-report`, `release-1.1` | 29 cycles, spread 0; gatesim 22 of 22 on both netlists |
| throughput | 1 sample in, 4 out per cycle | 1.0000 in, 4.0000 out | bench `workload`, `release-1.1` | 1.0000 in, 4.0000 out |
| clock skew and insertion | 80 ps skew, 350 ps insertion (core budget 300 ps) | core 208.0 to 266.5 ps, skew 58.5 ps at SS (extracted), 50.5 ps at FF; lanes at most 74.1 ps, skew at most 10.1 ps | `scripts/clock_tree_report.tcl`, `release-1.1` | core 212.4 to 288.9 ps at SS (extracted), skew 76.5 ps; 135.7 to 197.3 ps at FF, skew 61.7 ps; lanes at most 87.2 ps, skew at most 11.8 ps |
| Gray pointer buses | 700 ps launch to capture, 150 ps spread | at most 203.8 ps and 135.1 ps, every bus both ways | `scripts/gray_bus_table.tcl`, `release-1.1` | at most 205.0 ps and 112.9 ps |
| static IR drop at SS, bumps every 40 um per rail | 3% per rail | VDD 2.22%, VSS 2.46% | sign-off `ir`, `release-1.1` | VDD 2.05%, VSS 2.24% (21 bumps a rail) |
| SLVT share | at most 32% of cells | 26.6% of 78,874 cells | `scripts/slvt_share.tcl`, `release-1.1` | 21.6% of 110,868 cells |
| utilization | 53% of the L to start | 53.1% sized; 55.7% routed with the tree, repair and hold buffers | floorplan; `scripts/utilization.tcl`, `release-1.1` | 56.9% of the L routed, with the tree, repair and hold buffers |
| die area | within the goal of 32,249 um2 | 30,599 um2 bounding box (200.232 x 152.820 um less a 66.744 x 51.030 um notch) | sign-off `die_area_um2`, `release-1.1` | **over the goal** (pending row): 38,883 um2 bounding box (225.720 x 172.260 um less a 75.222 x 57.510 um notch) |
| size | about 50,000 instances (estimate); planned size the measured count of each unit | 73,664 synthesized cells at 23 taps, the smallest accepted count; within 1.5 times the planned size | sign-off `size`, `release-1.1` | 99,402 synthesized cells as `size` counts them, 94,258 without buffers and ties; planned 100,000 |
| modulator | fourth order, notch by cross-coupling, signed-digit coefficients, truncated bits re-injected | release 1.1: two in-band zeros and the notch, -27.9 to -35.5 dB in band. Main: three in-band zeros and the notch on every band, -35.3 to -37.6 dB in band, notch -18.1 to -24.8 dB, six bands a store | `model/modulator.py`, commit 476573a; record `fourth-order-loop` | the "Main" figures of the release column; the RTL matches the model bit for bit in the `bands` run |
| coverage | 90% of lines and branches | 99.2% of lines, 98.8% of branches | sign-off `coverage`, `release-1.1` | 99.58% of lines, 99.12% of branches |
| mutants | 26 of 30, 14 of 20 caught | 27 of 30, 17 of 20 | sign-off `mutants`, `release-1.1` | 29 of 30, 19 of 20 |
| netlist simulation and equivalence | the bench passes on both netlists; netlists equal to each other and to the RTL | gatesim 20 of 20, equiv 6 of 6, rtl 7 of 7 (7,652 of 7,829 registers' next states proved, the rest as the check notes) | sign-off, `release-1.1` | gatesim 22 of 22, equiv 6 of 6, rtl 7 of 7 (176 of 34,002 compare points rest on 20,000 random cycles) |
| scan shift through every chain | every chain shifts a pattern | 16 chains, 1,505 shift cycles at 10 ns | `scripts/scan_shift.sh`, `release-1.1` | 16 chains, 2,157 shift cycles at 10 ns |
| no control output unknown after reset | four-state check | passes on the RTL and the synthesized netlist | `scripts/reset_xcheck.sh`, `release-1.1` | passes on the RTL and the final netlist |
| DRC, LVS, routing, slew, crossings | no violation | all pass, 0 router markers | sign-off, `release-1.1` | all pass, 0 router markers, 0 of 111,099 nets open, worst slew 297.5 ps at SS and 297.1 ps at FF |
| hand-off views | every view read back; timing model within 5 ps of flat timing without derates | release 1.1's views: missed at `hresp` clock-to-output, 8.5 to 11.8 ps below flat. Written again from the same database with commit b785d9f: every output within 0.3 ps, check passes | `make views-check`, `release-1.1`, `views-hresp` | every view read back, check passes |

## RTL freeze

The RTL was frozen at commit 0de6e80, which set the first interpolator to 23
taps; the synthesis settings that keep register names are those of commit
f75cd08. It is frozen again at commit 97f0ba5, which holds the modulator's
loop mask register once per digit group, for the reason that the loop path
report gives (record "Modulator loop paths"); the model tests, the bench,
coverage and mutants were run again on it.

Release 1.1 is built from that RTL. Main's RTL is frozen again at commit
c06843a, which carries the fourth-order loop and the six-band store, for the
reason that the plan gives in its section "Loop order": the specification
asks for a fourth-order loop, and release 1.1's loop placed two zeros in the
signal band. On it the bench (every run, the new `bands` run included),
coverage (99.6% of lines, 99.1% of branches), mutants (28 of 30 and 18 of
20, with the bench change of 11f3aec, which adds a test only), the model's
tests and the planted RTL faults pass, and on its synthesized netlist and
its third placed trial `rtl` (10,933 of 11,109 registers' next states
proved, the rest as the check notes), `equiv` (6 of 6) and `gatesim` (22 of
22) pass. A later change to `rtl/` needs a reason from a report, a review or
a failing test, named in its commit message and its run record. Main's
RTL is frozen again at commit e9292f5, for such a reason: two status events
within one `hclk` period could leave their sticky flag at 0 (record "Status
events into hclk"). The bench, coverage and mutants were run on it, and on
its synthesized netlist and the layout run's global-route database `rtl` (7
of 7; the check notes that 175 of 34,002 compare points rest on 20,000
random cycles), `equiv` (6 of 6) and `gatesim` (22 of 22) pass.

The floorplan stage sizes the L at 53% utilization from the synthesized
netlist. With the RTL of commit 97f0ba5 (73,678 synthesized cells by the
flow's count: 9,526 um2 of standard cells, 562 um2 of scan growth and 3,940
um2 of macros) that is a die of 200.232 x 152.820 um less a notch of 66.744 x
51.030 um, a bounding box of 30,599 um2, within the specification's goal of
32,249 um2.

The specification estimates about 50,000 instances. The planned size is the
measured count of each unit at the smallest accepted tap count of the first
interpolator (plan, section Implementation), since the mixer and the
modulator map every full-adder bit to a majority cell and two XNOR or XOR
cells where the first estimate counted about one cell. Sign-off's `size`
check holds the netlist to 1.5 times that planned size.

## What changed on main since release 1.1

- The modulator's loop is of fourth order: far taps two to four cycles back
  from every source slot, summed ahead in three carry-save stages off the
  one-cycle recursion, and a second comb tap that shapes the second error
  digit towards the notch (plan, sections Modulator and Loop order). A band
  apply clears the far part, so no group mixes two bands' taps.
- A coefficient macro holds six bands of 20 words; `BAND` requests of 6 to
  15 get an ERROR response (interface, Coefficient store).
- The placement stage moves the far stages' digit copies onto their drivers
  and gives every register that starts a path into the digit registers the
  SLVT flavour before its repair, repairs in passes until the legal
  placement leaves 25 ps, no longer mirrors cells, and returns SLVT cells
  with 150 ps or more of setup slack to LVT (the share falls from about 30%
  to 21.8%).
- The clock tree stage no longer mirrors cells, and builds the modulator's
  recursion a branch of its own (eight groups, leaves of at most 12
  registers), hung where it meets the register mean.
- The timing model's clock-to-output tables are timed on the layout.
- `make signoff` runs every part to its end; `make planted-faults` plants
  nine RTL faults in a copy and requires each to fail a bench run.
- The deferred and strobe slip toggles cross into `hclk` by a two-phase
  handshake: a toggle flips again only once the level that `hclk` has taken
  has come back, so events closer than that are merged and never lost.
- The band_switch case holds mixer sums on rounding half steps in every slot
  and part, and the window run releases a lane from reset on its marker.

## What changed in release 1.1 since release 1.0

- The modulator's mask register (`digits_open`, the loop's clear after an
  invalid group) is held once per digit group in each slot and once per slot
  in the far digit copy. One flop per slot had reached 302 gates through a
  buffer tree across the slot, and headed every one of the loop's 20 worst
  paths at global route (record "Modulator loop paths").
- The coefficient store stands against the east edge of the upper arm, just
  above the notch, beside the modulator. Its 448-bit read side had pulled
  the modulator west into the upper arm; the modulator now sits above the
  notch next to the DAC pins and the clock root.
- Global routes assign layers by resistance against slack, which moves the
  loop's long nets onto M6 and M7.
- Placement and the clock tree repair setup to a 25 ps margin, the measured
  loss from the placement estimate to the global router's.
- The ECO repairs only by sizing and flavour swaps, fails on parasitics that
  do not fit its netlist (`STA-1651`), and keeps a round only when its own
  extraction shows it no worse, with no more router markers than its start.
- The bump feed points in the sign-off configuration follow the new outline.
- The size is no longer listed as open: the planned size is the measured
  count of each unit.

Release 1.0 against the second full pass is described in its record
(`runs/release-1.0.rst`).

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
| `scripts/` | the project's own measurements: floorplan check, Gray bus table, clock tree, SLVT share, utilization, loop paths, scan shift, reset X check |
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
| `make signoff` | the whole block from a clean checkout to GDS, then the feed-point check, `signoff run signoff/samarkand_dsm.toml`, and the project's own scripts (Gray buses, clock tree, SLVT share, utilization, loop paths, views, scan shift, reset check), each with its bad input; every part runs to its end and the target fails if any part failed |
| `make planted-faults` | plants each RTL fault of `tests/faults/faults.list` in a copy of `rtl/` and requires a bench run to fail on it (outside CI, about 40 minutes) |
| `make backend-checks` | the project's own measurements on the final database |
| `make power-sources` | checks that the configuration's feed points are those that `scripts/bump_sources.tcl` derives from the grid |
| `make model` | the Murphi models of the alignment protocol and the configuration bridge (outside CI) |
| `make picture` | the layout picture of the README |
| `tb/run_bench.sh` | the top-level bench runs without sign-off |
| `tb/unit/run_config.sh`, `run_datapath.sh`, `run_lanes.sh` | the unit benches (outside CI) |
| `signoff run signoff/samarkand_dsm.toml` | the whole sign-off, on the routed database |
