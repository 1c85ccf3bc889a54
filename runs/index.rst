Runs
====

One row a run that decided something. WNS and TNS are setup at the slow
corner on ``core_clk`` (SS, 0.63 V, 5% derate, 27 ps uncertainty) with
placement parasitics; hold is the worst hold slack where the run reports it.
Overflow and DRC count are those of global routing and of the detailed
router's markers. ``runs/signoff.csv`` holds the main figures of the last
whole sign-off run, written by ``signoff run --record`` (main's layout run with the ECO stage of commit 88948f0, SIGNOFF OPEN; release run 1.1's are in its release commit 5238922). Area is the cell area with macros. Each record is named in the last
column.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - cells
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - modulator alone, run 9
     - placed and repaired, modulator only
     - 22,159
     - +6.0
     - 0.0
     - +6.3
     - not run
     - not run
     - 2,672
     - ``modulator-alone.rst``
   * - first synthesis
     - synthesized
     - 94,059
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 15,977
     - ``first-synthesis.rst``
   * - synthesis after the mixer and modulator rework
     - synthesized
     - 78,786
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 14,104
     - ``first-synthesis.rst``
   * - first placement of the full block
     - global placement, legalized
     - 80,081
     - -145.2
     - -41.0
     - not run
     - not run
     - not run
     - 11,690
     - ``first-placement.rst``
   * - the same, after timing repair
     - placed and repaired
     - 80,197
     - -11.4
     - -0.30
     - not run
     - not run
     - not run
     - 11,713
     - ``first-placement.rst``
   * - placement on the landed RTL, after timing repair
     - placed and repaired
     - 80,851
     - -32.1
     - -4.90
     - not run
     - not run
     - not run
     - not measured
     - ``first-placement.rst``
   * - clock tree and global route on an early placement (earlier RTL)
     - global route, repaired
     - 108,385
     - -160.9
     - -24.2
     - +25.7 SS, +9.4 FF
     - 0
     - not run
     - not measured
     - ``clock-tree-trial.rst``
   * - first full pass (commit 45827c8): clock tree, route, GDS, sign-off
     - routed, filled, extracted; sign-off FAIL
     - 79,494 synthesized
     - -26.8
     - -2.73
     - +18.8 SS, +3.8 FF
     - 0
     - 0
     - 15,621
     - ``first-full-pass.rst``
   * - second full pass (commit 63537c9): macro pins on the ungated tree, scan hold and reset removal repaired
     - routed, filled, extracted; sign-off FAIL on four checks
     - 79,494 synthesized, 86,267 placed
     - -36.4
     - -3.28
     - +17.0 SS, +7.1 FF
     - 0
     - 0
     - 15,616
     - ``first-full-pass.rst``
   * - first interpolator at 23 taps
     - synthesized
     - 74,485
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 13,524
     - ``first-interpolator-23-taps.rst``
   * - register names kept through synthesis (23 taps)
     - synthesized, floorplan; sign-off ``rtl`` only
     - 74,778
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 13,391
     - ``register-names.rst``
   * - modulator region trials (four regions, two netlists)
     - global placement
     - 74,778 to 79,494 synthesized
     - -1,054 to -500 against -149 and -81 without a region
     - not kept
     - not run
     - not run
     - not run
     - not measured
     - ``modulator-region.rst``
   * - closure run (commit c145ff7): 23 taps, names kept, two ECO rounds
     - routed, filled, extracted; SIGNOFF OPEN (setup, drop)
     - 74,764 synthesized, 80,246 placed
     - -10.8
     - -0.047
     - +21.3 SS, +5.5 FF
     - 0
     - 0
     - 14,841
     - ``closure-run.rst``
   * - release run 1.0 (commit 4d52d64): chip grid M8/M9 2.0 um, M8 each rail every 10 um; three ECO rounds in passes
     - routed, filled, extracted; SIGNOFF OPEN (setup)
     - 74,764 synthesized, 80,244 placed
     - -12.1
     - -0.049
     - +22.4 SS, +5.2 FF
     - 0
     - 0
     - 14,841
     - ``release-1.0.rst``
   * - release 1.0 inputs placed again, probed at global route (commit d1b3eda)
     - placed; global route without saving, ideal clocks
     - 74,778 synthesized
     - +4.2 placed; -72.3 routed as the route stage ran it, -45.7 resistance-aware
     - 0.0 placed
     - not timed
     - not recorded
     - not run
     - not measured
     - ``loop-paths.rst``
   * - trial 1 (commit ff39717): loop mask copies, store beside the modulator; margin 5 ps
     - global route and its repair
     - 73,678 synthesized
     - +2.0 placed, -21.6 at global route, -9.8 after repair
     - 0.0 placed
     - +16.8 SS, +10.0 FF
     - 0
     - not run
     - not measured
     - ``loop-paths.rst``
   * - trial 1b (commit 1974230): as trial 1, margin 25 ps
     - global route and its repair
     - 73,678 synthesized
     - +19.8 placed, +24.6 after the tree, -5.8 at global route, +4.8 after repair
     - 0.0 placed
     - +15.5 SS, +10.0 FF
     - 0
     - not run
     - not measured
     - ``loop-paths.rst``
   * - release run 1.1 (commit bb0bdbf): mask copies, store beside the modulator, resistance-aware routes, 25 ps margins, ECO rules
     - routed, filled, extracted; SIGNOFF PASS
     - 73,664 synthesized, 78,874 placed
     - +20.1
     - 0.0
     - +20.1 SS, +3.0 FF
     - 0
     - 0
     - 14,596 with macros
     - ``release-1.1.rst``
   * - timing model at hresp, on release run 1.1's database (commit bb0bdbf):
       clock-to-output tables timed on the layout
     - hand-off views written again; views check PASS
     - 78,874 placed (release run 1.1)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
     - ``views-hresp.rst``
   * - repeatability runs (commit bb0bdbf's scripts on release run 1.1's databases; then the tree without mirroring)
     - clock tree, route, extraction and ECO round 1, each run again
     - 83,126 instances routed, taps and macros included
     - +20.1 and +19.6 routed, extracted, from two mirrored trees; +19.9 without mirroring
     - 0.0
     - +3.0 and +3.4 FF; +4.1 FF without mirroring
     - 0
     - 0
     - not measured
     - ``repeatability.rst``
   * - fourth-order loop, first synthesis (commit c06843a)
     - synthesized
     - 99,182
     - far stages +208, recursion +76.2 (ideal clocks and wires)
     - not read
     - not timed
     - not run
     - not run
     - 17,063 with macros
     - ``fourth-order-loop.rst``
   * - fourth-order loop, placed trial 1 (copies where placed)
     - clock tree
     - 99,182 synthesized
     - +7.2 placed, -8.4 tree
     - not read
     - +22.0 SS, +11.4 FF (tree)
     - not run
     - not run
     - not measured
     - ``fourth-order-loop.rst``
   * - fourth-order loop, placed trial 2 (96 copies on their drivers)
     - global route and repair
     - 99,182 synthesized
     - +5.6 placed, +0.1 tree, -23.4 global route, -5.6 repaired
     - not read
     - +21.9 SS, +9.6 FF (tree)
     - 0
     - not run
     - not measured
     - ``fourth-order-loop.rst``
   * - fourth-order loop, placed trial 3 (all 112 copies on their drivers, commit 6869fdd)
     - global route and repair
     - 99,182 synthesized
     - +7.5 placed, +10.3 tree, -36.2 global route, -1.5 repaired
     - not read
     - +19.1 SS, +8.6 FF (tree)
     - 0
     - not run
     - not measured
     - ``fourth-order-loop.rst``
   * - fourth-order loop, placed trial 6 B (quantizer input registers SLVT, no mirroring, loop branch of four groups)
     - global route and repair
     - 99,182 synthesized
     - +24.9 placed, +8.0 tree, -19.4 global route, +1.9 repaired
     - not read
     - +15.1 SS, +9.9 FF (repaired)
     - 0
     - not run
     - not measured
     - ``fourth-order-loop.rst``
   * - fourth-order loop, placed trial 7 (repair passes to 25 ps, loop branch of eight groups, commit 746134d)
     - global route and repair
     - 99,182 synthesized; 109,981 instances legalized after the global-route repair, taps and tree included
     - +27.7 placed, +14.1 tree, -29.4 global route, +0.3 repaired
     - not read
     - +17.4 SS, +9.9 FF (repaired)
     - 0
     - not run
     - not measured
     - ``fourth-order-loop.rst``
   * - fourth-order loop, trial 7 routed in detail and extracted (commit 746134d's scripts)
     - detailed route, extraction
     - 99,182 synthesized
     - +9.4 routed, extracted
     - 0.0
     - +8.9 SS, +5.0 FF
     - 0
     - 0
     - 19,089 cells
     - ``fourth-order-loop.rst``
   * - status handshake, layout run of the frozen RTL (commit e9292f5; the route stage in a checkout of 2e258ad, the ECO, finish and views in one of dd63aa7, sign-off in one of f3ff706, same design files)
     - sign-off: SIGNOFF OPEN (goals: die area, pending); the project's clock tree check failed (core_clk insertion 357.7 ps at SS, cap 350)
     - 99,416 synthesized
     - +20.8 placed, +3.5 tree, -68.4 global route, -1.1 repaired, -9.2 routed and extracted, +7.6 final
     - 0.0 (final)
     - +19.4 SS, +6.6 FF (final)
     - 0
     - 0 router markers; sign-off drc and routing pass
     - 19,147 cells (final)
     - ``status-events.rst``
   * - clock tree stage trial 3 (commit 595e9e8's tree stage on the layout run's placed database)
     - tree and global route with repair, stopped at detailed route
     - 99,416 synthesized
     - +3.4 tree, -67.5 global route, +4.1 repaired
     - 0.0 (repaired)
     - +21.0 SS, +10.0 FF (repaired)
     - 0
     - not run
     - not measured
     - ``status-events.rst``
   * - commit e301d4f made again from an empty ``build/`` through the route stage, then the ECO stage of commit ead5d54
     - final database with 31 nets left without wires by ECO round 2 (sign-off lvs fails); sign-off electrical passes on round 1's database; the project's clock tree check passes (core_clk 212.4 to 288.9 ps at SS, skew 76.5 ps)
     - 99,416 synthesized
     - +20.8 placed, -67.5 global route, +4.1 repaired, +5.3 routed and extracted, +3.3 ECO round 1, +12.7 final
     - 0.0 (final)
     - +20.6 SS, +6.2 FF (final, 31 nets unwired)
     - 0
     - 0 router markers; 39 slew misses on the routed database (sign-off: 14 pins at SS, 25 at FF), none on round 1's
     - 19,169 cells (final)
     - ``slew-after-eco.rst``
   * - main's layout run with the ECO stage of commit 88948f0 (checkout of eb183ef; the stages through route as built from commit e301d4f, equal in content)
     - sign-off: SIGNOFF OPEN (goals: die area, pending), no check failed; ``make signoff`` every part passed; the project's clock tree check passes (core_clk 212.4 to 288.9 ps at SS, skew 76.5 ps)
     - 99,416 synthesized
     - +20.8 placed, -67.5 global route, +4.1 repaired, +5.3 routed and extracted, +3.3 ECO round 1, +7.8 round 2, +7.8 final
     - 0.0 (final)
     - +20.7 SS, +8.0 FF (final, func); +6.1 FF (shift)
     - 0
     - 0 router markers; sign-off drc, lvs (0 of 111,099 nets open), routing and electrical (worst slew 297.5 ps) pass
     - 19,169 cells (final)
     - ``slew-after-eco.rst``
