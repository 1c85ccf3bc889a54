Implementation
--------------

The block is synthesized in OpenROAD-flow-scripts and then taken through the
project's own OpenROAD stages, each a script in ``flow/`` that saves a
database under ``build/flow``. A stage runs again only when the content of
its inputs changes. The cell counts under Synthesis come from the synthesis
of the 23-tap RTL. The other measured figures below come from ``make place``
on the full RTL of 78,786 cells with the first interpolator at 35 taps, the
run of the record "First placement of the full block"; they rest on
typical-only views of the three macro types and are estimates until the
routed block is signed off.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - database
   * - synthesis
     - ``flow/config.mk`` (ORFS)
     - ``1_synth.v``
   * - outline, rows and tracks
     - ``flow/floorplan.tcl``
     - ``2_1_floorplan.odb``
   * - macros
     - ``flow/macros.tcl``
     - ``2_2_macros.odb``
   * - pins
     - ``flow/pins.tcl``
     - ``2_3_pins.odb``
   * - scan flip-flops
     - ``flow/scan_swap.tcl``
     - ``2_4_scan.odb``
   * - taps and power grid
     - ``flow/grid.tcl``
     - ``2_5_grid.odb``
   * - global placement, chains, legal placement
     - ``flow/global_place.tcl``
     - ``3_1_global.odb``
   * - timing repair
     - ``flow/place.tcl``
     - ``3_place.odb``

Synthesis
~~~~~~~~~

Synthesis maps at the slow corner (``CORNER = WC``) with LVT, RVT and SLVT
cells, LVT first, so that flip-flops and clock buffers are LVT and the port
driver ``BUFx4_ASAP7_75t_R`` stays in the library. The stock adder map and the
ABC pass inside ``synth`` are switched off (``ADDER_MAP_FILE`` empty,
``SYNTH_ARGS = -noabc``), and ABC maps once with its delay script at
889 ps. ``DFFHQx4`` is kept out of the mapping because it has no scan twin,
so every flip-flop is a ``DFFHQNx*`` that the scan stage can replace.
``SYNTH_HIERARCHICAL = 1`` with ``SYNTH_MINIMUM_KEEP_SIZE = 0`` keeps every
module, so that cells carry their unit's name for counting and for the
floorplan regions.

The netlist keeps every RTL register as flip-flops of its own, named after
the register, so that sign-off can compare it with the RTL register by
register. Two hooks change the stock script for this. The canonicalize step
(``flow/synth_canonicalize.tcl``) maps the register arrays of the
interpolator branches to flip-flops, as the RTL is read, and marks every
flip-flop ``keep``. Without the mark, Yosys merges registers that have the
same inputs, such as the first interpolator's last delay stage and its
delayed output, the low and sign bits of the modulator's taps and triples,
the mixer's top control bits, the AHB slave's write index and address bits,
and the alignment's release flag and run flag. The synthesis script
(``flow/synth.tcl``) runs the stock one with ``synth -nofsm``, so that the
configuration unit's access state and target and the bridges' states keep
their RTL encoding, and takes the mark off just before the flip-flops are
mapped, so that flops nothing reads are still removed. On the 23-tap RTL
this adds 98 flip-flops and 293 cells (0.3% of the cell area), and the slack
at the slow corner before placement is no worse.

``make synth`` writes the cell count of each unit to
``build/flow/synth_units.txt``. The planned size of each unit is its count
in the synthesis of the RTL with the fourth-order loop (commit c06843a),
given below with the first estimates that it replaces. The planned size of
release 1.1, at the same first interpolator, was 74,485 cells with a
modulator of 22,963 and a configuration unit of 3,196. The first synthesis
and the rework of the mixer and modulator are in the run record "First
synthesis and the first interpolator's tap count", and the fourth-order loop
in the record "Fourth-order loop".

