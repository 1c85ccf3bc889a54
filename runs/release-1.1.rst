Release run 1.1
===============

``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit bb0bdbf
with an empty ``build/``, in one uninterrupted run started at 18:51 and
ended at 21:14 (2 h 23 min), with nothing pulled into the checkout and no file in
``build/`` touched while it ran. Against release 1.0 it changes the loop's
mask registers (one per digit group), the coefficient store's place (the
east edge just above the notch), resistance-aware layer assignment in every
global route, placement and tree repair to a 25 ps setup margin, and the
ECO's rules (record "Modulator loop paths", plan sections Floorplan and
Margins, and the plan's ECO section).

Release 1.1 is commit 5238922, which holds this record and the run's
``runs/signoff.csv`` and changes no design file; its design files are those
of bb0bdbf. bb0bdbf itself still carries release 1.0's ``runs/signoff.csv``,
so a fresh ``make signoff`` of bb0bdbf ends with ``record`` failed although
its figures repeat this run's within the check's tolerance, while one of
5238922 compares against this record.

Later work on the findings of this run (main, not part of the release): the
views check's miss at ``hresp`` comes from the timing model and passes on
this run's database with the views written again (record "Timing model at
hresp"); the clock tree stage's ``optimize_mirroring`` did not repeat between
two runs, which made a second clean run of bb0bdbf end at +21.1 ps setup and
+2.5 ps hold at FF (record "Repeatability"); the ECO round that this run
discarded for a setup loss below 0.05 ps is kept under the 0.1 ps tolerance.

