Status events into hclk
=======================

``STATUS.strobe_slip`` and ``STATUS.deferred`` could be lost when two of
their events came within about one ``hclk`` period. The alignment unit
flipped a toggle once for every event, and the status register took each
toggle through a two-flop synchronizer and counted a change of the
synchronized level. Two flips less than one ``hclk`` period apart (2,500 ps,
under three core cycles) could both fall between two ``hclk`` edges, so the
level looked unchanged and both events were lost.

Fix
---

The toggles now use a two-phase handshake (commits b07b19c and e9292f5). The
status register keeps the level that it has taken in ``deferred_returned``
and ``slip_returned``, which feed its own event compare and return to the core
through ``u_alignment/u_returned_sync``. The alignment unit flips a toggle
only while the returned level equals it, and holds an event that comes in
between, so close events are merged into the next flip. The sticky flag is
set either way, and every toggle level lasts until ``hclk`` has taken it,
whatever the ratio of the clocks. The returned levels are bounded like the
other status crossings (``constraints/func.sdc``) and listed with the
synchronizers in the sign-off configuration. A core reset still returns the
toggles to 0, so it can set both flags itself, as the interface states.

The first version (b07b19c) named the taken level ``deferred_previous`` and
drove the output port from it. Synthesis names such a register after the port,
so the netlist held ``deferred_returned`` and the global placement stage of
the layout run stopped on constraints that named nothing, after 50 minutes.
e9292f5 names the registers after the port.

Tests
-----

The strobe run sends 15 pairs of realigning strobes two core cycles apart
and 15 one cycle apart while the link runs. The window run sends as many
pairs of release points passed without release, with ``RELEASE.point`` 0
and every lane's marker captured 20 to 70 core cycles after the boundary.
The variants alternate from one multiframe to the next, and a multiframe
moves the boundary by 84 ps against ``hclk``, so each variant covers the
``hclk`` period in steps of 168 ps. ``STATUS`` is cleared and read 0 before
every pair and must hold the flag after it.

.. list-table:: Pairs with the flag lost (of 15 per variant)
   :header-rows: 1

   * - flag
     - strobes 2 cycles apart, before
     - strobes 1 cycle apart, before
     - either, after
   * - ``strobe_slip`` (run ``strobe``)
     - 4
     - 10
     - 0
   * - ``deferred`` (run ``window``)
     - 5
     - 10
     - 0

"Before" is the RTL of commit 816566f, run with ``BENCH_RTL``; "after" is
the mended RTL. The eleven runs take 32.9 to 36.5 s together on a quiet
machine, within the bench's 40 s (the pairs add about 1.7 s). The unit
benches of the alignment and configuration units pass; the alignment unit's
bench returns each toggle at once.

``signoff run --only lock,design,bench,mutants,coverage`` on commit db61c21
passed every part (bench 19 of 19 items, coverage, mutants 28 of 30 and 18
of 20). Two survivors of that draw got better tests, and two were found
equivalent:

.. list-table::
   :header-rows: 1

   * - survivor
     - finding
     - change
   * - 107, lane 2's ``hold[2]`` stuck at 1
     - the write-pointer valid flag rises on the marker's write, before the
       four lane cycles after a lane reset
     - window run: in the three cases at 1 word, one lane leaves reset on
       the release multiframe's marker, and the release must come one
       multiframe later (commit 12d4967)
   * - 28, slot 3's ``control_q[5]`` stuck at 0 in the Q mixer's Booth
       correction
     - an error of 4 against the rounding step of 2^15, which no case's tone
       brought near a half step
     - the band_switch case holds eight constant stretches that put a sum of
       every slot and part exactly on a half step and one LSB below it
       (commit 60ef6e0); band_switch and config fail on the mutant at group
       360
   * - 9, ``captured[105]`` inverted in the assembler
     - equivalent: the inverted hold path toggles the bit on every edge
       without a capture, and the register is read an odd number of edges
       after its load
     - none
   * - 103, bit 1 of the receiver's settle increment inverted
     - equivalent: the counter runs 0, 3, 2 instead of 0, 1, 2 and reaches
       the judging value on the same edge; a low read flag clears both
     - none

Each survivor was reproduced by hand in a copy of the RTL and run with
``BENCH_RTL``. ``make test`` in a fresh clone of commit f3ba6a0 (``.ci/run``,
empty HOME, 7 CPUs, 58 min) passed, with coverage at 99.6% of lines and 99.1%
of branches and mutants at 29 of 30 and 19 of 20; the survivors left are 9
and 103.

