Fourth-order loop
=================

The modulator's loop gained far taps two to four cycles back from every
source slot and a second comb tap, and the band set became six bands of 20
words (plan, sections Modulator and Configuration). These runs took the change
from the model to a placed and globally routed trial at 1.125 GHz.

Loop trials
-----------

``python3 model/loop_trials.py`` (commit 476573a, 2 min 27 s) designs every
trial loop for the 16 catalogue bands and simulates each for 2^16 samples
under three inputs. The three-past-cycle trial of the plan reached three
in-band zeros but left band 5's notch at -15.1 dB. The second digit passes the
comb ``1 - k z^-4`` unshaped at the notch, and that floor caps band 5 at
-15.2 dB for any taps (finding R3-1 of the design review). A second comb tap
with its zero exactly at the notch then cost band 5 its in-band target
(-34.78 dB against release 1.1's -35.5 dB), since that zero raises the second
digit's in-band density by 3.6 times there. With the zero at half the radius
every band meets every target.

.. list-table::
   :header-rows: 1

   * - loop
     - fewest in-band zeros
     - in-band dB
     - notch dB
     - bound
     - peak ``|v|``
     - field bits
   * - release 1.1
     - 1 (bands 0, 4, 9)
     - -27.9 to -35.5
     - -16.2 to -22.1
     - 3.482
     - 6.77
     - 428
   * - three past cycles, comb as before
     - 3
     - -36.3 to -37.9
     - -15.1 to -19.3
     - 3.498
     - 6.01
     - 1,166
   * - second comb zero on the notch
     - 3
     - -34.78 on band 5 (miss)
     - down to -27.6 on band 5
     - below 3.5
     - not simulated
     - 1,180
   * - second comb zero at half the radius, adopted
     - 3
     - -35.3 to -37.6
     - -18.1 to -24.8
     - 3.496
     - 5.94
     - 1,180
   * - far taps shared by lag
     - 2 (3 on bands 5 and 15)
     - -32.3 to -36.4
     - -8.8 to -21.6
     - 3.492
     - 5.84
     - 572

No trial overloaded in 16 x 3 x 2^16 samples. After a switch between any
two catalogue bands the bound is the new band's own, at most 3.496 steps,
because the apply clears the far part. Without that clear it reaches 3.998
steps (band 7 to band 12), as the review's finding R3-3 predicted.

First synthesis
---------------

``make synth`` of the new RTL (commit c06843a) gives 99,182 cells against
73,678 for release 1.1's RTL on the same flow. The modulator has 46,313 cells
and 4,253 registers (release 1.1: 21,874 and 1,736) and the configuration unit
4,713 cells and 1,652 registers. Timed at synthesis with ideal clocks and
wires, the far stages built as the plan first described them, with each stage
summed to one number and a masked digit copy, missed by 104.4 ps (950 ps
against 845 ps): about 330 ps in the masked copy and its fanout and 230 ps in
the 16-bit carry-propagate adder. The stages now keep two carry-save rows and
the copy is not masked: far stage +208 ps, recursion +76.2 ps (release 1.1's
RTL: +85.2 ps).

Placed trials
-------------

Each trial ran the placement stage, the clock tree stage and the route
stage's global route and repair (``flow/route.tcl`` up to the global-route
database, without detailed routing), at the SS corner with scan, the clock
gates, OCV and the 27 ps uncertainty, on the floorplan sized at 53% from the
new netlist: a die of 225.720 x 172.260 um less a 75.222 x 57.510 um notch
(38,883 um2 bounding box). The clock tree stage ran with
``optimize_mirroring`` taken out (see the repeatability record).

