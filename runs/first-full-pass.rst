First full pass: clock tree, routing, GDS and sign-off
======================================================

The placed and repaired database of the landed RTL (``build/flow/3_place.odb``,
79,508 synthesized cells, recorded in ``first-placement.rst``) was taken
through the project's back-end stages by ``make views`` at commit 45827c8,
with eight threads: clock tree and repair at both corners, global route and
repair, detailed route, fill, GDS, extraction and the hand-off views. The
whole sign-off then ran on the result. Timing below is setup and hold on
``core_clk`` at SS and FF with 5% derates and 27 ps of uncertainty.

Clock tree
----------

The tree builder hung the nine clock gates on a small tree of their own, and
the modulator's band fields launched 52 ps after the loop registers nearest
the root. The worst paths after the tree ran from the band fields into the
loop (-80.1 ps). ``flow/cts.tcl`` now moves each gate to the register-tree
net that lands its registers on the register mean at SS:

.. code-block:: text

   cts: core_clk register mean 261.4 ps over 6329 pins at slow
   cts: u_modulator/u_fields_gate/u_cell   in 129.0 -> 107.3 ps on core_clk_regs   76.1 um, branch 147.4 ps, sinks were 276.4 ps
   cts: u_config/u_store/g_stage[0..7]     in 153.6..179.2 -> 141.7..168.4 ps, sinks were 261.4..284.3 ps

Four buffers and their delay cells of the gates' old tree were left without a
load, because the clean-up matched only ``clkbuf`` names and the builder's
balancing cells are named ``delaybuf``. They stay in this pass's database;
the second pass removes them (seven cells).

After repair at both corners the tree measured, with placement estimates at
SS, 243.9 to 313.3 ps of insertion on ``core_clk`` (mean 278.7 ps, skew
69.4 ps), the lanes 61.9 to 97.5 ps (skew 7.1 to 16.8 ps) and ``hclk`` 107.4
to 117.5 ps. The skew limit holds; the 300 ps insertion budget does not, and
the latest pins are the macros', 15 to 35 ps after the register mean.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS SS (ps)
     - TNS SS (ns)
     - hold SS (ps)
     - hold FF (ps)
     - overflow
     - router markers
   * - tree built, gates moved, before repair
     - -63.9
     - -11.06
     - -54.2
     - not reported
     - not run
     - not run
   * - after repair at both corners
     - -23.5
     - -1.76
     - +23.3
     - +11.5
     - not run
     - not run
   * - global route
     - -65.1
     - -12.37
     - +22.4
     - -0.4
     - 0 (M2 38.3%, M3 30.7% used)
     - not run
   * - after repair on global-route parasitics
     - -41.3
     - -8.67
     - +16.3
     - +10.7
     - 0
     - not run
   * - detailed route, fill, extracted
     - -26.8
     - -2.73
     - +18.8
     - +3.8
     - 0
     - 0

Detailed routing took seven iterations (20,064 markers after the first, 2,171
after the second, none after the stubborn-tile passes). The cell area is
15,621 um2 with the macros. The GDS was streamed with the platform's layer
table; the hand-off views (abstract LEF, netlist, SDC, SPEF, and Liberty
written one corner a session) were written.

Sign-off of the first pass
--------------------------

``signoff run signoff/samarkand_dsm.toml -j 8 --record`` ran whole on this
database in 29 minutes: SIGNOFF FAIL, 18 checks passed (lock, size,
placement, design, grid, lvs, coverage, bench, parasitics, corners, macros,
routing, drc, constrained, exceptions, sdc, mutants, goals), 10 failed.

