Slew misses after the ECO
=========================

A clean run of commit e301d4f (``make signoff`` from an empty ``build/``,
on two machines) failed sign-off's electrical check on slew, which no row
of ``signoff/pending`` covered. Its report gave these items:

.. list-table::
   :header-rows: 1

   * - item
     - pins over 320 ps
     - worst
   * - ``slew/func/SS``
     - 14
     - 322.3 ps at ``u_config/u_store/_5040_/B`` and ``_4369_/B``
   * - ``slew/func/FF``
     - 25
     - 337.9 ps at ``u_assembler/_1721_/A1`` and ``_1716_/A1``
   * - ``slew/shift/SS``
     - 14
     - 322.3 ps at the same pins as in func
   * - one more item
     - not named in the report
     - not given

The logs and databases of that run are not on this machine. What follows
was read from the flow scripts of that commit and from a run of the same
commit made again here.

Nets
----

Both worst pins are loads of nets that the placement stage buffers. In the
placed database of the run made here, which repeats the earlier layout
run's placement exactly (+20.8 ps after three repair passes), they are:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - loads
     - slew at the worst load, placement estimate, SS / FF
   * - ``u_assembler/net4121``
     - ``place4122``, ``BUFx10_ASAP7_75t_L``
     - 65
     - 161.8 / 150.4 ps (driver 100.5 / 46.5 ps)
   * - ``u_config/u_store/net5892``
     - ``place5893``, ``BUFx5_ASAP7_75t_L``
     - 91
     - 218.3 / 149.1 ps (driver 199.1 / 108.6 ps)

The wire sets the slew at the far loads: on ``net4121`` the driver's slew at
FF is under half its slew at SS, while the far load's differs by 11 ps. The
earlier layout run of the same placement had 28 slew misses on ``net4121``
at its routed database, up to 361.2 ps; its first ECO round split the net
with four buffers and was kept (record "Status events into hclk", ECO).

Cause in the ECO stage
----------------------

The ECO stage of commit e301d4f handled slew and load in three ways that
let a miss reach sign-off:

1. A round repaired slew and load only when its extraction showed a pin over
   the limit itself. A pin just under the limit was left alone, and the
   round's rerouted wires could then take it over.
2. Hold was repaired after slew and load, and the hold buffers, each of
   which takes over a load and its wire, were not checked for slew.
3. A round was judged only on router markers, setup (at most 0.1 ps worse)
   and hold. A round that mended the slew misses but lost more than 0.1 ps
   of setup was not kept, its start with the misses stood, and the rounds
   after it kept that database too. No round was kept or refused for its
   slew.

The run made again below shows that the third acted in the clean run.

Change
------

``flow/eco.tcl`` now repairs slew and load where a pin comes within 5% of
its limit, and again after the hold repair where a pin then comes within
5% by the resizer's own wires. ``flow/eco_route.tcl`` counts the slew and
load misses of the round's extraction, with ``scan_mode`` free as in the
repair. A round that ends with more misses than it started with is not kept.
A round that ends with fewer may give up setup margin as long as setup
stays met, since sign-off fails on either miss. The plan's section ECO
states the rule.

Run made again
--------------

A clone of commit e301d4f with an empty ``build/`` ran ``make route`` on
eight cores here (build folder under ``/var/cache``). Every stage repeated
the figures of the earlier runs of the same scripts: 99,416 synthesized
cells, +20.8 ps after placement, the tree stage's estimate as in its trial 3,
global route -67.5 ps and +4.1 ps after repair with hold +21.0 ps (SS) and
+10.0 ps (FF), no overflow. The detailed route converged to 0 markers in
about 65 minutes.

``signoff run --only electrical`` on the routed database (a copy of the
configuration with ``files.odb`` pointed at it) gave the clean run's items
with its figures, and named the fourth:

.. code-block:: text

   fail slew/func/SS: 14 pins over; worst u_config/u_store/_5040_/B 0.3223 ns (at most 0.32)
   pass slew/func/TT: 0 pins over; worst u_assembler/_1721_/A1 0.3177 ns (at most 0.32)
   fail slew/func/FF: 25 pins over; worst u_assembler/_1721_/A1 0.3379 ns (at most 0.32)
   fail slew/shift/SS: 14 pins over; worst u_config/u_store/_5040_/B 0.3223 ns (at most 0.32)
   fail slew/shift/FF: 25 pins over; worst u_assembler/_1721_/A1 0.3379 ns (at most 0.32)