Layout run
----------

The run has two parts in one checkout and one ``build/`` folder. The first,
``make place backend`` from a clone of commit e9292f5 with an empty
``build/``, ran synthesis, the floorplan, placement and the clock tree, and
its route stage was stopped in detailed route. The
second moved the checkout to commit 2e258ad, whose design, constraint and
flow files equal e9292f5's (the commits between change the bench, the cases,
the documents and the reset check's bad input), and started ``make signoff
SIGNOFF_ARGS=--record`` in it. The content stamps left synthesis to the
clock tree as the first part wrote them, so the second part began at the
route stage, from the tree database. Its global route and repair gave the
first part's figures again to the tenth of a ps.

The new netlist has 99,416 cells against 99,182 at commit 816566f,
synthesized again on this machine: the handshake adds 28 cells to the
alignment unit and 2 to the AHB slave, and ABC's mapping of the flat netlist
moves the modulator by +231 and the mixer by -27 cells with their RTL
unchanged. The outline is the same L.

WNS is setup at SS on ``core_clk``; hold is the worst at SS and at FF. Up to
the global route the parasitics are the placer's or the global router's
estimates; from the detailed route on they are extracted.

.. list-table::
   :header-rows: 1

   * - stage
     - this run (ps)
     - trial 7 of the record "Fourth-order loop" (ps)
   * - placement, after three repair passes (gate 25 ps)
     - +20.8 (passes: +13.5, +18.3, +20.8)
     - +27.7
   * - clock tree, before repair
     - -32.2, hold -89.6
     - not kept
   * - clock tree, after repair
     - +3.5, hold +25.9 SS / +14.0 FF
     - +14.1, hold +17.4 SS / +14.6 FF
   * - global route (0 overflow)
     - -68.4, hold +21.5 SS / +5.4 FF
     - -29.4
   * - global route, after repair
     - -1.1, hold +18.4 SS / +10.0 FF, TNS 0.003 ns
     - +0.3, hold +17.4 SS / +9.9 FF
   * - detailed route, extracted (0 router markers)
     - -9.2 (5 endpoints, TNS 0.018 ns), hold +21.3 SS / +6.7 FF, 28 slew misses
     - +9.4, hold +8.9 SS / +5.0 FF
   * - ECO round 1, the resizer's figure before the round's route
     - +6.4
     - no ECO run
   * - ECO round 1, routed and extracted
     - not reached (see ECO)
     - no ECO run

Placement stopped 4.2 ps short of its 25 ps gate after its three passes. Its
worst path (+20.8 ps) starts at ``u_modulator/sample_q[4]``, which the loop
path report leaves out, since it lists paths that start in a slot. From the
sample flop's clock to the first gate in slot 0 take 113 ps, through a
BUFx12f, an INVx4 and a BUFx6f, before 22 levels into slot 2's
``held_digits_q[7]``. The 20 worst paths that start in a slot lie from
+28.0 ps.

The global-route repair ended with 8 endpoints below 0, the worst at
``held_digits_q[3]`` of slot 1. The antenna check before detailed routing
found 0 net and 0 pin violations. The detailed router took 2 h 3 min at
eight threads. It left 17,481 violations after its first pass, then 3,216,
2,231, 103, 12 and 0 after its optimization passes (the first part's record
had given 25,466 for the first pass, which is the count early in the first
optimization pass). Routed wire: M2 147.7 mm (28%), M3 210.6 mm (39%), M4
123.6 mm (23%), M5 14.9 mm (3%), M6 30.2 mm (6%) and M7 8.6 mm (2%), 535.8
mm in all. Release 1.1 had 33% of its wire on M6 and M7. The extracted
routed database's worst path ends at the far stage register
``u_modulator/far_q[82]``, and the 28 slew misses (at most 33.6 ps over
the 320 ps limit) are at inputs of the sample assembler.

.. image:: img/status-events-routed.png

The picture is this run's routed database (``5_2_route.odb``, before the
ECO), drawn by ``scripts/layout_cells.tcl`` and ``scripts/layout_picture.py``,
cells coloured by unit.

Loss from placement to the global route
---------------------------------------

