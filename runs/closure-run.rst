Closure run
===========

The run took the RTL with the first interpolator at 23 taps and the synthesis
that keeps every register's name through ``make signoff``: synthesis,
floorplan, global placement with the structural scan stitcher, placement,
clock tree, route with slew repaired after the hold buffers, two ECO rounds on
the extracted routed database, fill and GDS, the hand-off views, sign-off and
the project's scripts. The floorplan is the plan's, with the macro grid's own
M7 straps over the sine tables and the bump pattern that treats both rails
alike. Commit c145ff7; the sign-off ran with ``--record``.

Two attempts stopped on the way and were resumed from the stage that changed.
The grid stage stopped with PDN-0179 (the 1.08 um channel between the two
stacked coefficient macros could not be repaired once both had M7 grids of
their own), so only the tables keep own M7 straps. The route stage was killed
by the kernel's out-of-memory killer while a separate ECO trial held 30 GB.

Stages
------

WNS and TNS are setup at SS on ``core_clk``; hold is the worst at SS and at
FF. Up to the route stage the parasitics are the placer's or the global
router's estimates; from the ECO on they are extracted.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold SS / FF (ps)
     - overflow
     - router markers
     - cell area (um2)
   * - global placement, after slew repair
     - -96.6
     - -20.19
     - not timed
     - not run
     - not run
     - not measured
   * - placement, after repair
     - +4.2
     - 0.0
     - not timed
     - not run
     - not run
     - not measured
   * - clock tree, after repair
     - -4.0
     - -0.007
     - +28.2 / +8.7
     - not run
     - not run
     - not measured
   * - global route
     - -48.5
     - -6.34
     - +28.6 / +3.6
     - 0
     - not run
     - not measured
   * - global route, after repair
     - -26.9
     - -2.74
     - +27.7 / +10.2
     - 0
     - not run
     - 14,840 with macros
   * - detailed route, extracted (ECO round 1 start)
     - -25.2
     - -0.34
     - +21.2 / +6.0
     - 0
     - 0
     - 14,840 with macros
   * - ECO round 1, extracted (round 2 start)
     - -15.0
     - -0.17
     - +21.1 / +5.6
     - 0
     - 0
     - 14,841 with macros
   * - ECO round 2, final database
     - -10.8
     - -0.047
     - +21.3 / +5.5
     - 0
     - 0
     - 14,841 with macros

The first ECO round resized 27 cells (24 of them to another threshold
flavour), swapped pins on 6 and added 3 slew buffers; its repair reached
-1.0 ps on the extracted parasitics, and -15.0 ps once the touched nets were
routed again. The second resized 1 cell and swapped pins on 5, and reached
+0.3 ps before rerouting and -10.8 ps after it. Every ECO route ended with no
router marker.

The ECO as first written extracted the routed database in its own session,
and the detailed route after it started with 742,822 violations and crashed
(``checkConnectivity break, net core_rst_n``), since the extraction reorders
the wires it reads. Extraction now runs in a session of its own
(``flow/extract.tcl``). The second round was run with the stage's own
commands on the first round's database, which the same stage had written, and
``make`` then continued from the finish stage.

Sign-off
--------

``signoff run signoff/samarkand_dsm.toml --record`` on the final database, both
modes at every corner with extracted parasitics:

.. code-block:: text

   OPEN  slack        44 of 45 items passed
           fail setup/func/SS: -0.010838 ns (at least 0), u_modulator/g_slot[3].u_slot/digits_open$_DFF_P_/QN
           to u_modulator/g_slot[0].u_slot/held_digits_q[35]$_DFF_P_/D; 15 of 16052 endpoints miss, by 0.04668 ns in all
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 4.6265 % (at most 3), 29.1 mV at clkbuf_5_1__f_core_clk_regs (34.992, 21.33)
           fail drop/VSS: 4.0052 % (at most 3), 25.2 mV at clkbuf_5_1__f_core_clk_regs (34.992, 21.06)
   PASS  rtl          7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   SIGNOFF OPEN samarkand_dsm (not signed off): 26 passed; open: ir, slack; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Besides those three, lock, size, placement, structure, design, equiv, bench