The ECO stage's own extraction of the same database read the same 39 pins
with the same slews (337.92 ps at ``u_assembler/_1721_/A1``, 322.28 ps at
``u_config/u_store/_5040_/B``). The flow's extraction and sign-off's agree
here, and the final database of the clean run held exactly the routed
database's slews on both nets: its ECO left them as routed.

.. image:: img/slew-routed.png

The picture is the routed database, drawn by ``scripts/layout_picture.py``.
``net4121`` spans 35.3 by 10.0 um in the sample assembler under the lane
buffers, ``net5892`` 9.3 by 16.7 um in the store's column beside the
modulator.

The build then moved to commit ead5d54 and ran ``make signoff``, which
started the ECO stage from the routed database. Its first round read the 39
misses, and ``repair_design`` put 6 buffers on 6 nets, the same repair as
the stage of commit e301d4f makes, since both run it on a miss. Setup was
+5.3 ps at the start, so no cell changed flavour and no sizing pass ran.
No pin was then within 5% of a limit by the resizer's wires, so the repair
after hold did not run. Together with the legalized neighbours, 257 cells
changed and 12 nets were routed again. (In this run's log the round's first
line gives the worst slew as 7.0% inside its limit, which is the figure
after the repair, since that line came after ``repair_design``. Commit
ef8646d prints it before.)

The round's first route attempt stopped after 40 minutes on ``DRT-1231`` at
``u_modulator/near_imag[9]$_DFF_P_/SE``, a scan enable pin on a 54-pin net
(``net6027``) that the round had not touched. The second attempt, with that
net unrouted too, converged to 0 markers in 38 minutes of detailed route.
Extracted and timed again:

.. list-table::
   :header-rows: 1

   * - round 1
     - setup, SS
     - hold, SS / FF
     - router markers
     - slew or load misses
   * - start (routed database)
     - +5.298 ps
     - +20.3 / +9.3 ps
     - 0
     - 39
   * - end
     - +3.276 ps
     - +20.7 / +8.0 ps
     - 0
     - 0

.. code-block:: text

   eco: round from setup 5.298 ps, hold 9.3 ps, 0 markers, 39 slew or load misses
        to setup 3.276 ps, hold 8.0 ps, 0 markers, 0 slew or load misses: kept

The round mended every slew miss and lost 2.0 ps of setup. The rule of
commit e301d4f drops a round that loses more than 0.1 ps, so its first
round, which makes the same repair from the same database, cannot have
been kept; its start, with the 39 misses, then stood through the later
rounds, finish and sign-off, which is what the clean run's figures show.
The changed rule keeps it, since setup stays met.

Sign-off's electrical check on the round's database (the configuration's
copy pointed at it, ``--only electrical``) passed every item:

.. code-block:: text

   pass slew/func/SS: 0 pins over; worst u_modulator/u_far_lag4/_5901_/B2 0.2975 ns (at most 0.32)
   pass slew/func/FF: 0 pins over; worst u_modulator/u_far_lag3/_08830_/A1 0.2971 ns (at most 0.32)
   pass slew/shift/SS: 0 pins over; worst u_modulator/u_far_lag4/_5901_/B2 0.2975 ns (at most 0.32)
   pass slew/shift/FF: 0 pins over; worst u_modulator/u_far_lag3/_08830_/A1 0.2971 ns (at most 0.32)
   PASS  electrical   13 of 13 items passed, 497 s

Round 2 found no pin within 5% of a limit (worst slew 7.0% inside) and
swapped 9 cells to SLVT, which took setup from +3.3 to +7.8 ps with hold
unchanged (+20.7 ps SS, +8.0 ps FF); with no net to route again, its
database stands as written.

