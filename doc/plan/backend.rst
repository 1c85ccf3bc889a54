Clock tree, routing and hand-off
--------------------------------

The stages after global placement are OpenROAD scripts that each read the
database of the stage before and save their own: ``flow/cts.tcl``
(``4_cts.odb``), ``flow/route.tcl`` (``5_1_grt.odb``, ``5_2_route.odb``),
``flow/finish.tcl`` (``final/6_final.odb`` with its DEF, netlist, GDS and
SPEF) and ``flow/views.tcl`` (one Liberty corner a session). ``flow/eco.tcl``
repairs the routed database in place of a rebuild. Every stage loads the slow
(SS) and fast (FF) corners of the three flavours through ``flow/corners.tcl``,
so each repair works on both corners at once, and reads
``constraints/func.sdc`` again with ``clock_tree_built`` set once the tree
exists, so that the port budgets follow the tree. The make rules are in
``mk/backend.mk``. A stage runs again only when the content of its inputs
changes, and every stage runs on 8 threads.

``scan_en`` is left free in the flow, so that the scan inputs are timed and
repaired with the data inputs, and its own paths are cut. Both sign-off modes
hold it constant, so it has no timing there.

Clock tree
~~~~~~~~~~

The core tree starts at the ``core_clk`` pin on the notch's inner corner. A
``BUFx24`` placed at the pin drives the trunk to the roots that the tree
builder puts in the middle of their sinks, so the modulator at the notch lies
nearest the source. The tree is an H-tree of SLVT ``BUFx12f`` below a
``BUFx24`` root, with sink clustering, and it is routed on M4 to M7 with the
upper layers for the long trunk segments. Clock wires are estimated as M5
(19 ohm/um against the platform's average of 51 ohm/um), which is what the
trunk is routed on. SLVT buffers were chosen over LVT because they took
30 ps off the core insertion delay (run S1), for a few hundred SLVT cells.

The 18 macro clock pins (the four elastic buffers' read and write clocks, the
two coefficient macros and the eight sine tables) are disconnected before the
tree is built and connected after it to the nearest register leaf of their
own clock. The tree builder therefore builds no separate macro tree, whose
arrivals would spread by their own 165 ps or so, and every macro is clocked
like the registers beside it. The lane trees and the ``hclk`` tree are built
in the same run from their pins on the north and west edges.

The modulator's one-cycle recursion gets a branch of its own. Its digit
registers lie over about 110 x 70 um of the upper arm, and on the register
tree they parted below the tree's first branch, so that every path of the
recursion carried the tree's skew and the derates of four or five unshared
levels: 38 ps between launch and capture on the worst path of the first
fourth-order trials. Before the tree is built, 868 registers are taken off the
clock net: every ungated register that starts a path into the slots' digit
registers (the digit registers and their mask copies, the samples, the step
and the far rows, traced as the placement stage traces them), the far stages'
digit copies and the code level registers, which capture from the
recursion. The band field registers, which also start such paths, stay
behind their clock gate. After the tree, the branch is built from the
registers' places: the registers are split by halves along the longer side
of their box into eight groups and each group into leaves of at most 12
registers; a ``BUFx12f`` stands in the middle of each leaf and of each
group, and a ``BUFx24`` root in the middle of the groups. The root hangs on
the register-tree net whose arrival, with the branch's own measured delay,
meets the mean arrival of the other registers, and up to three tree buffers
in series make up a gap of more than 10 ps. On the fourth-order loop's trial
placement the branch is 105 ps deep, its registers arrive at 335 to 357 ps
against a register mean of 346 ps, and the tree's worst setup slack before
repair is -0.7 ps on trials 6 and 7, against -21.0 ps without the branch on trial 6 (record
"Fourth-order loop"). A first branch of four groups with leaves of
16 had up to 57 fF on a group buffer and spread its registers over 28 ps
(-15.2 ps before repair).

After the tree, setup is repaired with a 25 ps margin and hold with a 15 ps
margin at both corners, and the cells are legalized. The setup margin is the
placement stage's, the measured loss from the placement estimate to the
global router's estimate on the same cells (run record "Modulator loop
paths"). The hold margin covers the difference between the placement
estimate and the extracted parasitics.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks (macro pins)
     - insertion delay at SS
     - skew at SS
     - limit
     - run
   * - ``core_clk``
     - 5305 (14)
     - 245 ps
     - 25 ps
     - 300 ps budget, 350 ps, 80 ps
     - S1
   * - ``rx0_clk`` to ``rx3_clk``
     - 130 (1) each
     - 72 to 140 ps
     - 5 to 25 ps
     - 350 ps, 80 ps
     - S1
   * - ``hclk``
     - 186
     - 83 ps
     - 4 ps
     - none
     - S1

Routing
~~~~~~~

Signals are routed on M2 to M7, with M1 holding only the cells' pins and
rails, and clocks on M4 to M7. M8 and M9 carry the grid alone. Global routing
uses the platform's layer adjustment of 0.25 and assigns layers by each net's
resistance against its slack (``-resistance_aware``, given to every global
and incremental route, since each call sets it anew). Without it the router
left 79% of the wire on M2 and M3, the two most resistive routing layers,
and the modulator loop's worst path read 25.8 ps worse at global route. On the global-route parasitics
the design is repaired for slew and capacitance, then for setup (5 ps margin)
and hold (10 ps margin), and the changed nets are routed again
incrementally. The technology LEF of the kit has no antenna rules, so
``check_antennas`` finds nothing. Should a later LEF carry rules, the stage
repairs them and checks again after detailed routing. Detailed routing ends when the router's
checker is clean or its iterations run out, and the stage prints the count of
remaining markers from its report.

Fill and finish
~~~~~~~~~~~~~~~

Every row is filled with plain ``FILLER`` and ``FILLERxp5`` cells, since decap
added after routing can break spacing to the wires, and the supplies are
connected again. The database and DEF are written before extraction, which
drops the router's patches. The GDS is streamed by KLayout from the DEF with
the platform's layer map and cell layouts, as the stock flow does. The
``.lyt`` is written into the DEF's own folder, because KLayout reads its LEF
paths relative to the DEF and silently drops every signal via when they do
not resolve. The kit's macros have no layout, so their cells stay empty by
name (``GDS_ALLOW_EMPTY``). Parasitics are extracted with the kit's one set of
rules.

Hand-off views
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/backend/views``
     - written by
   * - layout
     - ``samarkand_dsm.gds``
     - KLayout from the final DEF
   * - abstract
     - ``samarkand_dsm.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - timing model
     - ``samarkand_dsm_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``write_timing_model``, one corner a session
   * - netlist
     - ``samarkand_dsm.v``
     - ``write_verilog`` without fill and taps
   * - parasitics
     - ``samarkand_dsm_slow.spef``, ``_fast.spef``
     - one extraction, since the kit has one set of rules
   * - constraints
     - ``samarkand_dsm_func.sdc``
     - ``write_sdc`` after the final timing, with the tree's reference pins

Each Liberty corner is written in a session of its own, because with several
corners loaded every view gets the slow corner's clock-to-output. The model
is written from a copy of ``constraints/func.sdc`` without
``set_driving_cell``, since ``write_timing_model`` would count the port
driver into every arc, and with no clock source latency. The timing models
rest on the macros' typical-only views and are estimates to that extent.

ECO
~~~

``flow/eco.tcl`` runs in three rounds on the routed database. Each round
reads the database and the SPEF extracted from it at both corners, removes
the fill, and repairs slew and load where a pin comes within 5% of its limit
(320 ps of slew for every cell of the kit). The margin covers the wires that
the round routes again and the hold buffers that it adds, and a round with
no pin that close leaves slew and load alone, since ``repair_design`` on a
routed database with nothing to repair has stopped on ``RSZ-0074``. Setup is
then repaired by threshold flavour first: every LVT or RVT cell on a path
under 5 ps at the slow corner takes its SLVT twin, path by path, while the
SLVT share stays under 30%, and a cell on a path that then holds under 5 ps
at either corner goes back to its flavour and is not swapped again. The kit
draws the three flavours alike, apart from the implant layers, so a swapped
cell keeps its place, its wires and its extracted parasitics, and the slack
read after the swaps is the extracted figure with no route to follow.

Where setup is still missed, it is repaired by sizing in up to four passes.
After each pass the extracted parasitics are read again, and the next pass
repairs to a margin of the gap just measured between the resizer's own
figure and the re-read one (at most 15 ps). The passes only size cells and
swap their threshold flavour: a pin swap or an added buffer changes a net's
pins, and its extracted wires no longer fit it. Every read of a SPEF fails
the stage on ``STA-1651`` (a net whose parasitics name pins it no longer
has), since no slack read on such a file counts. Hold is then repaired with
a 5 ps margin. A hold buffer takes over a load and its wire, so slew and
load are repaired once more where a pin then comes within 5% of its limit by
the resizer's own wires. Every unchanged cell is locked while the new and
resized cells are legalized, and the nets of each new, moved or resized cell lose
their wires. A cell left in place in its footprint loses only the nets that
one of its pins left or joined, such as a load that an added buffer now
drives. The touched nets are routed again globally. The incremental
global route takes the wires off every net of a cell whose master changed,
a flavour swap included, and the detailed route then takes those nets too.
A round with flavour swaps alone routes nothing, so its route session
makes the same swaps again on the round's starting database, where no
global route runs, and every wire stays in place.

The detailed route and the round's judgement run in ``flow/eco_route.tcl``,
each attempt in a session of its own from the database with the touched
nets unrouted; the global-route guides are in that database. The router
finds access points only for the pins of the nets it has to route, so when
it rips up an untouched net near the edits it can meet a pin without one
(``DRT-1231``) and stop. The attempt then records the pin's net and exits
with code 3, and the make recipe starts the next attempt, which unroutes
that net too, up to four attempts. A failed route leaves its session with
wires half written, so no attempt goes on in it. The round is then
extracted and timed again. It is kept only when it ends with no more
router markers and no more slew or load misses than it started with, with
setup no more than 0.1 ps worse than it started and with no hold miss that
it did not start with. A round that mends slew or load misses may give up
setup margin as long as setup stays met, since sign-off fails on either
miss. Otherwise its starting database stands as its result, and the rounds
after it keep that database too, since they would repeat the round exactly. So a round that
restarted the route and kept markers never reaches sign-off.

The 0.1 ps tolerance is the precision of the slack reports. Rerouting the
touched nets moves the wires of the worst setup path by a few hundredths of
a picosecond even where the round did not change that path. In release run
1.1 the only round took hold at FF from +3.0 to +5.3 ps and printed setup
+20.1 ps before and after; without a tolerance it was not kept for a loss
below 0.05 ps. Run again on the same routed database and SPEF with the
tolerance (run record "Repeatability"), the round repeated exactly, went from
setup +20.145 ps to +20.136 ps and hold at FF from +3.0 to +5.3 ps, and was
kept.

Repeatability
~~~~~~~~~~~~~

Every back-end stage must give the same database when it runs twice on the
same input at the pinned thread count, so that a figure in a run record can
be made again. This was measured stage by stage on release run 1.1's
databases, comparing content: the routed DEF, the global-route guides,
instance orientations, pin access points, the SPEF without its date line and
the logs without their times (run record "Repeatability").

Extraction, the route stage from one clock-tree database (global route, both
repairs and the detailed route on 8 threads) and ECO round 1 from one routed
database and its SPEF repeat exactly. The route stage's two database files
differ in under 200 bytes, which are the numbers that pin access gives to the
preferred access points of 16 of 269,856 pins. Their positions are the same.

In release 1.1 the clock tree stage did not repeat. It ended with
``optimize_mirroring``, which in this OpenROAD takes its candidates in an
order that follows heap addresses, so two runs on the same legalized cells
mirrored 25,591 and 25,590 cells and left 5 of them in different
orientations. The printed setup figures stayed the same to 0.1 ps, but the
first global route differed and the detailed routes then differed too.
Routed from the two trees, the databases had the same cells, but 18,033 of
79,279 nets took other routes (2,350 um of wire changed), and extracted they
met setup by 20.1 and 19.6 ps and hold at FF by 3.0 and 3.4 ps.

The route stage's legalization sets almost every mirrored cell back to its
row's orientation (25,604 cells change orientation between ``4_cts.odb`` and
``5_1_grt.odb``), so the flips act only on the first global route and its
repair, on which the later incremental routes build. The clock tree stage
therefore does not mirror. Two runs of it then wrote the same ``4_cts.odb``
byte for byte, and the route stage on each the same ``5_2_route.odb``.
Without the flips the first global route is 2.2% longer (469,950 um against
459,815 um) and reads -6.8 ps against -5.8 ps, its repair ends at the same
+4.8 ps, and the routed database, extracted, meets setup by 19.9 ps and hold
at FF by 4.1 ps, against 20.1 ps and 3.0 ps in release run 1.1.

