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

Gates
-----

The plan's gates for this trial are a placed slack of at least the measured
placement-to-route loss (25 ps, the placement stage's margin) and a setup
slack of at least 0 ps after the global-route repair, with no overflow.
Neither gate is met. Trial 3, the best, placed at +7.5 ps (against 25 ps)
and ended the global-route repair at -1.5 ps with no overflow (against 0 ps).
Trial 2 placed at +5.6 ps and repaired to -5.6 ps. The trials lost 23.5 and
46.5 ps from the tree to the first global route, more than the 25 ps margin
that the placement and tree stages repair to. Trial 3's tree met setup by
+10.3 ps and hold by +19.1 ps at SS and +8.6 ps at FF. No trial was routed in
detail.

The loop's cell delay at placement is 735 to 750 ps on 23 to 25 levels,
against 676 ps on 22 levels in release 1.1's signed-off loop. The recursion
did not gain a counter level at synthesis (+76.2 ps against +85.2 ps), so the
added delay comes from placement and its repair, and these trials do not show
where. A likely cause, not measured, is that the quantizers now sit in a
modulator twice as large, so that their digit lines and mask registers
(``digits_open``, ``second_open``) reach farther and take more buffers (four
to six on the worst paths, against three in release 1.1).

Not run: detailed routing, extraction and sign-off of the new netlist; the
modulator placed alone.