Round 3 read round 2's database afresh: setup +12.7 ps, hold +20.6 ps (SS)
and +6.2 ps (FF), against +7.8 ps and +8.0 ps in round 2's own session.
The difference has a cause that sign-off's lvs check then showed (below):
round 2 ended the incremental global route before writing its database,
and that takes the wires off every net of a cell whose master changed. Its
9 swaps left 31 signal nets without wires (round 1's database has none),
which round 3 and the finish stage timed without parasitics. The kit's three flavours of every cell have the same size and pin shapes
(they differ only in implant layers), so the wires still fit a swapped cell.
Commit 5f85afd wrote such a round's database without ending the incremental
route; run again as round 2 on round 1's database, it still left the same
31 nets without wires, since the resizer's own updates of the incremental
route had taken them off already. Commit 88948f0 makes a round with
swaps alone write the swaps to a file, and its route session makes them
again on the round's starting database, where no global route runs.
Run so as round 2 on round 1's database (its scripts in a folder of their
own), the round made the same 9 swaps and left 0 signal nets without wires.
Section "Layout run with the ECO stage of commit 88948f0" carries it
through sign-off.

The finish stage read the final database with its own extraction: setup
+12.7 ps at SS, hold +20.6 ps (SS) and +6.2 ps (FF), no slew, load or
fanout miss. These figures leave out the 31 nets without wires. The
project's clock tree check (``make clock-tree``) on the final database and
its SPEF passed; the clock nets kept their wires:

.. code-block:: text

   clock     corner   sinks macros      min     mean      max     skew  verdict
   core_clk  slow     10484     14    212.4    255.7    288.9     76.5  PASS (skew 80, insertion 300)
   core_clk  fast     10484     14    135.7    170.8    197.3     61.7  PASS (skew 80, insertion 300)

The layout run of the earlier tree stage read 280.4 to 357.7 ps at SS with
77.3 ps of skew (record "Status events into hclk", Clock tree).

``signoff run --only electrical,slack,clocks`` on the final database passed
electrical (13 of 13, worst slew 297.5 ps), slack (45 of 45, setup
+12.7 ps at SS, hold +6.2 ps at FF) and clocks (40 of 40, skew 71.3 ps),
but on the same 31 nets without wires, so only the electrical check on
round 1's database above counts for the slew items. The sign-off part of
``make signoff`` then failed lvs on them:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 498 s
           fail opens: 31 of 111099 nets open: u_modulator/_01285_ (u_modulator/far_q[100]$_SDFF_PP0_/QN
           on M1 at 140.789 108.234 um does not reach u_modulator/_10642_/A), ... and 26 more

Each open net has a pin on a cell that round 2 swapped, for example
``u_modulator/far_q[82]$_SDFF_PP1_`` and ``u_modulator/u_far_lag2/_12427_``.
The final database of this run is therefore not acceptable. Since
sign-off's electrical check found nothing under the slew row on round 1's
database, whose nets are all routed, no row for the slew items stands in
``signoff/pending``.

Layout run with the ECO stage of commit 88948f0
-----------------------------------------------

The same build folder, with a clone of commit eb183ef (which carries the
ECO stage of commit 88948f0) at the checkout's former path, ran
``taskset -c 0-7 make signoff SIGNOFF_ARGS="--record -j 14"``. The content
stamps of synthesis, floorplan, placement, tree and route matched that
commit's files, so those stages stood as built above from commit e301d4f;
the ECO stamp differed, and the stage ran again from the routed database,
then finish, views and every part of sign-off. Times are at eight threads.

.. list-table::
   :header-rows: 1

   * - round
     - repair
     - route
     - setup, SS
     - hold, SS / FF
     - slew or load misses
   * - 1
     - 6 buffers on 6 nets; 257 changed cells, 12 nets routed again
     - attempt 1 stopped on ``DRT-1231`` at ``u_modulator/near_imag[9]/SE``
       (42 min); attempt 2 with ``net6027`` unrouted, 0 markers (41 min)
     - +5.298 to +3.276 ps: kept
     - +20.3 / +9.3 to +20.7 / +8.0 ps
     - 39 to 0
   * - 2
     - 9 cells to SLVT, no net to route
     - the 9 swaps made on round 1's database, no route
     - +7.8 ps
     - +20.7 / +8.0 ps
     - 0
   * - 3
     - nothing
     - none
     - +7.8 ps
     - +20.7 / +8.0 ps
     - 0

Round 1 repeated the run above exactly. Round 3 read round 2's database at
the figures of round 2's own session (+7.8 ps, +8.0 ps at FF), where the
run above read +12.7 and +6.2 ps on nets without wires. The finish stage
read +7.8 ps setup at SS, +20.7 ps hold at SS and +8.0 ps at FF. The ECO,
finish and views took 2 h 15 min.