.. list-table::
   :header-rows: 1

   * - unit
     - planned size (cells)
     - flip-flops
     - area (um2)
     - first estimate (cells)
   * - ``u_modulator``
     - 46,313
     - 4,253
     - 5,978
     - 8,000
   * - ``u_mixer`` (NCO, mixers, eight tables)
     - 29,911
     - 2,093
     - 6,744
     - 14,800
   * - ``u_second``
     - 8,247
     - 1,077
     - 1,134
     - 7,000
   * - ``u_first`` (23 taps)
     - 5,602
     - 856
     - 778
     - 15,000
   * - ``u_config`` (with the two coefficient macros)
     - 4,713
     - 1,652
     - 1,419
     - 1,000
   * - ``u_assembler``
     - 1,159
     - 262
     - 157
     - 600
   * - ``u_ahb``
     - 806
     - 179
     - 106
     - 1,500
   * - ``u_alignment``
     - 748
     - 176
     - 103
     - 1,500
   * - ``u_bridge``
     - 406
     - 93
     - 53
     - 500
   * - lane receivers, x4
     - 305 to 306
     - 83
     - 44
     - 500
   * - whole block, buffers, resets and ties included
     - 99,182
     - 10,983
     - 17,063
     - 50,000

The planned size of 99,182 cells is twice the specification's size of about
50,000 instances, and within the locked ceiling of 100,000. That miss is listed as open for sign-off, and no unit
is padded or cut to meet the figure. The first interpolator is at the
smallest tap count that the specification accepts, and it was 10,380 cells
at 35 taps in the synthesis of the frozen RTL, so no tap count brings the
block near 50,000.

The gap lies in the mixer and the modulator, which hold 71% of the cells and
are 2.0 and 2.9 times their first estimates. Those estimates counted about
one cell per bit of arithmetic, as if every partial-product bit were one
full-adder cell. The flow maps no full-adder cell, and every full-adder bit
of a carry-save tree becomes a majority cell and two XNOR or XOR cells. The
synthesized netlist gives these figures (logic cells are the cells less the
flip-flops):

.. list-table::
   :header-rows: 1

   * - arithmetic
     - bits
     - logic cells
     - cells per bit
     - majority cells
     - XNOR and XOR cells
   * - four mixer slots: per slot four 16 x 17 bit products and two
       16 x 8 bit interpolations, as partial-product bits
     - 5,376
     - 25,281
     - 4.7
     - 2,316
     - 8,926
   * - modulator slots and far terms: digit-times-tap terms (per slot
       sixteen 12-bit near terms and four 9-bit comb terms, and 28 far
       terms of 14 bits)
     - 1,304
     - 17,909
     - 13.7
     - 891
     - 2,763

In the mixer the full-adder bits of the trees take 6,948 cells, and the
Booth selection, the prefix adders and buffering take the rest, so a
partial-product bit costs 4.7 cells where the estimate allowed about one. In
the modulator each term bit is an and-or over the stored multiples and their
inverses that the signed one-hot digits select, and then passes through a
full-adder bit of its slot's thirteen-operand sum, so a term bit costs
13.7 cells. The rest of the modulator (band fields, input, far digit copy and
code pipeline) is 3,421 logic cells. These figures are release 1.1's. The
fourth-order loop adds 192 far products and the stored triples of 48 far
taps, and brings the modulator to 46,313 cells.

Floorplan
~~~~~~~~~

The outline is a polygon die with six corners, the bounding box less its
southeast third in width and height. The core keeps a margin of 1.08 um (20
sites, 4 rows) inside every edge of the die, the notch's edges included, so
the core is an L of the same shape. The notch is the die's; the core's notch
is that notch grown by the margin.

The floorplan script sizes the L from the synthesized netlist. The area to
place is the standard cells, the growth of every plain flip-flop into an
``SDFHx1`` of its flavour, and the macros:

.. math::

   A = A_{cells} + A_{scan} + A_{macros}, \qquad
   A_L = A / 0.53, \qquad
   A_L = (W - 2m)(H - 2m) - \tfrac{W}{3}\,\tfrac{H}{3}

