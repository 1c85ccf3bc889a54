Repeatability
=============

Two clean runs of commit bb0bdbf printed the same figures through the clock
tree, the global route and its repair (+19.8, +24.6, -5.8 and +4.8 ps), but
their routed databases differed, so their ECO rounds started from different
figures. One ended at setup +20.1 ps and hold +3.0 ps at FF (release run
1.1), the other at +21.1 ps and +2.5 ps. These runs looked for the first
stage whose result differs between two runs of one input.

Each stage was run by hand from release run 1.1's own input database, with
the environment that ``mk/backend.mk`` sets (``NUM_CORES=8``), and its result
was compared with release run 1.1's by content: ``write_def`` of each routed
database, the global-route guides, every instance's place and orientation,
each pin's preferred access points, the SPEF without its date line, and the
stage log without its times. An ``.odb`` file carries no date (two clock-tree
databases of one input were the same byte for byte), so where the files
differ, the difference is in their content.

Stages run twice
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - input
     - second run against release run 1.1
   * - extraction (``flow/extract.tcl``)
     - ``5_2_route.odb``
     - the same SPEF, apart from its date line
   * - route (``flow/route.tcl``)
     - ``4_cts.odb``
     - the same log, guides and routed DEF: 79,279 nets, 347,833 um of wire,
       797,680 vias. The ``.odb`` files differ in 190 bytes (global route)
       and 170 bytes (detailed route), which are the numbers of the preferred
       access points of 16 of 269,856 pins, at the same positions
   * - ECO round 1 (``flow/eco.tcl``)
     - ``5_2_route.odb``, ``round_1.spef``
     - the same log up to its keep rule, the same unrouted database byte for
       byte and the same end SPEF apart from its date line
   * - clock tree (``flow/cts.tcl``)
     - ``3_place.odb``
     - the same ``4_1_tree.odb`` byte for byte and the same log, apart from
       ``optimize_mirroring``: 25,590 cells mirrored against 25,591, and 5
       cells in another orientation in ``4_cts.odb``

The ECO's log differs in its last line only, because the main branch's keep
rule now allows 0.1 ps: the round went from setup 20.145 ps to 20.136 ps and
hold 3.0 ps to 5.3 ps at FF, as in release run 1.1, and was kept this time.

Trial 1b (commit 1974230, record "Modulator loop paths") had started from a placed database
that is the same byte for byte as release run 1.1's. Its clock-tree log
differs from the release's in the same line alone (25,592 mirrored), and its
``4_cts.odb`` has 7 cells in another orientation, among them 5 of the same
cells.

.. code-block:: text

   release 1.1   [INFO DPL-0020] Mirrored 25591 instances
                 [INFO DPL-0022] HPWL after           295132.8 u
   this run      [INFO DPL-0020] Mirrored 25590 instances
                 [INFO DPL-0022] HPWL after           295133.5 u

   cell                                  master   release 1.1 | this run
   u_modulator/g_slot[1].u_slot/_6205_   MAJx2    MY   | R0
   u_modulator/levels_q[18]$_DFF_P_      SDFHx1   MX   | R180
   u_second/u_late_i/_2344_              NAND2x1  R180 | MX
   u_second/u_late_i/_2347_              AOI22x1  MX   | R180
   u_second/u_late_i/_2350_              OA211x2  MY   | R0

Cause
-----

The clock tree stage is the first that does not repeat, and within it only
``optimize_mirroring`` differs. In this OpenROAD the command keeps its nets in
a hash map keyed by their addresses, sorts them by half-perimeter alone, and
then flips cells greedily in that order, so among nets of equal length the
order, and with it the result, follows the heap. (The OpenROAD project later
changed the sort to break ties by net id.) Nothing before it in the stage
differs. Right after a database is read, the command gave the same flips in
five sessions. In the clock tree stage it runs after the repair has added and
removed cells, and there the order changed from run to run.

The route stage's ``detailed_placement`` sets almost every flip back to its
row's orientation: 25,604 cells change orientation between ``4_cts.odb`` and
``5_1_grt.odb``, and 81 move. The flips therefore change the first global
route and the repair made on it. The later routes are incremental on that
first one, so they carry its differences into the detailed route.