.. list-table::
   :header-rows: 1

   * - trial
     - far digit copies
     - placed
     - loop placed
     - tree
     - global route
     - repaired
     - overflow
   * - 1
     - where global placement put them
     - +7.2
     - +8.2
     - -8.4
     - not run
     - not run
     - not run
   * - 2
     - 96 of 112 moved onto their drivers
     - +5.6
     - +14.4
     - +0.1
     - -23.4
     - -5.6
     - 0
   * - 3
     - all 112 moved onto their drivers
     - +7.5
     - +11.0
     - +10.3
     - -36.2
     - -1.5
     - 0
   * - 6 A
     - as 3; quantizer input registers SLVT, two repair passes, no mirroring, SLVT relaxed at 150 ps
     - +24.9
     - +25.0
     - +5.2
     - not run
     - not run
     - not run
   * - 6 B
     - as 6 A; loop branch of four groups, leaves of 16
     - +24.9
     - +25.0
     - +8.0
     - -19.4
     - +1.9
     - 0
   * - 6 E
     - as 6 A; loop branch of eight groups, leaves of 12
     - +24.9
     - +25.0
     - +12.7
     - -19.3
     - -2.1
     - 0
   * - 7
     - as 6 E; repair passes until 25 ps after legalization
     - +27.7
     - +27.8
     - +14.1
     - -29.4
     - +0.3
     - 0

Setup slack in ps on ``core_clk``; "loop placed" is the worst of the loop's
20 worst paths (``scripts/loop_paths.tcl``).

In trial 1 the worst path after the tree ended at
``u_modulator/far_sign_i[2]``, a bit of the far stages' copy of the digits.
Global placement put the copy among its 96 products in the far stages, so the
last net of the one-cycle recursion, which also loads the four quantizers'
copies, ran across the modulator. At placement the loop's worst path ended in
an ``AND2x6`` driving 25.3 fF (five copies) with a 53 ps slew and 38.8 ps of
setup time at the capturing flop. The placement stage now moves each copy
flop onto the cell that drives its D pin before the timing repair, and its
output carries the distance to the far stages, which have about 200 ps to
spare. Trial 2 matched the copies by the name pattern ``held_*`` only and
missed the 16 sign bits, which synthesis named after ``far_sign_*`` and
``far_second_sign_*``; the worst path after its tree still ended at
``far_sign_i[2]``. Trial 3 moves all 112.

Trial 2's worst path at placement was not in the loop: a near tap's stored
triple (``u_modulator/near_imag_triple[47]``) through the slot's selection
and sum to a digit register, +5.6 ps. The field registers load once per band,
but the first group of a band uses them in the next cycle, so the path is a
real one-cycle path.

Loop paths at global route, trial 2, after repair:

.. code-block:: text

   rank    slack  fanout  behind levels  bufs  cell ps  wire ps  startpoint -> endpoint
   1        -4.3       2      19     24     4    719.8     17.5  u_modulator/g_slot[0].u_slot/second_open_i$_DFF_P_/QN -> u_modulator/g_slot[3].u_slot/held_digits_i[0]$_DFF_P_/D
   2         0.8       2      21     24     6    731.6     20.3  u_modulator/g_slot[3].u_slot/held_digits_i[35]$_DFF_P_/QN -> u_modulator/g_slot[0].u_slot/held_digits_q[31]$_DFF_P_/D
   3         1.5      10      10     20     2    686.2     17.8  u_modulator/g_slot[2].u_slot/held_second_q[0]$_DFF_P_/QN -> u_modulator/g_slot[1].u_slot/held_digits_i[29]$_DFF_P_/D
   4         1.6       2      19     23     3    707.8     21.4  u_modulator/g_slot[0].u_slot/second_open_i$_DFF_P_/QN -> u_modulator/g_slot[3].u_slot/held_digits_i[6]$_DFF_P_/D
   5         1.8       2      23     25     5    736.4     20.8  u_modulator/g_slot[0].u_slot/held_digits_i[2]$_DFF_P_/QN -> u_modulator/g_slot[1].u_slot/held_digits_q[5]$_DFF_P_/D