with the plan's aspect ratio ``W / H = 190 / 145`` and ``m`` the margin. The
script solves for ``H``, rounds the height to rows (0.27 um) and the width to
sites (0.054 um), and draws the notch at a third of each, rounded the same way.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells, synthesized
     - 13,123 um2
   * - scan growth
     - 800 um2
   * - macros (14)
     - 3,940 um2
   * - die, bounding box
     - 225.720 x 172.260 um (38,883 um2)
   * - notch
     - 75.222 x 57.510 um
   * - core L
     - 33,702 um2
   * - utilization of the L at the floorplan
     - 53.0%

The figures are those of the netlist with the fourth-order loop (commit
c06843a, floorplan of the placed trials in the record "Fourth-order loop").
Release 1.1's netlist gave a die of 200.232 x 152.820 um less a 66.744 x
51.030 um notch (30,599 um2). The rule is unchanged, and the new bounding box
exceeds the specification's goal of 32,249 um2, which was derived from the
earlier netlist. That goal stands in the pending list until it is derived
again from the frozen count.

Rows are cut 1.08 um to the side of every macro and 0.54 um above and below
it, which is each macro's keep-out for the placer. Taps (``TAPCELL_ASAP7_75t_L``)
stand every 25 um in each row, inside the kit's 30 um.

Regions
^^^^^^^

The plan's regions are boxes in the core, printed with their cell density
after global placement and after repair, and held to 80% by the floorplan
check.

.. list-table::
   :header-rows: 1

   * - region
     - box
     - planned for
     - density after global placement
   * - lower arm
     - the whole arm south of the notch line
     - the eight sine tables, their output registers, the mixers' west part
     - 43.2%
   * - mixer band
     - 20 um north of the notch line, east of the west strip
     - the mixers, the modulator above the notch, the coefficient store
     - 50.7%
   * - west edge
     - 30 um wide, from the notch line to the north band
     - AHB slave, bridge, core registers
     - 42.8%
   * - upper centre
     - the rest of the upper arm
     - sample assembler, both interpolators, the modulator's north part
     - 54.3%
   * - north band
     - 30 um against the north edge
     - elastic buffers, lane receivers, alignment
     - 35.1%

Arrangement
^^^^^^^^^^^

The units are placed in the order of the data: lanes on the north edge, the
sample assembler below them, the first and second interpolators, the mixers
over their sine tables, the modulator, and the DAC code pins on the notch's
west edge. The placer balances the regions without fences, so each unit
settles where its connections pull it, and the macros set those pulls.

The coefficient store's reads are the block's widest bus: the 64-bit words
of a band into staging registers (eight in release 1.1, 20 with the
fourth-order loop), and from them the field bus (448 bits, now 1,180) into
the modulator's field registers. Its writes are one 32-bit access at a time
through the bridge, whose crossing is bounded at 700 ps. With the two store
macros on the west edge beside the AHB-Lite pins, the staging registers and
the modulator were pulled west into the upper arm, between the store and
the mixers, far from the DAC pins and the clock root. The store therefore
stands against the east edge of the upper arm, just above the notch, and the
bridge's crossing takes the long way from the west edge.

.. list-table:: Units after global placement, 5% to 95% of each unit's cells
   :header-rows: 1

   * - unit
     - cell area (um2)
     - store on the west edge
     - store on the east edge above the notch
   * - modulator
     - 2,605
     - x 37 to 123, y 81 to 139 um
     - x 98 to 179, y 64 to 124 um
   * - mixers
     - 6,765
     - x 23 to 169, y 16 to 80 um
     - x 19 to 124, y 12 to 103 um
   * - second interpolator
     - 1,156
     - x 122 to 193, y 81 to 109 um
     - x 13 to 100, y 92 to 128 um
   * - first interpolator
     - 762
     - x 140 to 177, y 110 to 145 um
     - x 5 to 84, y 119 to 146 um
   * - configuration (store logic, staging registers)
     - 1,164
     - x 16 to 85, y 75 to 130 um
     - x 70 to 180, y 60 to 131 um