Effect
------

The route stage run from this run's clock-tree database, which differs from
release run 1.1's by the 5 flips, against release run 1.1:

.. list-table::
   :header-rows: 1

   * - figure
     - release run 1.1
     - from this run's tree
   * - global route: wire, vias
     - 459,815 um, 631,193
     - 459,823 um, 631,179
   * - global route: setup at SS, hold at FF (ps)
     - -5.8, -7.3
     - -5.8, -7.3
   * - after repair: setup at SS, hold at SS and FF (ps)
     - +4.8, +15.5, +10.0
     - +4.8, +15.2, +10.0
   * - detailed route: cells
     - 83,126
     - the same places and orientations
   * - detailed route: nets routed otherwise
     - reference
     - 18,033 of 79,279, their wire changed by 2,350 um in all
   * - detailed route: wire, vias, markers
     - 347,833 um, 797,680, 0
     - 347,823 um, 797,643, 0
   * - extracted: setup at SS (ps)
     - +20.1
     - +19.6
   * - extracted: hold at FF (ps)
     - +3.0, ``staging[22]`` to ``far_real[27]``
     - +3.4, ``staging[24]`` to ``far_real[29]``

The routed cells are the same, since the route stage's legalization set the
5 flipped cells back, but almost a quarter of the nets took other routes. The
worst hold path of this route is the one that the second clean run reported
(``u_config/u_store/g_field[6].staging[24]`` to ``u_modulator/far_real[29]``).
Two clean runs of commit bb0bdbf can therefore part by about half a
picosecond of setup and of hold, and more through the ECO rounds that start
from them.

Fix
---

``flow/cts.tcl`` no longer calls ``optimize_mirroring`` after its
``detailed_placement``. Two runs of the stage on release run 1.1's
``3_place.odb``, run at the same time as a detailed route, wrote the same
``4_cts.odb`` byte for byte and the same log, and the route stage run on
each of the two wrote the same ``5_2_route.odb`` byte for byte and the same
log. On it:

.. list-table::
   :header-rows: 1

   * - figure
     - release run 1.1, mirrored
     - without mirroring
   * - clock tree after repair: setup at SS, hold at SS and FF (ps)
     - +24.6, +21.5, +11.9
     - +21.1, +20.3, +11.6
   * - global route: wire, vias
     - 459,815 um, 631,193
     - 469,950 um, 638,860
   * - global route: setup at SS, hold at FF (ps)
     - -5.8, -7.3
     - -6.8, -6.3
   * - after repair: setup at SS, hold at SS and FF (ps)
     - +4.8, +15.5, +10.0
     - +4.8, +16.2, +9.5
   * - detailed route: wire, vias, markers
     - 347,833 um, 797,680, 0
     - 350,111 um, 752,987, 0
   * - extracted: setup at SS (ps)
     - +20.1, in the loop
     - +19.9, ``u_mixer`` slot 3 (the loop's worst +20.5)
   * - extracted: hold at SS and FF (ps)
     - +20.1, +3.0
     - +18.0, +4.1, at a sine table's write data

The figures before the detailed route are placement and global-route
estimates, which lose the mirroring's 2.2% of half-perimeter. The route
stage's repair then made other moves (83,136 routed cells against 83,126, of
which 274 differ in master or place), and the routed and extracted result
lies 0.2 ps below the release's in setup and 1.1 ps above it in hold at FF.

Not run or not checked
----------------------

- The stages before the clock tree were not run again here. The placement
  stage also calls ``optimize_mirroring`` after it legalizes. Its two runs
  compared (trial 1b and release run 1.1) gave the same ``3_place.odb``, but
  it is open to the same hazard.
- The ECO rounds, fill, finish and sign-off were not run on the route of the
  tree without mirroring.
- The second clean run with +21.1 ps and +2.5 ps was not on this machine, so
  its databases were not compared. That its routes differ from release run
  1.1's by a clock tree of other flips is the likely cause, not a measured one.