Loop paths at global route, trial 3, after repair (``scripts/loop_paths.tcl``,
run by the trial's global-route script after the repair):

.. code-block:: text

   rank    slack  fanout  behind levels  bufs  cell ps  wire ps  startpoint -> endpoint
   1        -1.5       3       3     22     2    725.0     17.0  u_modulator/g_slot[1].u_slot/held_second_q[5]$_DFF_P_/QN -> u_modulator/g_slot[3].u_slot/held_digits_i[15]$_DFF_P_/D
   2        -1.3       3       3     23     3    733.5     14.5  u_modulator/g_slot[1].u_slot/held_second_q[5]$_DFF_P_/QN -> u_modulator/g_slot[2].u_slot/held_digits_i[11]$_DFF_P_/D
   3         0.3       3       3     22     2    722.9     15.7  u_modulator/g_slot[1].u_slot/held_second_q[5]$_DFF_P_/QN -> u_modulator/g_slot[3].u_slot/held_digits_i[19]$_DFF_P_/D
   4         1.2       3       3     23     3    732.8     14.8  u_modulator/g_slot[1].u_slot/held_second_q[5]$_DFF_P_/QN -> u_modulator/g_slot[0].u_slot/held_digits_i[13]$_DFF_P_/D
   5         1.4       3       3     23     3    730.4     15.0  u_modulator/g_slot[1].u_slot/held_second_q[5]$_DFF_P_/QN -> u_modulator/g_slot[2].u_slot/held_digits_i[10]$_DFF_P_/D

All of the 20 worst start at the same second-digit register of slot 1, whose
comb term enters the quantizer's sum. At placement the 20 worst of trial 3
started at held first-digit bits (+11.0 to about +20 ps, 23 levels, 735.5 ps
of cells).

.. image:: img/fourth-order-trial3.png

The picture is trial 3's global-route database, cells coloured by unit. The
modulator (red) now fills the upper arm east of the interpolators, from the
notch to the lane buffers on the north edge, where release 1.1's stood above
the notch alone; the mixer fills the lower arm.

Trials 4 to 7
-------------

Trial 3's worst paths were read stage by stage on its databases
(``openroad`` sessions on the placed and tree databases, slow corner, the
tree's clock wires estimated as M5). Two causes were found.

*Launch registers.* The recursion's worst paths began at LVT scan flops
(``SDFHx1_ASAP7_75t_L``) whose clock-to-output and the buffer behind them
took 100 to 125 ps of a 750 ps path. The timing repair sizes flip-flops but
never changed their flavour. On trial 3's placed database, the slots' 388
flops swapped to ``SDFHx4`` SLVT and repaired again took the worst slack from
+7.5 to +20.9 ps, and the loop left the 2,000 worst paths; the worst path then
began at a near field register or a sample register, which also feed the
quantizer. The same swap in the flavour of each flop's own size on all 1,258
registers that start a path into the digit registers gave +21.6 ps (sizes
kept) and +21.7 ps (all ``SDFHx2``). The placement stage now gives those
1,258 registers SLVT before its repair (trial 4: placed +16.5 ps).

*Clock.* On trial 3's tree the loop's launch and capture registers parted at
the tree's first or second branch. The worst path after the tree launched
at 343.8 ps and captured at 286.6 ps (early derate), with 19.5 ps of
reconvergence credit: 37.7 ps of launch-to-capture difference, of which about
10 ps was skew and the rest the 5% derates on four or five unshared levels.
The clock tree stage now builds the recursion a branch of its own (plan,
section Clock tree). A first branch (trial 4) held only the 620 registers of
the recursion itself and hung 15 ps early; the sample registers, which feed
the quantizer from the register tree, then launched 88 ps after the loop
captured (-41.2 ps before repair), and the run was stopped. The branch now
holds every ungated register that starts a path into the digit registers,
868 in all.

Trial 4 also showed the SLVT share at 30.8% after placement, where the later
stages' repairs may no longer use the flavour; the placement stage now
returns SLVT cells with 150 ps or more of setup slack to LVT (9,372 cells on
trial 4's database with the worst slack unchanged to 0.01 ps; with a 100 ps
threshold 16,289 cells and -6.4 ps). OpenROAD's own power recovery
(``repair_timing -recover_power 100``) lowered the worst slack from +16.5 to
+8.5 ps within its first 1,200 iterations and was stopped.

Trial 5 repaired twice and reached +25.0 ps, and the stage ended at +16.6 ps
after the legalization and mirroring that follow; trial 6 without mirroring
ended at +24.9 ps. Trial 7 repairs in passes aimed at 28 ps until the legal
placement meets 25 ps: the first pass stopped at +14.2 ps, the second reached
+27.7 ps. ``make place`` from the committed scripts wrote a ``3_place.odb``
identical to trial 6's and then to trial 7's, byte for byte, on four threads.

Trial 6's tree was built three ways on the same placement (slow corner,
before the tree stage's repair, then after it):

.. list-table::
   :header-rows: 1

   * - tree
     - loop registers arrive (ps)
     - before repair
     - after repair
     - hold SS / FF after repair
   * - no branch (A)
     - not measured (trial 3's tree: 332 to 363 over the recursion's 620)
     - -21.0
     - +5.2
     - +26.2 / +8.7
   * - four groups, leaves of 16 (B)
     - 334 to 362, mean 345.7
     - -15.2
     - +8.0
     - +18.1 / +14.7
   * - eight groups, leaves of 12 (E)
     - 335 to 357, mean 341.1
     - -0.7
     - +12.7
     - +17.4 / +14.6

In B one group buffer drove 56.5 fF with a 63 ps slew. Letting the tree
builder build the branch below a root buffer of its own (one run, stopped at
the tree) gave a 157 ps deep branch with its registers at 324 to 348 ps and
-24.7 ps before repair; it was not taken. Trial 6 E's global-route repair
ended at -2.1 ps with the loop's paths at +2.8 ps and better.

Loop paths at placement, trial 7 (the placement stage's report):

.. code-block:: text

   rank    slack  fanout  behind levels  bufs  cell ps  wire ps  startpoint -> endpoint
   1        27.8       3      21     22     3    731.6     13.0  u_modulator/g_slot[0].u_slot/held_digits_q[4]$_DFF_P_/QN -> u_modulator/g_slot[2].u_slot/held_digits_i[1]$_DFF_P_/D
   2        28.0       3      21     20     2    733.2     14.2  u_modulator/g_slot[3].u_slot/held_digits_i[30]$_DFF_P_/QN -> u_modulator/g_slot[2].u_slot/held_digits_i[39]$_DFF_P_/D
   3        28.0       8      24     24     4    720.0     20.3  u_modulator/g_slot[0].u_slot/held_digits_q[2]$_DFF_P_/QN -> u_modulator/g_slot[3].u_slot/held_digits_q[1]$_DFF_P_/D
   4        28.2       7      21     21     2    724.3     13.0  u_modulator/g_slot[1].u_slot/held_digits_q[7]$_DFF_P_/QN -> u_modulator/g_slot[2].u_slot/held_digits_i[11]$_DFF_P_/D
   5        28.3       8      24     24     4    720.0     20.1  u_modulator/g_slot[0].u_slot/held_digits_q[2]$_DFF_P_/QN -> u_modulator/g_slot[1].u_slot/held_digits_q[1]$_DFF_P_/D
   6        28.7       8      24     24     4    719.4     20.3  u_modulator/g_slot[0].u_slot/held_digits_q[2]$_DFF_P_/QN -> u_modulator/g_slot[3].u_slot/held_digits_q[5]$_DFF_P_/D
   7        29.2       7      21     21     2    727.9     10.6  u_modulator/g_slot[1].u_slot/held_digits_q[7]$_DFF_P_/QN -> u_modulator/g_slot[3].u_slot/held_digits_i[11]$_DFF_P_/D
   8        29.3       8      24     24     4    719.4     19.9  u_modulator/g_slot[0].u_slot/held_digits_q[2]$_DFF_P_/QN -> u_modulator/g_slot[1].u_slot/held_digits_q[5]$_DFF_P_/D
   9        29.4       7      21     21     2    727.9     10.4  u_modulator/g_slot[1].u_slot/held_digits_q[7]$_DFF_P_/QN -> u_modulator/g_slot[1].u_slot/held_digits_i[11]$_DFF_P_/D
   10       29.6       4      23     20     4    725.4     17.6  u_modulator/g_slot[3].u_slot/held_digits_i[22]$_DFF_P_/QN -> u_modulator/g_slot[2].u_slot/held_digits_q[38]$_DFF_P_/D
   11       30.5       3      21     22     3    731.6     10.3  u_modulator/g_slot[0].u_slot/held_digits_q[4]$_DFF_P_/QN -> u_modulator/g_slot[0].u_slot/held_digits_i[1]$_DFF_P_/D
   12       30.5       7      21     21     2    724.3     11.3  u_modulator/g_slot[1].u_slot/held_digits_q[7]$_DFF_P_/QN -> u_modulator/g_slot[0].u_slot/held_digits_i[11]$_DFF_P_/D
   13       31.6       3      21     20     2    733.2     11.3  u_modulator/g_slot[3].u_slot/held_digits_i[30]$_DFF_P_/QN -> u_modulator/g_slot[0].u_slot/held_digits_i[39]$_DFF_P_/D
   14       32.0       4      23     20     4    728.2     14.6  u_modulator/g_slot[3].u_slot/held_digits_i[22]$_DFF_P_/QN -> u_modulator/g_slot[2].u_slot/held_digits_q[32]$_DFF_P_/D
   15       32.1       3      21     20     2    733.2     10.9  u_modulator/g_slot[3].u_slot/held_digits_i[30]$_DFF_P_/QN -> u_modulator/g_slot[1].u_slot/held_digits_i[39]$_DFF_P_/D
   16       32.7       2      21     22     3    706.4     36.8  u_modulator/g_slot[2].u_slot/held_digits_q[13]$_DFF_P_/QN -> u_modulator/g_slot[3].u_slot/held_digits_q[22]$_DFF_P_/D
   17       32.8       3      21     22     3    723.1     16.3  u_modulator/g_slot[0].u_slot/held_digits_q[4]$_DFF_P_/QN -> u_modulator/g_slot[3].u_slot/held_digits_i[1]$_DFF_P_/D
   18       33.0       4      23     19     3    729.8     10.4  u_modulator/g_slot[3].u_slot/held_digits_i[22]$_DFF_P_/QN -> u_modulator/g_slot[0].u_slot/held_digits_q[33]$_DFF_P_/D
   19       33.1       4      23     20     4    725.4     15.2  u_modulator/g_slot[3].u_slot/held_digits_i[22]$_DFF_P_/QN -> u_modulator/g_slot[0].u_slot/held_digits_q[38]$_DFF_P_/D
   20       33.1       4      23     20     4    732.4     11.4  u_modulator/g_slot[3].u_slot/held_digits_i[22]$_DFF_P_/QN -> u_modulator/g_slot[3].u_slot/held_digits_q[32]$_DFF_P_/D

Loop paths at global route, trial 7, after repair:

.. code-block:: text

   rank    slack  fanout  behind levels  bufs  cell ps  wire ps  startpoint -> endpoint
   1         0.3       2      19     24     4    746.6     23.5  u_modulator/g_slot[0].u_slot/second_open_i$_DFF_P_/QN -> u_modulator/g_slot[3].u_slot/held_digits_i[2]$_DFF_P_/D
   2         2.6       2      19     24     4    746.6     22.8  u_modulator/g_slot[0].u_slot/second_open_i$_DFF_P_/QN -> u_modulator/g_slot[1].u_slot/held_digits_i[2]$_DFF_P_/D
   3         2.6       2      19     23     3    743.8     24.6  u_modulator/g_slot[0].u_slot/second_open_i$_DFF_P_/QN -> u_modulator/g_slot[3].u_slot/held_digits_i[4]$_DFF_P_/D
   4         3.2       2      19     24     4    748.5     15.9  u_modulator/g_slot[0].u_slot/second_open_i$_DFF_P_/QN -> u_modulator/g_slot[0].u_slot/held_digits_i[0]$_DFF_P_/D
   5         4.1       2      19     24     4    742.9     23.2  u_modulator/g_slot[0].u_slot/second_open_i$_DFF_P_/QN -> u_modulator/g_slot[3].u_slot/held_digits_i[0]$_DFF_P_/D
   6         4.5       2      19     23     3    738.7     25.1  u_modulator/g_slot[0].u_slot/second_open_i$_DFF_P_/QN -> u_modulator/g_slot[3].u_slot/held_digits_i[7]$_DFF_P_/D
   7         5.1       8      10     25     6    723.9     17.4  u_modulator/g_slot[0].u_slot/held_second_i[3]$_DFF_P_/QN -> u_modulator/g_slot[3].u_slot/held_digits_q[1]$_DFF_P_/D
   8         5.3       2      19     23     3    748.3     14.4  u_modulator/g_slot[0].u_slot/second_open_i$_DFF_P_/QN -> u_modulator/g_slot[0].u_slot/held_digits_i[6]$_DFF_P_/D
   9         5.4       2      19     23     3    743.8     22.2  u_modulator/g_slot[0].u_slot/second_open_i$_DFF_P_/QN -> u_modulator/g_slot[1].u_slot/held_digits_i[4]$_DFF_P_/D
   10        5.6       2      19     23     3    744.3     20.8  u_modulator/g_slot[0].u_slot/second_open_i$_DFF_P_/QN -> u_modulator/g_slot[3].u_slot/held_digits_i[6]$_DFF_P_/D
   11        5.6       9      23     20     4    723.0     15.0  u_modulator/g_slot[3].u_slot/held_digits_q[22]$_DFF_P_/QN -> u_modulator/g_slot[0].u_slot/held_digits_q[33]$_DFF_P_/D
   12        6.1       2      19     23     3    753.7     17.2  u_modulator/g_slot[0].u_slot/second_open_i$_DFF_P_/QN -> u_modulator/g_slot[2].u_slot/held_digits_i[4]$_DFF_P_/D
   13        6.1       8      10     24     5    719.8     15.9  u_modulator/g_slot[0].u_slot/held_second_i[3]$_DFF_P_/QN -> u_modulator/g_slot[1].u_slot/held_digits_q[2]$_DFF_P_/D
   14        6.2       8      10     24     5    719.8     15.9  u_modulator/g_slot[0].u_slot/held_second_i[3]$_DFF_P_/QN -> u_modulator/g_slot[3].u_slot/held_digits_q[2]$_DFF_P_/D
   15        6.3       2      21     22     3    727.6     29.8  u_modulator/g_slot[2].u_slot/held_digits_q[33]$_DFF_P_/QN -> u_modulator/g_slot[3].u_slot/held_digits_q[28]$_DFF_P_/D
   16        6.3       4      30     24     4    726.7     15.3  u_modulator/g_slot[1].u_slot/digits_open_i[1]$_DFF_P_/QN -> u_modulator/g_slot[0].u_slot/held_digits_i[12]$_DFF_P_/D
   17        6.4       2      19     23     3    753.7     14.4  u_modulator/g_slot[0].u_slot/second_open_i$_DFF_P_/QN -> u_modulator/g_slot[0].u_slot/held_digits_i[4]$_DFF_P_/D
   18        6.5       9      20     20     1    709.1     21.0  u_modulator/g_slot[1].u_slot/held_digits_q[21]$_DFF_P_/QN -> u_modulator/g_slot[0].u_slot/held_digits_q[11]$_DFF_P_/D
   19        6.5       9      23     21     5    718.7     23.7  u_modulator/g_slot[3].u_slot/held_digits_q[22]$_DFF_P_/QN -> u_modulator/g_slot[2].u_slot/held_digits_q[38]$_DFF_P_/D
   20        6.6      10      21     21     3    701.2     28.3  u_modulator/g_slot[2].u_slot/held_digits_q[27]$_DFF_P_/QN -> u_modulator/g_slot[3].u_slot/held_digits_i[29]$_DFF_P_/D

On trial 7's worst path at global route the loop's root buffer drives
50.5 fF of globally routed wire (60.0 ps), launch and capture part below the
root, and the launch-to-capture difference less the reconvergence credit is
10.7 ps (43.2 ps less 32.5 ps), against 37.7 ps on trial 3's tree. The 40
worst endpoints after the repair are 39 that capture from the recursion (36
digit registers, one far digit copy, two code level registers) and one in the
lane alignment (``u_alignment/buffer_read[3]``, +5.6 ps). Hold after the repair:
+17.4 ps at SS and +9.9 ps at FF.

.. image:: img/fourth-order-trial7.png

The picture is trial 7's global-route database, cells coloured by unit, as
for trial 3.

Gates
-----

The plan's gates for the placed trial are a placed slack of at least the
placement-to-route loss, which the placement and tree stages carry as their
25 ps margin (the loss measured from the placement estimate to the
resistance-aware global route, record "Modulator loop paths"), and a setup
slack of at least 0 ps after the global-route repair, with no overflow.
Trial 7 meets both: +27.7 ps placed (gate 25 ps) and +0.3 ps after the
global-route repair with no overflow (gate 0 ps). The margin at global route
is 0.3 ps.

Measured on trial 7 itself, the loss from the placement estimate is larger
than the stage margin: 57.1 ps to the unrepaired global route (+27.7 to
-29.4 ps, 43.5 ps of it from the tree to the global route) and 27.4 ps to
the repaired one. By the first of these figures the placed slack does not
cover the loss. To the routed and extracted database, which the gate's
wording names, the loss is 18.3 ps, which the placed +27.7 ps covers (see
"Detailed route of trial 7").

Sign-off's ``gatesim`` on trial 7's global-route database (a copy of the
sign-off configuration with ``files.odb`` pointed at it, ``signoff run
--only gatesim``): PASS, 22 of 22 items, 512 s. No other sign-off check was
run on it.

Earlier trials: trial 3 placed at +7.5 ps and ended the global-route repair
at -1.5 ps; trial 6 B met the global-route gate (+1.9 ps) but placed at
+24.9 ps.

Detailed route of trial 7
-------------------------

Trial 7's tree database was routed by the route stage's own script
(``flow/route.tcl`` of commit 746134d, eight threads), extracted by
``flow/extract.tcl``, and timed with the extracted parasitics at both
corners. The global route and its repair repeated trial 7's figures to the
0.1 ps (-29.4 and +0.3 ps). The detailed router ended with 0 markers and 0
antenna violations (25,181 violations after its first pass), 50% of the
core's area in cells.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
   * - placed
     - +27.7
     - not repaired
     - not repaired
   * - tree
     - +14.1
     - +17.4
     - +14.6
   * - global route, repaired
     - +0.3
     - +17.4
     - +9.9
   * - routed, extracted
     - +9.4
     - +8.9
     - +5.0

Routed, the worst endpoint is a digit register, ``u_modulator/g_slot[3].u_slot/held_digits_q[9]``,
at +9.4 ps on a path that does not start in the slots, and the loop's own
paths start at +17.6 ps (20 worst: +17.6 to +23.9 ps). Far-stage registers
follow at +11.3 ps (``p3_i[103]``). Hold at FF is +5.0 ps. No ECO and no
sign-off check ran on this database; the gates above are the trial's, and
closure (ECO rounds, sign-off, the views) is the next job's.

Not run: ECO, sign-off and hand-off views of the new netlist; the modulator
placed alone.