The cell areas are the synthesized ones of the netlist with the loop mask
copies; the west-edge column is the release 1.0 inputs placed again (commit
d1b3eda), the east-edge column trial 1 (run record "Modulator loop paths").
The field bus itself stays short in both, 448 nets of 4.0 um half-perimeter
each (1,807 um in all before, 1,770 um after), since the staging registers
follow the modulator. What moves is the store, and the staging registers and
the modulator with it: the modulator now lies above the notch, next to the
DAC pins and the clock root, the mixers west of it over their tables, and
the interpolators north-west, in the order of the data. The worst slack on
``core_clk`` after global placement and slew repair went from -96.6 ps to
-66.2 ps.

Holding the modulator in a region against the notch was tried three ways
(run record "Modulator region trials") and is not used: a region's cells are
placed in a pass of its own, which is not timing driven, and the field bus
stretched across it.

Macros
~~~~~~

Macros are found by master name and ordered by instance name. Every origin
lies on the site grid in x and on the 48 nm M4 track grid in y, so that the
macros' M4 pins sit on tracks. All three macro types have their pins on the
left edge in ``R0``.

.. list-table::
   :header-rows: 1

   * - macros
     - place
     - orientation
   * - ``fakeram7_256x32``, copies 0 to 7
     - one row against the south edge of the lower arm from the west corner;
       slot ``s`` holds copies ``2s`` (sine) and ``2s+1`` (cosine) with a
       5.4 um channel between them, pairs back to back
     - ``MY`` and ``R0``, pins facing the channel
   * - ``fakeregfile_32x46``, lanes 0 to 3
     - against the north edge, each centred under its lane's quarter of the
       north edge
     - ``R0``, pins facing west to the lane receiver
   * - ``fakeram7_128x64``, active and shadow
     - against the east edge of the upper arm, stacked from the notch line up
       with 2.16 um between them
     - ``R0``, pins facing west to the staging registers and the modulator

Pins
~~~~

Pins are placed one by one on tracks: M5 on the north edge and the notch's
top edge, M4 on the west edge and the notch's west edge. Each pin is 0.192 um
long, wholly inside the die, with one end on its edge.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - span
   * - lane N: ``rxN_rst_n``, ``rxN_valid``, ``rxN_data``, ``rxN_clk``
     - north
     - the Nth quarter of the edge from the west, 2 um from each end; the
       clock at the quarter's centre, above its elastic buffer
   * - test: ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - from 0.5 um above the sine tables, 0.384 um apart
   * - ``frame_strobe`` and AHB-Lite
     - west
     - from 2 um above the test ports to 1 um below the core's top
   * - ``dac_i``, ``dac_q``
     - west edge of the notch
     - from 3 um above the south edge to 6 um below the inner corner, slot 0
       southmost, each slot's I then Q bits
   * - ``core_clk``, ``core_rst_n``
     - top edge of the notch
     - 1 um and 2 um east of the inner corner

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width, pitch
     - vias to the layer below
   * - M1, M2
     - rails on every row
     - 0.018 um, 0.54 um
     - default
   * - M5
     - straps
     - 0.12 um, 5.4 um (0.216 um, 1.2 um over macros)
     - default, to M2 and to the macros' M4 bars
   * - M6
     - straps
     - 0.288 um, 5.4 um
     - default
   * - M7
     - straps
     - 0.544 um, 10.8 um (2.7 um over the sine tables)
     - cut pitch 0.078 um
   * - M8
     - chip grid
     - 2.0 um, 10 um
     - cut pitch 0.078 um
   * - M9
     - chip grid and the block's supply pins
     - 2.0 um, 20 um
     - cut pitch 0.114 um

The default via arrays between M6 and M7 put cuts 34 nm apart where the
rules want 45 nm, and those between M8 and M9 fail the GDS check, so both
connections set a cut pitch. M7 to M8 takes the same 0.078 um as M6 to M7,
which is the V7 cut width and spacing. The grid stage fails unless each supply
is one connected piece.