``scripts/route_loss.tcl`` sets up a session as the route stage does and
reads the tree database of this run (``LOSS_DB`` a copy of
``build/backend/4_cts.odb``, four threads). With the tree stage's clock
wires, its placement estimate gives the tree stage's +3.5 ps. Its unrepaired
global route gives the route stage's -68.4 ps. All ten worst paths at the
global route start at ``u_modulator/far_sign_i[1]``, a far digit copy, and
end at far stage four's product registers (``p4_i``, ``p4_q``), from -68.4
to -36.2 ps. None is in the loop. The worst path, placement estimate
against global route:

.. code-block:: text

   point of the path (ps)                              placement  global route
   launch clock at far_sign_i[1]                           345.1     343.8
   far_sign_i[1] (SDFHx1), QN on 57 um of M6 and M7         96.8      96.2
   INVx2, on 72 um of M5 to M7                              59.3      52.1
   u_far_lag4/place4256, BUFx3, 20 loads on 117 um          79.4      80.1
   u_far_lag4/place4255, BUFx10, 76 loads                   82.5      69.7
   XOR2x2 at the end of that net, its wire included        151.5     265.0
   ten cells to p4_i[110]                                  330.6     338.2
   required time                                          1177.7    1176.6
   slack                                                   +32.5     -68.4

The BUFx10's net reaches 76 product gates over 207 um of M2 to M5. At the
far gate the global route reads 113.5 ps more than the estimate, more than
the whole path's loss of 100.9 ps, of which the two cells before it win 20
ps back. The placement stage moves each far digit copy onto the cell that
drives it, so the copy's output carries the distance to the far products,
and the placement repair drives them through this one buffer chain. In this
run the loss from placement to the unrepaired global route (89.2 ps) is set
by these far nets, not by the loop. Trial 7's worst paths before its
global-route repair were not recorded, so whether its far nets were shorter
is not known. The global-route repair mends these paths (the repaired worst
lies in the loop), and after the detailed route the worst path again ends
at a far stage register.

The loop's own worst path at the unrepaired global route reads -14.0 ps
(slot 0's ``held_digits_i[1]`` to slot 1's ``held_digits_q[3]``, 25 levels,
16.3 ps of wire), and its twenty worst lie from -14.0 to -0.5 ps.

Checks on the new netlists
--------------------------

``signoff run --only rtl,equiv,gatesim`` with a copy of the sign-off
configuration whose ``files.synth`` names this run's synthesized netlist and
whose ``files.odb`` names a copy of its global-route database
(``5_1_grt.odb``): ``equiv`` 6 of 6 (91 s), ``rtl`` 7 of 7 (812 s; the check
notes that 175 of 34,002 compare points rest on 20,000 random cycles) and
``gatesim`` 22 of 22 (951 s) pass.

ECO
---

First form (stopped)
~~~~~~~~~~~~~~~~~~~~

Round 1 of the ECO stage as it stood at commit 2e258ad started from the
extracted routed database with 0 router markers. For the 28 slew misses
``repair_design`` put 4 buffers on 4 nets, and its setup passes sized 10
cells, after which the resizer read +6.4 ps (its own figure, with the
touched nets unrouted). With 7 flavour swaps that is 186 new, moved or
changed cells and 415 nets to route again: every net of every cell whose
pins changed, including the other pins of the loads that a new buffer took
over. The round's detailed route worked over the whole die: pin access took
9 minutes, its first pass 26 minutes (831 violations after it) and its
second about as long (308 after it). Sixty-six minutes after the unrouted
database was written it stopped on DRT-1231 at
``u_config/u_store/g_field[15].staging[60]$_DFF_P_/SI``, a pin on a net that
the round had not touched. The stage took that net's wires off and routed
again in the same session, where the failed route had left its wires half
written: the router's first pass routed every net again from its guides and
left 17,801 violations, as the route stage's first pass had. That attempt
was stopped before it ended.

The worst slew miss on the extracted routed database is 41.2 ps (361.2 ps
against 320 ps at ``u_assembler/_1938_/A2``); the earlier form of this
record gave 33.6 ps, which is the eighteenth pin of the list. All 28 misses
are loads of one net, ``u_assembler/net4121``: a BUFx10 drives 64 loads over
35 um, and the slew is 74.8 ps at the driver and up to 361.2 ps at the far
loads, so the wire sets it. An SLVT driver moved it by 2 ps; the miss needs
the net split.