``signoff run`` ended SIGNOFF OPEN: 27 checks passed, ``goals`` is open on
the die-area row of ``signoff/pending`` (38,883 against 32,249 um2), and no
check failed:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 436 s
   PASS  electrical   13 of 13 items passed, 1588 s
   PASS  slack        45 of 45 items passed, 1599 s
   PASS  clocks       40 of 40 items passed, 2134 s
   OPEN  goals        4 of 5 items passed, 0 s
           fail die_area_um2: 38883 (at most 32249) [open: ...]
   SIGNOFF OPEN samarkand_dsm (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - lvs opens
     - 0 of 111,099 nets open
   * - slew, worst
     - 297.5 ps at SS, 297.1 ps at FF (limit 320), 0 pins over in both modes
   * - capacitance, worst
     - 16.95 fF at FF (limit 23.04)
   * - setup, func
     - +7.8 ps at SS (``u_modulator/held_digits_i[7]`` to ``far_i[131]``)
   * - hold, func
     - +20.7 ps SS, +13.9 ps TT, +8.0 ps FF
   * - shift
     - setup +142.4 ps at SS; hold +6.1 ps at FF (``scan_in[6]``)
   * - static IR drop
     - VDD 2.05%, VSS 2.24% (limit 3%)
   * - power
     - 86.13 mW (workload, func, SS)
   * - cells, wire
     - 110,868 placed, 15,087 um2; 535,937 um of wire, 0 router markers
   * - coverage, mutants
     - 99.58% of lines, 99.12% of branches; 29 of 30 and 19 of 20
   * - gatesim, equiv, rtl
     - 22 of 22, 6 of 6, 7 of 7 (176 of 34,002 compare points rest on
       20,000 random cycles, as the check notes)

``runs/signoff.csv`` holds this run's figures. The project's scripts on the
final database (``backend-checks``): clock tree PASS (core_clk 212.4 to
288.9 ps at SS, skew 76.5 ps; 135.7 to 197.3 ps at FF, skew 61.7 ps; lane
clocks at most 87.2 ps, skew at most 11.8 ps), Gray buses PASS (at most
205.0 ps, spread at most 112.9 ps), SLVT 21.6% of 110,868 cells, 56.9% of
the L, views check PASS (timing model against flat timing at slow, typical
and fast). ``test-scripts``: every script passed on the final database and
failed on its planted bad input. ``dft-checks``: the reset check passes on
the final netlist and fails on its bad input; 16 chains shift (2,157 shift
cycles at 10 ns), and a chain cut at one flop fails alone. ``make signoff``
ended with every part passed (3 h 52 min in all).

.. image:: img/slew-after-eco-final.png

The picture is the final database of this run (``make picture``, the
README's picture as well).

Still open
----------

The run was resumed by content stamps: the stages through route were built
by commit e301d4f's files, equal in content to commit eb183ef's, and the
rest by eb183ef. It is not one uninterrupted run from an empty ``build/``,
so it is no release run, and release 1.2 is not cut. Each ECO route attempt
walks the whole die (about 40 minutes), and the ``DRT-1231`` retry costs a
full attempt. The die area stays over its goal (pending row).

Interpolation rounding fault
----------------------------

A one-bit change of the table interpolation's rounding constant in
``rtl/slot_mixer.sv`` (``8'h80`` to ``8'h81``) passed every bench run. It
moves an interpolated sine or cosine by one LSB only where slope times
fraction is 127 modulo 256. The catalogue carriers are multiples of 0.01
cycles per sample, so a case on a catalogue word reads the table at only 2
to 48 of the 256 fractions, and over every committed case the model met
that point at no table read. The ``workload`` case now raises band 7's
frequency word by 215 to the nearest word with which its 4,096 groups read
every fraction and every low byte of slope times fraction (Verification,
section Cases). On the changed RTL ``workload`` fails at group 149; the
unchanged RTL passes all 11 runs in 34.6 s. ``signoff run --only
lock,design,bench,mutants,coverage`` on commit 58269cd passed every part:
bench 19 of 19 items, coverage 99.58% of lines and 99.12% of branches,
mutants 29 of 30 and 19 of 20. The planted fault
``interpolation_rounding`` is in ``tests/faults/faults.list``.