Two earlier starts of this release were stopped and are not results. The
first, from commit 958a42d, was stopped in its route stage once trial 1's
ECO showed that its slew repair after the setup passes stopped on RSZ-0074.
The second, from commit f2f2673, was stopped in its route stage once
``make power-sources`` was seen to fail on the new outline (the bump rows
follow the outline's height), which would have stopped ``make signoff``
before sign-off. Commit bb0bdbf writes the feed points again and judges an
ECO round against its start's router markers.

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
   * - global placement, after slew repair
     - -66.2
     - -8.53
     - not timed
     - not run
     - not run
   * - placement, after repair (margin 25 ps)
     - +19.8
     - 0.0
     - not timed
     - not run
     - not run
   * - clock tree, before repair
     - -1.2
     - -0.001
     - -54.0 (worst)
     - not run
     - not run
   * - clock tree, after repair (margin 25 ps)
     - +24.6
     - 0.0
     - +21.5 / +11.9
     - not run
     - not run
   * - global route
     - -5.8
     - -0.054
     - +16.4 / -7.3
     - 0
     - not run
   * - global route, after repair
     - +4.8
     - 0.0
     - +15.5 / +10.0
     - 0
     - not run
   * - detailed route, extracted (ECO round 1 start)
     - +20.1
     - 0.0
     - +20.1 / +3.0
     - 0
     - 0
   * - final database (sign-off)
     - +20.1
     - 0.0
     - +20.1 / +3.0
     - 0
     - 0

Each gate set for this release was met: after placement the slack
(+19.8 ps) stands near the measured placement-to-route loss (21.2 ps on this
placement with ideal clocks), after the global-route repair setup is met
with no overflow, and the routed and extracted database meets setup by
20.1 ps before the ECO. Extraction reads 15.3 ps better than the global
router's estimate after repair.

Routed wire by layer (``report_wire_length -summary -detailed_route`` on
``5_2_route.odb``), against the clean run of release 1.0's inputs:

.. list-table::
   :header-rows: 1

   * - layer
     - release 1.0 inputs, clean run
     - release 1.1
   * - M2
     - 112 mm
     - 71.7 mm (20%)
   * - M3
     - 147 mm
     - 98.4 mm (28%)
   * - M4
     - 64 mm
     - 44.3 mm (12%)
   * - M5
     - 11 mm
     - 16.2 mm (4%)
   * - M6
     - 14 mm
     - 76.6 mm (22%)
   * - M7
     - 1 mm
     - 40.5 mm (11%)

ECO
---

Round 1 started from the routed database with no slew or load miss and
setup met (+20.1 ps read again), so it repaired hold alone: 7 hold buffers,
14 new or changed cells, 27 nets routed again, 0 markers. Extracted, it ended
at setup +20.1 ps and hold +5.3 ps at FF against +3.0 ps at its start, but
its setup was a few hundredths of a ps below the start's, and the rule
(setup no worse than at the start) compares without a tolerance, so the
round was not kept:

.. code-block:: text

   eco: round from setup 20.1 ps, hold 3.0 ps, 0 markers to setup 20.1 ps, hold 5.3 ps, 0 markers: not kept, its start stands
   eco: the round before was not kept, so this round keeps its database unchanged   (rounds 2 and 3)

The final database is therefore the routed one with fill. That the rule
drops a round which gains hold and loses setup below the report's precision
is listed as a weakness.

Sign-off
--------

``signoff run signoff/samarkand_dsm.toml --record`` inside ``make signoff``,
on the final database, both modes at every corner with extracted
parasitics:

.. code-block:: text

   PASS  slack        45 of 45 items passed
           setup/func/SS: 0.020145 ns, u_modulator/g_slot[2].u_slot/held_digits_q[23]$_DFF_P_/QN
           to u_modulator/g_slot[3].u_slot/held_digits_q[28]$_DFF_P_/D
           hold/func/FF: 0.002993 ns, u_config/u_store/g_field[6].staging[22]$_DFF_P_/QN
           to u_modulator/far_real[27]$_DFF_P_/D
   PASS  ir           2 of 2 items passed
           drop/VDD: 2.2181 % (at most 3), 14 mV at g_lane[1].u_buffer/u_macro (75.13, 143.472)
           drop/VSS: 2.4622 % (at most 3), 15.5 mV at u_config/u_store/g_macro[0].u_macro/u_ram (190.772, 62.544)
   SIGNOFF PASS samarkand_dsm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Besides those, lock, placement, size (73,664 synthesized cells), structure,
design, grid, equiv (6 items, 7,723 registers), bench (18 items), coverage
(99.2% of lines, 98.8% of branches), crossings, lvs, parasitics, electrical,
corners, macros, gatesim (20 items), drc (0 violations; the check notes that
its deck ran on 68 of the die's 336 windows), power (81.1 mW), constrained,
clocks (core insertion 220.4 ps mean at SS, skew 50.8 ps, clock slew
20.8 ps), sdc, exceptions, mutants (27 of 30, 17 of 20), routing (0 opens, 0
shorts, 0 violations), rtl (7 items; 7,652 of 7,829 registers' next states
proved, the rest as the check notes) and goals (die 30,599 um2 against
32,249) pass. ``--record`` wrote ``runs/signoff.csv``.

The loop's 20 worst paths on the final database (``make loop-paths``,
extracted) all start at held digit bits, with 20 to 23 gates behind them, at
most 4 buffers and 10 to 21 ps of wire, and lie between +20.1 and +30.1 ps;
no mask register is among them. The worst:

.. code-block:: text

   rank    slack  fanout  behind levels  bufs  cell ps  wire ps  startpoint -> endpoint
   1        20.1      10      21     22     3    676.2      9.7  u_modulator/g_slot[2].u_slot/held_digits_q[23]$_DFF_P_/QN -> u_modulator/g_slot[3].u_slot/held_digits_q[28]$_DFF_P_/D

Project scripts
---------------

Inside ``make signoff``, on the final database: Gray buses at most 203.8 ps
launch to capture and 135.1 ps spread (PASS); core tree 208.0 to 266.5 ps,
skew 58.5 ps at SS and 50.5 ps at FF, lanes at most 74.1 ps with at most
10.1 ps of skew (PASS); SLVT 26.6% of 78,874 cells (PASS); 55.7% of the L;
the loop path report above; scan shift through all 16 chains (83 flops on
each lane clock, 89 and 90 on ``hclk``, 720 or 721 on ``core_clk``), 1,505
shift cycles at 10 ns (PASS), and FAIL on the cut chain alone; reset X check
PASS on the RTL and the netlist and FAIL on its bad input.

The views check failed:

.. code-block:: text

   slow     ahb  hresp  hclk  c-to-q max  260.3  282.2  268.8  -21.9   -8.5  FAIL, over 5.0 ps
   typical  ahb  hresp  hclk  c-to-q max  191.0  211.5  201.4  -20.5  -10.4  FAIL, over 5.0 ps
   fast     ahb  hresp  hclk  c-to-q max  153.3  173.4  165.1  -20.1  -11.8  FAIL, over 5.0 ps
   (model, flat, flat without derates, model less flat, model less flat without derates, in ps)

Every view was read back (abstract, models at slow, typical and fast, the
netlist in both modes, the GDS), every other arc of the model lies within
its limit, and every planted fault of the check was reported. The timing
model puts the latest clock-to-output of ``hresp`` 8.5 to 11.8 ps below flat
timing without derates; release 1.0's views put every clock-to-output within
3.9 ps. Its cause was not found in this session. ``make signoff`` therefore
exited 2, and since the views check stopped the sub-make, the tests that
show each measuring script failing on its bad input (``make test-scripts``)
did not run inside it. They were run after the run ended, on its final
database, in the same checkout: each script passes on the database and fails
on its planted bad input (Gray table, spread and delay; clock tree and a
late leaf; SLVT share and all cells SLVT; utilization and a four-corner
die), exit 0.

``make restart-report`` on the release checkout after the run: twenty link
restarts, each 125 cycles from the boundary and 29 from the release point,
on the RTL and on the final netlist. ``make picture`` drew the README's
layout picture from this run's final database.

Open items
----------

- The views check's miss at ``hresp`` above; the integration notes give the
  chip the margin to add to that arc.
- The modulator's order stays as listed in ``signoff/pending``.
- Weakness of the ECO stage: its keep rule compares setup without a
  tolerance, so this run's only round, which took hold at FF from +3.0 to
  +5.3 ps, was thrown away for a loss below 0.05 ps.