The chip grid is the specification's for the chip over the block: M9 straps
2.0 um wide, 20 um apart and alternating between the rails, so each rail has a
strap every 40 um, and M8 straps 2.0 um wide with each rail every 10 um. Both
widths are the kit's limit for these layers. On the closure run's database,
with 1.6 um straps 20 um apart on both layers, the drop was 4.63% on ``VDD``
and 4.01% on ``VSS``, and an own estimate with the same sources put 3.97 and
3.38 points of it in M8 and M9: the worst point lies under an M9 strap that
carries no bump, and its current reaches a bumped strap along M8. In the same
estimate, 2.0 um straps at the old pitch gave 3.69% and 3.50%, M7 at half its
pitch 4.57% and 3.96%, and the M8 pitch halved as well 2.06% and 2.25%.
Release run 1.0, with this grid routed and signed off, measured 2.04% and
2.23% (run record "Release run 1.0"); release run 1.1, with the coefficient
macros above the notch, 2.22% and 2.46%, the ``VSS`` worst at the lower
coefficient macro (run record "Release run 1.1"). The chip must continue its grid at
these widths and pitches over each instance; the integration notes say so.

The macros' supply pins are M4 bars across their whole width. A macro grid,
applied to every instance of the three macro types wherever it is placed,
draws M5 straps over each macro and its halo, connected to the bars and to the
core's M6. Over the sine tables, which draw most of the macro current, it also
draws M7 straps that carry the current to each M8 strap they cross, and the
core's M5 and M7 straps stop at their halos. The coefficient macros and the
elastic buffers keep the core's M7: the two coefficient macros stand 2.16 um
apart, and with M7 grids of their own pdngen could not repair the channel
between them (PDN-0179). The core's M6 straps run on across every macro,
because the cells in the channels between the sine tables take their supply
from them.

The chip's bumps stand in rows 20 um apart, centred over the height on which a
16 um pad lands wholly on an M9 strap, and every row holds bumps of both
rails. The M9 straps alternate between VSS and VDD every 10 um. Counted from
the west edge, row m has a bump on each strap whose index is 4m or 4m + 5,
modulo 8. Each rail's bumps are thus 40 um apart along its straps, its bumped
straps are 40 um apart, and neighbouring columns of one rail are staggered by
20 um, which gives each rail the bump density of a 40 um array. Both rails
have bumps in the row nearest the south edge and on the straps nearest the
west edge, and each has one within 20 um of the notch's inner corner. A pad
joins its strap over its whole width, so the static drop is judged at SS with
each bump fed at three points along its strap, 7 um apart, which
``scripts/bump_sources.tcl`` derives from the grid. On the 35-tap outline 19
VDD and 18 VSS bumps landed; on the 23-tap outline of the closure and release runs 14 VDD
and 16 VSS bumps land. Rows that cross the full width alternate between three
and two bumps of each rail, which leaves one rail a bump ahead. The run record
"Closure run" gives the drop and how it splits between the chip grid and the
block's own straps.

Clock tree plan
~~~~~~~~~~~~~~~

The core tree is rooted at ``core_clk``, at the notch's inner corner, so that
the modulator's loop and the DAC output registers sit nearest the root. A
trunk on M5 and above, with strong buffers, reaches the north band. The
macros' clock pins are taken off the clock net before the tree is built and
hung on the register tree after it, so that the 14 macros add no tree of
their own to the 80 ps skew. Each macro pin gets a tree buffer of its own at
the pin, fed from the net above the nearest leaf of its clock's ungated tree.
On the leaf itself the pins came 15 to 35 ps after the register mean, and a
leaf below a clock gate stopped the macro's clock with the gate, which
sign-off's equivalence check found on lane 0's read clock. The lane trees start at their pins on the north
edge and stay within their lane's quarter.

The nine clock gates (the modulator's band fields and the coefficient store's
eight staging groups) are moved the same way. The tree builder hangs them on a
small tree of their own, and their registers then came up to 23 ps after the
register mean at SS. The band fields came 15 ps after the mean and 52 ps after
the loop registers nearest the root, and their paths into the loop were the
worst after the tree (-80.1 ps before repair, against -63.9 ps with the gates
moved). After the tree is built, each gate is moved to
the register-tree net whose arrival, plus the gate's own branch and its wire,
is closest to the register mean without passing it.