ECO with the flavour pass
~~~~~~~~~~~~~~~~~~~~~~~~~

Commit dd63aa7 changed the stage (plan, ECO): setup is first repaired by
swapping cells on paths under 5 ps to their SLVT twins, which keeps every
wire and extracted parasitic, with a swap undone where a hold path then
falls under 5 ps; a cell left in place in its footprint loses only the nets
that one of its pins left or joined; and each detailed-route attempt runs in
a session of its own from the unrouted database, the next attempt unrouting
the net of a pin that had no access point. Before the change, a trial on
the routed database and its SPEF (a session of its own, four threads) swapped
20 cells and read setup -9.2 -> +6.4 ps at SS and hold +6.7 -> +4.9 ps at FF,
with the slew misses unchanged. Both branches of ``flow/eco_route.tcl`` were
run on stub inputs (the route replaced by a pass and by a printed DRT-1231)
before the run.

The same checkout, moved to commit dd63aa7 (its design, constraint and flow
files other than the ECO's equal e9292f5's) and with the same ``build/``,
ran ``make signoff SIGNOFF_ARGS=--record`` on eight cores. The content
stamps kept synthesis to the route stage; the ECO stage ran from the routed
database.

.. list-table::
   :header-rows: 1

   * - round
     - repair
     - route
     - extracted result
   * - 1
     - 4 buffers on ``u_assembler/net4121`` for its 28 slew misses; 22 cells
       to SLVT, 1 back for hold (21 swapped): +6.4 ps before the route; 184
       changed cells (the buffers and the loads they took over), 8 nets to
       route again
     - attempt 1: pin access 9 min, 675 violations after the first pass, 289
       after the second, then DRT-1231 at
       ``u_config/u_store/g_field[15].staging[60]$_DFF_P_/SI`` (net12147, a
       scan input driven by a hold buffer, about 10 um east of the repaired
       net), 68 min; attempt 2 with net12147 unrouted: 675, 289, 259, 1, 1,
       0 violations, 69 min of detailed route
     - setup +7.6 ps at SS, hold +19.4 ps SS / +6.6 ps FF, 0 slew or load
       misses, 0 router markers: kept
   * - 2
     - nothing under the margins: no cell changed
     - none
     - the database of round 1
   * - 3
     - nothing under the margins: no cell changed
     - none
     - the database of round 1

The same pin stopped the first form's route too, with other edits, so it
does not follow from the edits themselves but from the region around them
that the router rips up in its third pass. Each attempt walks the whole die
in its first two passes (about 25 minutes each at eight threads, 34 GB),
however few nets it routes.

Rounds 2 and 3 took about ten minutes each (extraction and the repair
session, no route). The finish stage (fill, final database, netlist, GDS
and SPEF) read setup +7.6 ps at SS, hold +19.4 ps at SS and +6.6 ps at FF,
with 0 TNS, and reports 19,147 um2 of cells at 50% utilization; the GDS
stream found no orphan cell. The hand-off views were written in a session a
corner and a mode, about 12 minutes each.

.. image:: img/status-events-final.png

The picture is this run's final database (``6_final.odb``), drawn by
``scripts/layout_cells.tcl`` and ``scripts/layout_picture.py`` as ``make
picture`` draws it (115,441 cells without fill, 14 macros).

Sign-off
~~~~~~~~

``make signoff SIGNOFF_ARGS="--record -j 14"`` ran again in the same
checkout and build folder, moved to commit f3ff706 (same design, constraint
and flow files as dd63aa7). The content stamps kept every stage from
synthesis to the views, so the run began at its sign-off parts. A first start
at c435ebc failed ``power-sources``: the sign-off configuration still held
the feed points of the release 1.1 outline (15 bumps a rail), where the
grid of this outline has 21. Commit f3ff706 writes them again from
``scripts/bump_sources.tcl``, and the run was started again on it.