(18 items), coverage, grid, lvs, parasitics, corners, gatesim (20 items),
power (81.3 mW), macros, drc, mutants, routing, constrained, clocks, sdc,
exceptions and goals pass. The ``rtl`` check rests 180 of its 24,027 compare
points on random cycles (the interpolators' group sums), as it notes. The run
before it, on the first ECO round's database (-15.0 ps), failed only on the
pending rows of the three checks that now pass and on the recorded figures,
which this run rewrote in ``runs/signoff.csv``.

Project scripts on the final database: Gray buses at most 187.6 ps launch to
capture and 78.3 ps spread (PASS); core tree 204.0 to 263.6 ps, skew 59.6 ps
at SS (PASS); SLVT 26.1% of 80,246 cells (PASS); 55.7% of the L; the views
read back and the timing model within its bounds of flat timing at every
corner, with the five planted faults reported; scan shift through all 16
chains (PASS) and FAIL on the cut chain; reset X check PASS on the RTL and
the netlist and FAIL on its bad input.

Open items
----------

The worst path runs from slot 3's digit register
(``g_slot[3].u_slot/digits_open``) into slot 0's held digits. The modulator is placed
in the upper arm between the mixers and the coefficient store (record
"Modulator region trials"), the loop met timing after placement (+4.2 ps), and
the routed wires cost it 25 ps, which two ECO rounds brought back to -10.8 ps
by resizing and pin swaps.

The drop is worst at a core tree buffer (``clkbuf_5_1__f_core_clk_regs``) in
the channel between sine tables 2 and 3 (slot 1's pair), where the tree's
buffers and the tables' output registers sit close together. On the 23-tap
die the 40 um bump array puts 14 VDD and 16 VSS bumps on the L, 5 and 2 fewer
than on the 35-tap die on which the bump change was estimated (2.61% and
2.97% there); the nearest VDD bump lies about 20 um from the worst point. The
trials below split the drop by layer.

Not run: a third ECO round, a routed run of any of the grids below, DRC of
every window (sign-off samples them). The views' comparison
and the scan shift ran on this database; the restart table on the final
netlist is in the verification plan.

Drop trials on the final database
---------------------------------

An own estimate (``analyze_power_grid`` fed only at the configuration's 42
VDD and 48 VSS points, with the sign-off power run's instance power and the
specification's macro power) gave sign-off's 4.63% and 4.01% exactly on a copy
of the final database. Rebuilding only the supply wiring of that copy with
other grids, and making layers ideal one by one, split the drop at the worst
buffer as follows; these are estimates, not sign-off figures.

.. list-table::
   :header-rows: 1

   * - case
     - VDD (%)
     - VSS (%)
   * - the closure run's grid
     - 4.63
     - 4.01
   * - M8, V8 and M9 ideal
     - 0.66
     - 0.63
   * - M7 and V7 ideal as well
     - 0.51
     - 0.50
   * - M8 and M9 straps 2.0 um wide (the LEF's largest), same pitch
     - 3.69
     - 3.50
   * - core M7 pitch 5.4 um instead of 10.8 um
     - 4.57
     - 3.96
   * - M8 and M9 2.0 um wide, M8 every 10 um a rail
     - 2.06
     - 2.25

Almost all of the drop lies in the chip grid: the VDD M9 strap that runs over
the worst point carries no bump, and the nearest VDD bumps are 20 um away, so
the current reaches it along M8. Straps of its own in the tables' channels
could win at most the 0.15 points that M7 carries. The last case keeps every
M9 centre and bump point, but halves the chip's M8 pitch inside the block,
which the chip grid would have to accept; with the chip's pitch kept, the best
case measured is 3.69% and 3.50%. None of these grids was routed or signed
off.