The tree builder balances the gates' own trees against the register tree
with delay buffers ahead of the shallower branches. Once the gates hang on
the register tree, the buffers left in series between the root and the first
branch delay every sink alike: three of them took 73.4 ps at SS and put the
tree at 280.4 to 357.7 ps, over the 350 ps cap (run record "Status events
into hclk", section Clock tree). Each buffer that is the trunk's only load is
therefore removed, which moves no sink against another. After the loop's
branch is hung, each gate's registers are measured against the mean of the
ungated registers, and a gate whose registers come more than 8 ps late
becomes an SLVT ``ICGx2``. Stronger gates made the gates farthest from their
tap later, since their larger input loads the long wire. A gate that comes
early stays: the band field registers launch into the loop, and delaying
their gate to the mean left 503 setup misses before repair against 316. With
these changes the final database of run record "Slew misses after the ECO"
(section Layout run with the ECO stage of commit 88948f0) reads 212.4 to
288.9 ps at SS with 76.5 ps of skew.

The modulator's one-cycle recursion has a branch of its own: its 868 ungated
registers (those that start a path into the digit registers, and the far
digit copies and code level registers that capture from it) come off the
clock net before the tree is built and hang on a branch of eight groups
after it, so that its launch and capture registers share all but the
branch's last two levels (plan, section Clock tree).

The insertion budget is 300 ps. The DAC codes are timed against
``core_clk`` at the block's pin, so the tree's insertion delay is part of
their path:

.. math::

   t_{insertion} \le T - u_{setup} - t_{output} - t_{data}
   = 888.9 - 27 - 310 - t_{data} = 551.9 - t_{data}

where ``t_data`` is the output register's clock-to-output and the path to the
pin. After global placement the slowest code bit (``dac_q[13]``) takes
187.7 ps with ideal clocks at the slow corner with the 5% derate: 64.5 ps for
the ``SDFHx1`` clock to ``QN``, 46.9 ps for the inverter that the scan
flip-flop's inverted output needs, and 75.5 ps for the port buffer and its
wire. That leaves 364 ps for the insertion delay, so the 300 ps budget keeps
64 ps for the spread between the output registers and the mean of the tree.

Scan
~~~~

Every ``DFFHQNx*`` becomes an ``SDFHx1`` of its flavour before the grid is
built, with ``SE`` on ``scan_en``; ``SDFHx1`` has only ``QN``, so the chains
invert, which a shift test must allow for. The ten flip-flops of the five
reset synchronizers have an asynchronous reset, which no scan flip-flop in the
kit has, and stay out of the chains. After global placement each clock's scan
flip-flops are ordered along 5.4 um horizontal bands, alternating in
direction, and the order is cut into that clock's chains of equal length.
``scan_in`` and ``scan_out`` keep their port buffers.

No chain may end on the first stage of a crossing, because that flip-flop
would then drive ``scan_out`` as well as its second stage. A first stage is a
scan flip-flop whose ``D`` is reached, through any logic that the functional
mode's case analysis leaves open, from a register or macro clocked by another
clock port, or from an input port that is not timed against the flip-flop's
own clock. A flip-flop's clock is the port found by tracing its clock pin back
through buffers, inverters and clock gates. The test does not depend on
register names, and it sees through the inverter that every ``QN`` output
needs and through the reset bypass that ``scan_mode`` holds off. It finds 170
first stages: the 86 first stages of the ``bit_synchronizer`` instances and
84 registers that take held data, which are the core's copy of a bridged
access and the ``hclk`` answer registers. Where a chain would end on first
stages, its last flip-flop that is not one is moved to the end.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flip-flops each
   * - 0 to 3
     - ``rx0_clk`` to ``rx3_clk``
     - 83
   * - 4 and 5
     - ``hclk``
     - 89 and 90
   * - 6 to 15
     - ``core_clk``
     - 751 or 752

Timing in the flow
~~~~~~~~~~~~~~~~~~

The flow reads ``constraints/func.sdc`` and then leaves ``scan_en`` free, with
a zero input delay against every clock and its setup cut, so that the shift
paths are timed and repaired for hold with the functional ones. ``scan_mode``
stays at 0, except while port buffers are added and ``repair_design`` runs,
because case analysis hides its net from both. Global placement is timing
driven with one reweighting at 40% overflow; each reweighting repairs the
whole netlist and takes most of the stage's time. Each stage checks, in the
sign-off modes' case analysis, that no endpoint is unconstrained and no
register unclocked, that every supply pin is on its net, and that every macro
is fixed inside the core, and fails otherwise. A constraint that names no
object fails the stage as well.

The placement stage (``flow/place.tcl``) then works
on the legal placement in this order:

1. The far stages' 112 digit copies move onto the cells that drive them, so
   that the recursion's last net stays short and the copies' own outputs
   carry the distance to the far stages.
2. Every register that starts a path into the slots' 348 digit registers
   (1,258 registers: the digit registers and their mask copies, the near and
   comb field registers, the samples, the step and the far rows, found by
   tracing the digit registers' inputs back through the logic,
   ``flow/loop_registers.tcl``) takes the SLVT flavour of its scan flop. The
   timing repair sizes flip-flops but does not change their flavour, and the
   recursion's worst paths began at LVT scan flops whose clock-to-output and
   the buffer behind it took 100 to 125 ps of a 750 ps path.
3. Setup is repaired at the slow corner, in passes that each start from the
   last one's legal result, until the legal placement meets 25 ps or three
   passes have run. Each pass aims at 28 ps, since the legalization after a
   pass took 0.1 to 3.4 ps in the trials; on this netlist the first pass
   stops at +14.2 ps and the second reaches +27.7 ps. Cells are not
   mirrored after legalization, for the reason given in the clock tree stage
   (plan, section Repeatability): the mirroring takes its candidates in
   heap-address order, and on the fourth-order loop's trial 5 it took 8.3 ps
   of the repaired slack, which no repair followed.
4. Every SLVT cell with 150 ps or more of setup slack takes the LVT cell of
   its size, and the stage fails if that lowers the worst slack by more than
   0.1 ps. Synthesis and the repair leave about 30% of the cells SLVT, the
   share at which the later stages' repairs may no longer use the flavour
   (``flow/slvt_guard.tcl``, against the specification's 32%). On the trial
   placement 9,294 cells moved and the share fell to 21.8%; a 100 ps
   threshold cost 22.9 ps of worst slack on an earlier placement.

.. list-table::
   :header-rows: 1

   * - clock
     - slack after global placement (ps)
     - slack after the placement stage (ps)
   * - ``core_clk``
     - -93.2
     - +27.7
   * - ``rx0_clk`` to ``rx3_clk``
     - 1,911.9 to 1,937.7
     - 1,911.9 to 1,937.6
   * - ``hclk``
     - 653.8
     - 600.3

These are slow-corner figures with placement parasitics, ideal clocks, the 5%
derates (10% on the macros) and the specification's uncertainties, from the
fourth-order loop's trial 7 (record "Fourth-order loop"). On four threads the
flow through global placement (``make ci-flow``) takes about 26 minutes from
the RTL.

Margins
~~~~~~~

.. list-table::
   :header-rows: 1

   * - margin
     - value
     - reason
   * - utilization of the L
     - 53% at the floorplan, at most 65% placed
     - leaves room for the tree, hold buffers and repair
   * - density of each region
     - at most 80%
     - the lower arm's free area is what remains beside the tables
   * - macro keep-out
     - 1.08 um beside, 0.54 um above and below
     - pin access on M4 and hold buffers at the macro pins
   * - hold buffers at macro inputs
     - about five per input, 890 inputs, 330 um2
     - the macros' pins need about 50 ps of hold at every corner
   * - tap distance
     - 25 um
     - within the kit's 30 um