``signoff run`` ended ``SIGNOFF OPEN``: 27 checks passed, ``goals`` is open
on the die-area row of ``signoff/pending`` (38,883 um2 against 32,249 um2),
and ``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and
``record`` are N/A with the reasons it printed (``record``: the figures were
written, not compared). Its figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - setup, func, SS
     - +7.6 ps, ``u_modulator/held_digits_q[37]`` to ``u_modulator/far_i[39]``
   * - hold, SS / TT / FF
     - +19.4 / +12.0 / +6.6 ps (FF: ``u_modulator/far_i[113]`` to the SI pin
       of ``u_modulator/levels_q[58]``)
   * - shift mode
     - setup +141.9 ps at SS, hold as in func
   * - DAC outputs, func, SS
     - output setup +52.7 ps
   * - static IR drop at SS
     - VDD 2.05%, VSS 2.24% (limit 3%), both at the lane 1 elastic buffer,
       from the 63 feed points a rail
   * - power
     - 86.1 mW at SS on the workload run
   * - coverage
     - 99.58% of lines, 99.12% of branches
   * - mutants
     - 29 of 30 and 19 of 20 (survivors 9 and 103, found equivalent earlier)
   * - gatesim, equiv, rtl, lvs, drc, routing
     - 22 of 22, 6 of 6, 7 of 7, 7 of 7, 3 of 3, 6 of 6 (0 opens, 0 shorts)
   * - cells
     - 99,402 synthesized as ``size`` counts them; 94,258 without buffers
       and ties

The parts after it:

* ``backend-checks`` failed on ``clock-tree`` alone (next section). The
  Gray pointer buses took at most 206.1 ps with a spread of 117.3 ps
  (limits 700 and 150 ps); 21.7% of 110,571 cells are SLVT (limit 32%);
  the cells fill 56.8% of the L; the views check passed (abstract, models
  at three corners and netlists name the same 365 bits, every model within
  its bound of flat timing, every planted fault reported).
* ``test-scripts`` failed on the same check: ``clock_tree_report`` should
  pass on the final database and did not. Every other script passed on the
  database and failed on its bad input.
* ``dft-checks`` passed: no control output unknown after reset on the RTL
  and the netlist, and the check failed on its bad input (status flags
  without a reset); all 16 scan chains shift through the final netlist (2,157
  shift cycles at 10 ns), and the check failed on the chain cut at its
  middle (chain 7 alone).

``make signoff`` therefore ended ``failed: backend-checks test-scripts``.

Clock tree
~~~~~~~~~~

The project's clock tree check (``scripts/clock_tree_report.tcl``, on the
extracted final database) fails on ``core_clk`` at SS: the sinks' insertion
delays run from 280.4 to 357.7 ps (mean 320.2, skew 77.3 ps). The plan holds
the core tree to 300 ps, and the specification caps it at 350 ps, so the
layout misses a target of the specification by 7.7 ps. At FF it passes
(183.3 to 239.8 ps); the lane clocks pass (at most 87.2 ps, skew at most
11.8 ps). Sign-off's ``clocks`` check, which judges the port registers'
skew, passed. The figures are latest arrivals with the specification's 5%
late derate, as the check reads them.

Cause, read on the final database and its SPEF at SS (one openroad session
that traces each sink's clock path, and one that groups the sinks by the
clock gate above them):

* Every core_clk sink lies behind three BUFx24 delay buffers in series
  between the root buffer at the notch and the first branch
  (``delaybuf_14_core_clk`` to ``delaybuf_16_core_clk``, 73.4 ps). The tree
  builder had put them ahead of the register tree and the field gate to
  balance them against the clock gates' own small trees. The clock tree
  stage then hangs every gate on the register tree and removes the gates'
  trees, so the three buffers balance nothing and delay every sink alike.
  The same database with the three buffers removed, their wire read from the
  placement estimate and every other net from the SPEF, gives 197.6 to
  279.2 ps, but 81.6 ps of skew.
* The skew's early end is the modulator's field gate: its 2,588 registers
  come at 280.4 to 301.2 ps (mean 291.8), 36 ps before the 5,816 ungated
  registers' mean of 327.8 ps. Its late end is the staging gates: the
  latest, ``u_config/u_store/g_stage[5]``, has its 64 registers at 353.7 to
  357.7 ps. The gates were hung by an estimate of their branch and wire that
  the finished tree does not meet.
* On the clock tree stage's own database, on the placement estimate, the
  same check reads 298.5 to 404.8 ps with 106.3 ps of skew: the miss was
  there from the tree stage on, and no stage before the final checks judged
  the tree.

Clock tree stage change
~~~~~~~~~~~~~~~~~~~~~~~

Commit 595e9e8 changes the clock tree stage (``flow/cts.tcl``) in two steps,
both after the stage has hung the clock gates on the register tree:

* each buffer that is the trunk's only load is removed and its loads join
  the trunk, until the trunk branches. This moves no sink against another;
* after the loop's branch is hung, each gate's registers are measured
  against the ungated registers' mean on the placement estimate, and a gate
  more than 8 ps late becomes an SLVT ``ICGx2``. Early gates stay.

Read first on the final database, with the three trunk buffers removed in a
scratch session, their wire on the placement estimate and every other net
from the SPEF: 197.6 to 279.2 ps at SS, skew 81.6 ps, with the field gate's
registers at 197.6 to 218.3 ps and ``g_stage[5]``'s at 275.2 to 279.2 ps.
The trunk step alone would therefore have missed the skew limit.

Three tree-stage trials, each from a copy of this run's placed database
(``3_place.odb``) in a build folder of its own, eight threads:

.. list-table::
   :header-rows: 1

   * - trial
     - gate step
     - result
   * - 1
     - early gates: a tree buffer in series per pass; late gates: one level
       nearer the root per pass
     - the late gates loaded the upper levels, the register mean moved and
       the passes swung (``g_stage[10]`` early, then late); the session
       stopped on a script error in its second pass. Not kept.
   * - 2
     - early gates only, up to four buffers in series
     - the field gate took four buffers and met the mean within 1.8 ps, but
       before repair 503 endpoints missed setup (worst -21.0 ps, TNS
       -1,268 ps) against 316 (-32.2 ps, -161 ps) in the layout run, and the
       setup repair stood at -6.2 ps on the loop's digit registers from its
       310th to its 370th iteration: the field registers launch into the
       loop, so their early clock is slack there. Stopped there.
   * - 3 (committed)
     - late gates to SLVT ``ICGx2`` (a version that went on to x3, x4 and x5
       made the four gates farthest from their tap later at each step:
       9.4, 11.6, 14.3 ps)
     - 12 gates swapped; staging gates' registers -19.1 to +14.3 ps
       against the ungated mean, the field gate's -52.9 ps (placement
       estimate)

Trial 3 against the layout run's tree stage, same placed database:

.. list-table::
   :header-rows: 1

   * - figure
     - layout run
     - trial 3
   * - trunk buffers removed, register mean at SS (placement estimate)
     - none, 350.3 ps
     - 3, 349.9 -> 290.5 ps
   * - loop branch registers at SS
     - 336.9 to 357.8 ps
     - 277.5 to 298.5 ps
   * - worst setup slack before repair
     - -32.2 ps (TNS -161.2 ps)
     - -7.6 ps (TNS -20.6 ps)
   * - after repair: setup SS, hold SS, hold FF
     - +3.5, +25.9, +14.0 ps
     - +3.4, +18.4, +14.0 ps
   * - hold buffers
     - 9,188
     - 9,467
   * - core_clk at SS, clock tree check on ``4_cts.odb`` (placement estimate)
     - 298.5 to 404.8 ps, mean 342.0, skew 106.3 ps
     - 227.8 to 318.7 ps, mean 277.6, skew 90.9 ps
   * - core_clk at FF, same
     - 196.6 to 282.8 ps, skew 86.2 ps
     - 147.1 to 232.9 ps, skew 85.8 ps

The placement estimate reads the tree later than the extraction does: on the
layout run it read 404.8 ps where the extracted final database read
357.7 ps, and 106.3 ps of skew for 77.3 ps. Trial 3 is not judged against
the limits here, since only the extracted final database is: its figures
on the estimate still fail both limits at SS. Whether the committed stage
meets 300 ps and 80 ps is open until a layout run from the tree stage on
reaches extraction.

Trial 3 went on through the route stage's global route and repair
(``flow/route.tcl`` of this commit, eight threads), and was stopped once its
``5_1_grt.odb`` was written, at the start of detailed routing:

.. list-table::
   :header-rows: 1

   * - figure
     - layout run
     - trial 3
   * - global route, before repair: setup SS, hold SS, hold FF
     - -68.4, +21.5, +5.4 ps
     - -67.5, +4.1, +0.5 ps
   * - overflow
     - 0
     - 0 (no overflow reported by the incremental routes either)
   * - after repair: setup SS, hold SS, hold FF, TNS
     - -1.1, +18.4, +10.0 ps, 0.003 ns
     - +4.1, +21.0, +10.0 ps, 0