.. code-block:: text

   FAIL  equiv        fail macros: 1 of 916 macro inputs differ from the synthesised netlist: g_lane[0].u_buffer.u_macro/rclk
   FAIL  gatesim      11 of 20 items passed: every run fails on the final netlist ("codes leave idle ... but follow no start of case")
   ERROR power, ir    the workload test=workload fails on the final netlist
   FAIL  slack        setup/func/SS -26.8 ps (266 of 16,772 endpoints, 2.73 ns in all, all in the modulator loop);
                      removal/shift -27.0 ps at SS (core_rst_n to u_core_reset/first, 10 endpoints);
                      hold/shift -49.3 ps at SS (scan_in[6] to a sine table's output register, 2 endpoints)
   FAIL  clocks       slew/func/TT 64.0 ps (at most 60) on 3 of 8,044 clock pins
   FAIL  electrical   11 scan_in ports meet logic with no buffer
   FAIL  structure    8 unread inputs not listed (hburst, hprot, htrans[0])
   FAIL  crossings    212 crossings with no [[crossing]] entry
   FAIL  rtl          1,140 registers' next states differ from the RTL, 144 RTL registers unpaired (names merged by synthesis), and the macro pin above

The first three have one cause. The tree stage hung each macro clock pin on
the nearest register leaf of its clock, and for the read clock of lane 0's
elastic buffer that leaf lay below the coefficient store's staging clock gate
(``clknet_3_6__leaf_u_config/u_store/staging_clock[6]``, 16.6 um away). The
macro was then clocked only when that staging word loaded, so the lane's words
never reached the core in the netlist simulations. Equivalence found it as a
changed macro input. ``flow/cts.tcl`` now takes leaves from the clock's
ungated tree only, and gives each macro pin a tree buffer of its own at the
pin, fed from the net above that leaf (second pass, below).

The structure and crossings misses were configuration: the unread AHB-Lite
sideband and the crossing schemes are now listed with their reasons. The
scan inputs now get buffers at their pins in the tree stage, and the tree and
route stages repair the scan inputs' hold as shift mode times it. The removal
miss on the core reset synchronizer in shift mode, the clock-pin slew at TT
and the ``rtl`` check's unpaired registers are not mended yet.

DRC ran the kit's deck on 68 of the die's 336 windows and judged none of its
markers (36,138 markers in 19 rules that stock blocks break too). LVS traced
the GDS's metal and vias to the cells' pins (the kit has no LVS deck) and
passed. The three macros are black boxes with no layout in both.

Second pass
-----------

The same placed database went through the stages again at commit 63537c9,
with the macro pins on their own buffers, the scan inputs buffered, and the
scan inputs' hold and the resets' removal repaired as shift mode times them.
The tree after repair, with placement estimates at SS:

.. code-block:: text

   clock     corner   sinks macros      min     mean      max     skew  verdict
   core_clk  slow      7539     14    223.3    258.3    289.0     65.7  PASS (skew 80, insertion 300)
   core_clk  fast      7539     14    142.1    175.1    201.6     59.5  PASS (skew 80, insertion 300)
   rx0_clk   slow        86      1     66.1     68.5     77.2     11.1  PASS (skew 80, insertion 350)
   rx3_clk   slow        86      1     82.2     86.2     94.8     12.6  PASS (skew 80, insertion 350)
   hclk      slow       179      0    107.4    114.7    117.5     10.0  not judged

The macro pins land 10.9 to 30.7 ps after the register mean (first pass: 14.7
to 34.6 ps, latest 313.3 ps). Setup after the tree's repair was -23.0 ps at SS
(TNS -1.49 ns), hold +23.3 ps at SS and +8.7 ps at FF.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS SS (ps)
     - TNS SS (ns)
     - hold SS (ps)
     - hold FF (ps)
     - overflow
     - router markers
   * - after the tree's repair
     - -23.0
     - -1.49
     - +23.3
     - +8.7
     - not run
     - not run
   * - global route
     - -65.1
     - -11.88
     - +22.4
     - +6.0
     - 0 (M2 38.2%, M3 30.7% used)
     - not run
   * - after repair on global-route parasitics
     - -40.1
     - -8.39
     - +18.7
     - +10.1
     - 0
     - not run
   * - detailed route, fill, extracted
     - -36.4
     - -3.28
     - +17.0
     - +7.1
     - 0
     - 0

The cell area is 15,616 um2 with the macros; 86,267 cells (fill and taps
aside), 26.4% of them SLVT. Setup came out 9.6 ps worse than in the first
pass on the same placement, all of it in the modulator's loop.

Sign-off of the second pass
---------------------------

``signoff run signoff/samarkand_dsm.toml -j 8 --record`` on this database:

.. code-block:: text

   PASS  lock, size, structure, placement, design, equiv, lvs, grid, coverage, parasitics,
         corners, power, bench, gatesim (20 of 20), clocks (40 of 40), constrained,
         exceptions, sdc, routing, macros, drc
   FAIL  slack        setup/func/SS: -36.4 ps, u_modulator/near_real_triple[165] to held_digits_q[33];
                      286 of 16,772 endpoints miss, by 3.278 ns in all (every other item passes,
                      removal and hold in shift mode included)
   FAIL  electrical   slew/*/SS: 26 pins over; worst u_assembler/_1747_/C 335 ps (at most 320)
   FAIL  crossings    u_alignment.deferred_toggle to u_ahb.u_status.u_status_sync.stage[8]: stage 1
                      feeds scan_out[5] as well as the second stage
   FAIL  ir           drop/VDD 3.18% (at most 3), 20 mV at (33.6, 26.2) um;
                      drop/VSS 7.92%, 49.9 mV at (13.2, 8.1) um
   FAIL  rtl          1,140 of 8,163 registers' next states differ from the RTL; 144 RTL and
                      81 netlist registers have no partner
   SIGNOFF FAIL samarkand_dsm (not signed off): 23 passed; failed: rtl, crossings, ir, slack, electrical

   figures: synth_cells=79494 die_area_um2=32249 core_area_um2=31471 cell_area_um2=11548
            wire_length_um=3.7182e+05 power_mw=83.007 period_ns=0.88889 setup_slack_ns=-0.036361
            hold_slack_ns=0.00709

The lane's stopped read clock is gone: equivalence, the netlist simulations
and the power workload pass. The shift-mode removal and scan-input hold misses
of the first pass are repaired. What is left:

- Setup in the modulator's loop, -36.4 ps. The modulator is placed in the
  upper arm (plan, section Regions) and its loop's wires are long; both
  field-bus trials in the plan and an ECO are the next steps.
- Slew in the sample assembler, 335 ps against 320 ps on 26 pins, after the
  route stage's hold buffers; repair_design was not run after them.
- Scan chain 5 ends on a synchronizer's first stage, which the stitcher's
  test did not recognize in the status synchronizer's bit 8.
- Static drop on VSS, 7.92%, at the L's southwest corner, 34 um from the
  nearest VSS bump. The VSS bumps start 40 um up, and 13 land on the L against
  18 for VDD.
- The ``rtl`` check pairs registers by name, and synthesis renames and merges
  them (the mixer's partial-product rows, the AHB slave's held fields), so
  1,140 next states stay unproved. The final netlist is proved equal to the
  synthesized one and passes every bench run; flip-flop names are to be kept
  in synthesis.

With these five misses listed in ``signoff/pending``, a second whole run on
the same database, without ``--record``, ended SIGNOFF OPEN: 24 checks
passed, the record among them (every figure within 2% of
``runs/signoff.csv``), and rtl, crossings, ir, slack and electrical open.

Project scripts on the final database
-------------------------------------

``make backend-checks test-scripts`` and ``make dft-checks`` on the final
database and its SPEF (the scripts' own extraction):

.. code-block:: text

   gray buses: every pointer bus, both directions: launch to capture at most 182.4 ps (rx2 to core, SS),
               spread of arrivals at most 70.8 ps: PASS (limits 700 ps, 150 ps)
   clock tree: core_clk SS 210.7 to 267.9 ps, skew 57.2 ps; FF 132.6 to 186.9 ps, skew 54.3 ps;
               lanes at most 74.2 ps of insertion and 12.9 ps of skew: PASS (80 ps, 300/350 ps)
   slvt share: 26.4% of 86,267 cells are SLVT, limit 32%: PASS
   utilization: 56.0% of the L (27,881 um2 of core), cells 11,547.5 um2, macros 3,939.8 um2
   test-scripts: every script passes on the database and fails on its bad inputs
   reset xcheck: PASS on the RTL and the synthesized netlist; FAIL on its bad input, as it must

Not run in this record: an ECO on the routed database (``flow/eco.tcl``), and
a DRC of every window (sign-off's deck ran on a sample of them).