The placement stage mirrored after it legalized until the fourth-order
loop's trials. Its two runs compared then gave the same ``3_place.odb``, but
it was open to the same hazard, and on the fourth-order loop's trial 5 the
repair ended at +25.0 ps and the stage, after legalization and mirroring, at
+16.6 ps; without the mirroring (trial 6) it ended at +24.9 ps. The placement stage no longer mirrors either; two
runs of it on four threads (trial 6 and ``make place`` of the same scripts)
gave the same counts of moved, swapped and relaxed cells and the same slack.

Measurement scripts
~~~~~~~~~~~~~~~~~~~

Each script reads a database (``DESIGN_DB``), prints a table and its verdict,
and exits non-zero on a miss or when it cannot find what it measures. With
``CHECK_SETTINGS`` it sources a Tcl file after loading, which is how
``tests/scripts/run.sh`` plants the bad inputs under ``tests/scripts/`` and
shows that each script fails on them and passes on the final database.

.. list-table::
   :header-rows: 1

   * - script
     - measures
     - limit
   * - ``scripts/gray_bus_table.tcl``
     - each Gray pointer bus between a lane and the core, both directions:
       the delay of every bit from the launch register's clock pin to the
       synchronizer's first stage, and the spread of their arrivals
     - 700 ps delay, 150 ps spread
   * - ``scripts/clock_tree_report.tcl``
     - insertion delay and skew of each clock over its register and macro
       clock pins, and each macro pin against its clock's mean
     - 80 ps skew, 300 ps insertion (core), 350 ps insertion (lanes)
   * - ``scripts/slvt_share.tcl``
     - SLVT cells as a share of all standard cells, fill and taps left out
     - 32%
   * - ``scripts/utilization.tcl``
     - cells, taps and macros over the area of the L-shaped core
     - printed

The Gray bus script finds the buses by tracing the pointer registers
(``write_pointer_gray``, ``write_pointer_valid`` in each lane receiver,
``read_pointer_gray``, ``read_pointer_valid`` in the lane alignment) to the
registers of the other clock, so it does not depend on how synthesis names
the synchronizer's bits, and each bus must have exactly seven bits. The delay
of a bit is counted as the crossing's ``set_max_delay -ignore_clock_latency``
counts it. Its arrival adds the launch clock's latency and takes off the
capture clock's, so the spread is what the synchronizer's flip-flops see.
Both scripts that read timing take the extracted SPEF of the routed
database. Without one, the Gray bus script fails and the clock tree script
falls back to the placement estimate and says so.
