Modulator
---------

The modulator turns the four mixed samples of each core cycle (slots 0 to 3,
slot 0 the earliest) into a 4-bit I code and a 4-bit Q code per slot. Each slot
has its own quantizer. Every quantizer adds to its input a weighted sum of the
quantization errors of earlier samples, so that each code is its input plus a
noise that is pushed out of the signal band and out of one coexistence band
(the notch). The weights are complex and belong to the band: they move the
shaping with the carrier and place the notch.

Errors of the previous four cycles reach a quantizer. No error, code or
partial sum of a slot enters another slot's quantizer in the same cycle, so the
four quantizers work in parallel and the one-cycle recursion is a single
quantizer with its own previous-cycle feedback. Everything older than the
previous cycle arrives as one operand that was summed ahead of time.

Loop
~~~~

For slot ``s`` of cycle ``m``, with complex values written as I + jQ:

.. code-block:: text

   v[s,m] = x[s,m] + w[s,m]
   y[s,m] = clamp(floor(v[s,m] + 1/2), -8, 7)              code
   e[s,m] = floor(v[s,m] + 1/2) - v[s,m]                    error, each part in (-1/2, 1/2]
   e[s,m] = d[s,m]/8 + c[s,m]/32 + r[s,m]                   d in -4..4, c in -2..2, |r| <= 1/64

   w[s,m] = sum over s' of a[s,s'] d[s',m-1]/8              near taps, previous cycle
          + sum over c = 2, 3, 4 and s' of b_c[s,s'] d[s',m-c]/8
                                                            far taps, two to four cycles back
          - k_1 c[s,m-1]/32 - k_2 c[s,m-2]/32               comb taps on the second digit

``x`` is the input requantized to the loop grid (next section), ``a``,
``b_2``, ``b_3``, ``b_4``, ``k_1`` and ``k_2`` are the band's fields, and products are complex, so that the
real and imaginary parts of each tap couple the I and Q errors into both
quantizers. The error is split into a first digit ``d`` (steps of 1/8), a
second digit ``c`` (steps of 1/32) and a remainder ``r`` that is dropped.
d = floor(8e + 1/2) and c = floor(32(e - d/8) + 1/2), so both round half up. Each
digit is a small signed integer, so every tap product is a selection of one,
two, three or four times a stored coefficient.

.. list-table:: Taps of the loop
   :header-rows: 1

   * - taps
     - source
     - destination
     - delay in samples
     - count
   * - near ``a[s,s']``
     - first digit of slot ``s'``, previous cycle
     - slot ``s``
     - ``4 + s - s'`` (1 to 7)
     - 16
   * - far ``b_c[s,s']``, c = 2, 3, 4
     - first digit of slot ``s'``, ``c`` cycles back
     - slot ``s``
     - ``4 c + s - s'`` (5 to 19)
     - 48
   * - comb ``k_1``
     - second digit of slot ``s``, previous cycle
     - slot ``s``
     - 4
     - 1
   * - comb ``k_2``
     - second digit of slot ``s``, cycle before
     - slot ``s``
     - 8
     - 1

The output is the input plus the error plus the feedback, ``y = x + e + w``,
while no quantizer overloads (see "Input scaling and overload"). The first
digit of source slot ``j`` therefore reaches the output through its own noise
transfer

.. code-block:: text

   G_j(z) = 1 + sum over s of a[s,j] z^-(4+s-j)
              + sum over c = 2, 3, 4 and s of b_c[s,j] z^-(4c+s-j)

the second digit through ``1 - k_1 z^-4 - k_2 z^-8`` and the remainder
directly. With the
three parts' shares of the error power (1 - 1/64, 1/64 - 1/1024 and 1/1024 of
the 1/12 of a uniform error), the time-averaged noise density of the four
interleaved slots is

.. code-block:: text

   S(f) = (1/12) [ (63/64) (1/4) sum over j of |G_j(f)|^2
                 + (15/1024) |1 - k_1 exp(-j 8 pi f) - k_2 exp(-j 16 pi f)|^2
                 + 1/1024 ]

with ``f`` in cycles per output sample. The reference model computes ``S`` from
the band fields and checks it against a windowed spectrum of its own
bit-exact output. The two agree within 0.6 dB on every shipped band.

Each ``G_j`` is a polynomial, so the loop has no pole other than the origin for
any band, and any set of fields gives a bounded feedback (each digit is
bounded). The notch is a zero of every ``G_j``, set by the band's taps. Moving
it changes taps and zeros but creates no pole. This is the purpose of the
cross-coupling from the quantizer outputs in Marin et al., sections II.B and
III.A, carried here by the imaginary parts of the taps that act on the
previous cycle's errors.

Why the loop is built this way
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The papers' notch cancellation assumes that a code returns one sample later.
With the four slots computed in parallel, slot ``s`` sees codes ``s + 1``
samples late, and the first-order notch stage of Marin et al. (section II.B)
with its cancellation one sample late has the denominator
``z^2 - p z + p``: for ``p = 0.59 - 0.81j`` a pole at ``|z| = 1.28``, and at
``|z| = 1.38`` three samples late. The model reproduces both figures.

A loop with poles near the carrier keeps a state that turns by ``exp(j 2 pi
4 f_c)`` each cycle, and every weight into and out of that state carries a
power of that rotation. Counted for a three-state loop, that is seven to twelve
per-band complex multipliers on 14-bit words inside one-cycle recursions, and
more coefficient bits than a band set holds. The loop above has no such
state: the one-cycle recursion holds only the error digits, and every
per-band coefficient multiplies a digit of at most 4, which is a selection.
A least-squares noise transfer reaching four cycles back places three zeros
in the signal band within the feedback bound of 3.5 steps, where the same
transfer reaching two cycles back places two.

This departs from the three recursions of the plan's first description
(state, state terms, quantizer). There is one recursion, the quantizer with
its previous-cycle digits. The far taps are summed ahead from a copy of the
digit registers in three registered stages (see "Pipeline and control"), and
nothing else recirculates.

The order of the loop is counted by the zeros that each slot's noise transfer
``G_j`` places about the signal band and at the notch (as "Loop order" states
the count). This is how Marin et al. count it: their
fourth-order modulator with one custom complex zero (section III.A) has three
zeros about the signal band and one at the custom place. Each ``G_j`` here
places three zeros in the signal band and one at the notch, so the loop is of
fourth order. "Loop order" below gives the targets and the loops that were
tried on the way.

Number formats
~~~~~~~~~~~~~~

The loop works in units of ``2^-10`` of a code step.

.. list-table::
   :header-rows: 1

   * - signal
     - format
     - range
   * - input ``in_i``, ``in_q`` per slot
     - 16-bit two's complement
     - -32768 to 32767
   * - requantized input ``x``
     - 13 bits plus a carry bit, units ``2^-10``
     - -4.0 to 4.0 code steps
   * - near and far taps, real and imaginary
     - 9-bit two's complement, units ``2^-7``
     - -2.0 to 1.99
   * - comb taps ``k_1`` and ``k_2``, real and imaginary
     - 7-bit two's complement, units ``2^-5``
     - -2.0 to 1.97
   * - quantizer sum ``v + 1/2``
     - 17-bit two's complement, units ``2^-10``, held as two carry-save rows
     - never wraps, for any fields
   * - first digit ``d``, second digit ``c``
     - signed one-hot (a line per nonzero value) plus ``d < 0`` and ``d > 0``
     - -4 to 4, -2 to 2
   * - far partial sums ``p4`` and ``p3``, per slot and part
     - two non-negative rows of 15 and 16 bits, units ``2^-10``, whose sum is
       the value plus 16384 and 32768
     - at most 8.0 and 16.0 in magnitude
   * - far term, per slot and part
     - two non-negative rows of 17 bits, units ``2^-10``, whose sum is the
       value plus 49664
     - at most 24.25 in magnitude
   * - code
     - 4-bit two's complement
     - -8 to 7

Every tap and comb coefficient is a sum of at most three signed powers of
two. The band design rounds to the nearest such value and the model checks it.

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

The input is scaled by ``2^-13`` (a full-scale sample of 32767 is 4.0 code
steps) and requantized to the loop grid by dropping three bits. The dropped
bits of each sample are added to the next sample before its own bits are
dropped (slot 3's go to slot 0 of the next cycle), so the requantization error
is re-injected through a one-sample delay as in Gautier et al., section II.B.
This happens in the input stage, ahead of the loop.

The quantizer rounds half up: the sum carries a constant half step and the
code is its integer part, saturated to -8 and 7. The error is taken before
saturation. Within the loop every product is exact on the ``2^-10`` grid. The
only bits dropped are the remainder ``r`` of each error (at most 1/64 of a
step), which the model includes in the noise density above.

Band set
~~~~~~~~

A band set is 20 words. Word 0 bits [31:0] hold the NCO frequency word
``round(carrier * 2^32) mod 2^32`` and bits [63:32] are zero. Words 1 to 19
hold the loop fields, read as one 1,216-bit field vector whose bit 0 is bit 0
of word 1 (``fields_next`` of the modulator carries its first 1,180 bits).
Every tap takes 18 bits, real part first.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``18 n`` to ``18 n + 8``, n = 0 to 63
     - real part of tap ``n``
   * - ``18 n + 9`` to ``18 n + 17``, n = 0 to 63
     - imaginary part of tap ``n``
   * - tap ``n = 4 s + s'``, n = 0 to 15
     - near tap ``a[s,s']``
   * - tap ``n = 16 + 16 (c - 2) + 4 s + s'``, n = 16 to 63
     - far tap ``b_c[s,s']``, c = 2, 3, 4
   * - 1152 to 1158, 1159 to 1165
     - comb ``k_1``, real then imaginary
   * - 1166 to 1172, 1173 to 1179
     - comb ``k_2``, real then imaginary
   * - 1180 to 1215
     - reserved, zero

A coefficient macro of 128 words holds six band sets, band ``b`` at
addresses ``20 b`` to ``20 b + 19``. Addresses 120 to 127 are spare: no band
switch reads them, and the store's written-word mask counts them like every
other word. Release 1.1's band set of eight words held 16 bands; the fields of
the fourth-order loop (1,180 bits against 428) leave room for six. Any band of
the model's catalogue can be written at any of the six places.

The all-zero set is the state before any band is applied. Until the first
``fields_apply`` after reset the feedback is held at zero, so the modulator is a
rounding quantizer and the first band starts from the zero state.

The taps of a band are designed by ``band_set(carrier, notch)`` of the
reference model. For each source slot it minimizes, by regularized least
squares, the noise of ``G_j`` over the signal band, a weighted noise over the
notch band and a small weight on the feedback energy over the whole circle,
and rounds the taps to three signed powers of two. Among the candidates
whose feedback bound stays below 3.5 steps (see below), it keeps the one with
the lowest in-band noise whose notch reaches the depth given in "Loop order".
The comb taps place a zero of the second digit's transfer at the carrier and
one towards the notch at half the radius: with ``p_c = exp(j 2 pi 4 f_c)``,
``p_n = exp(j 2 pi 4 f_n)`` and ``r = 0.5``, ``k_1 = p_c + r p_n`` and ``k_2 =
-r p_c p_n``, each part rounded the same way and held within the 7-bit range.
Without a notch, ``k_1 = p_c`` and ``k_2 = 0``. At ``r = 0.5`` the second
digit's density at the notch falls to a quarter of the single comb's, while in
the signal band it rises by at most 2.25 times instead of 4. With the zero on
the unit circle, band 5 lost 0.7 dB in band against release 1.1 (-34.8 dB
against -35.5 dB).

Input scaling and overload
~~~~~~~~~~~~~~~~~~~~~~~~~~

A full-scale input of 32767 on I and Q maps to 4.0 code steps. The feedback of
one component is bounded by the row sum of its slot's taps:

.. code-block:: text

   |w| <= (1/2) sum over the slot's taps of (|Re| + |Im|)
          + 2 (|Re k_1| + |Im k_1| + |Re k_2| + |Im k_2|) / 32

The sum runs over the 16 taps that feed the slot (four near, twelve far). The
design keeps the bound below 3.5 steps, so ``v = x + w`` stays within -7.5 to
7.5, where the quantizer does not saturate. No band of the catalogue can
overload, for any input. Across a band switch the far part starts again from
zero (see "Pipeline and control"), so every group after the switch uses a
subset of the new band's taps and stays within that band's bound.

Noise transfer, in-band noise and notch depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The signal band is the carrier plus and minus 100 MHz at 4.5 GS/s (an
oversampling ratio of 22.5). The notch band is the notch plus and minus 5 MHz.
In-band noise is the integral of ``S(f)`` over the signal band relative to the
1/12 of an unshaped quantizer. Notch depth is the mean of ``S`` over the notch
band relative to the same band's taps designed without a notch. The figures
below come from ``python3 model/modulator.py`` on the catalogue (commit
476573a). The simulated column is the model's own output under the full-scale
two-tone input (2^16 samples), and release 1.1 is that release's loop on the
same band.

.. list-table::
   :header-rows: 1

   * - band
     - carrier
     - notch
     - in-band dB
     - simulated dB
     - release 1.1 dB
     - notch dB
     - peak gain
     - bound
   * - 0
     - 0.0500
     - -0.050
     - -35.31
     - -35.16
     - -27.9
     - -24.39
     - 3.40
     - 3.418
   * - 1
     - 0.0800
     - 0.230
     - -35.69
     - -35.54
     - -34.0
     - -20.96
     - 3.32
     - 3.453
   * - 2
     - 0.1100
     - -0.040
     - -35.82
     - -35.78
     - -34.1
     - -18.14
     - 3.31
     - 3.484
   * - 3
     - 0.1400
     - 0.310
     - -36.65
     - -36.36
     - -34.3
     - -22.65
     - 3.12
     - 3.436
   * - 4
     - 0.1700
     - 0.070
     - -35.34
     - -35.36
     - -28.0
     - -24.84
     - 3.40
     - 3.436
   * - 5
     - 0.2000
     - -0.150
     - -36.45
     - -36.44
     - -35.5
     - -20.40
     - 3.29
     - 3.488
   * - 6
     - 0.2300
     - 0.380
     - -35.91
     - -35.64
     - -34.4
     - -24.33
     - 3.71
     - 3.445
   * - 7
     - 0.2600
     - 0.110
     - -36.16
     - -35.74
     - -34.1
     - -19.49
     - 3.64
     - 3.469
   * - 8
     - 0.3000
     - 0.460
     - -36.08
     - -36.06
     - -34.2
     - -20.03
     - 3.15
     - 3.496
   * - 9
     - 0.3400
     - 0.240
     - -35.51
     - -35.61
     - -27.9
     - -21.87
     - 3.39
     - 3.436
   * - 10
     - 0.3800
     - -0.430
     - -37.47
     - -37.20
     - -34.6
     - -20.03
     - 3.34
     - 3.490
   * - 11
     - 0.4300
     - 0.270
     - -36.19
     - -35.90
     - -34.2
     - -18.53
     - 3.17
     - 3.473
   * - 12
     - -0.0700
     - 0.120
     - -37.32
     - -37.24
     - -34.9
     - -22.83
     - 3.27
     - 3.400
   * - 13
     - -0.1600
     - -0.320
     - -36.09
     - -35.97
     - -34.2
     - -18.15
     - 3.16
     - 3.484
   * - 14
     - -0.2500
     - -0.090
     - -36.49
     - -36.25
     - -34.1
     - -18.76
     - 3.51
     - 3.469
   * - 15
     - -0.3600
     - 0.440
     - -37.60
     - -37.38
     - -34.8
     - -24.00
     - 3.33
     - 3.484

Every ``G_j`` of every band has three zeros in the signal band and one in the
notch band. The bound after a switch between any two bands of the catalogue is
that of the new band (at most 3.496 steps). The bands whose notch lies within
0.1 of the carrier (0, 4 and 9), which lost about 6 dB in band with release
1.1's loop, are now within 2.3 dB of the others. The smallest gain on release
1.1 is band 5's, 0.95 dB. At -36 dB a full-scale complex tone (4.0 steps) sits
about 56 dB above the in-band noise. The second digit and the remainder, which
no tap shapes, give -37.5 to -39.5 dB in band and -20.9 to -27.6 dB at the
notch against the design without a notch.

The model's sweep fails a band that misses a target of "Loop order", whose
simulated in-band noise lies more than 0.6 dB from ``S`` under the two-tone
input or 1.5 dB under the other two inputs, or whose far operand leaves its
register's range. The strongest in-band bin lies 8.2 to 12.9 dB above ``S``
(noise alone gives about 9 to 10 dB at 2^16 samples) and at least 20.9 dB below
the in-band noise power. One bin stands clearly above the noise statistics,
band 11 at its carrier under the 7.5% tone (12.9 dB), and is a known weakness
of the loop; no line threshold is a check.

Loop order
~~~~~~~~~~

The loop is of fourth order when every ``G_j`` of every band has at least
three zeros in the signal band (at a radius of 0.9 or more) and one at the
notch. For every band of the model's catalogue (16 carriers and notches,
``model/bands.py``) the design must also reach

* in-band noise below that of release 1.1's loop on the same band,
* a notch no shallower than -16.2 dB, the shallowest of release 1.1,
* a feedback bound below 3.5 steps, with every tap and comb tap a sum of at
  most three signed powers of two,
* no overload and no limit cycle in the band under the model's three inputs,
  2^16 samples a band.

``python3 model/modulator.py`` designs the catalogue and fails a band that
misses any of these. Release 1.1's loop, with near taps and seven far taps
two cycles back, was of second order in the signal band. What limits a
parallel loop is its form. The error of source slot ``j`` reaches a quantizer
no earlier than ``4 - j`` samples later, so ``G_0`` has no terms at lags 1 to
3, and every further zero in the band costs a larger tap row sum within the
same reach. The bound of 3.5 steps, which keeps a full-scale input from
overloading the 4-bit quantizer, caps that row sum. A longer reach spreads
the same shaping over more taps at a lower sum.

The earlier attempts were judged on paper or from a pole or row-sum figure:

- The published notch stage with its cancellation one sample late puts a pole
  at ``|z| = 1.28`` (1.38 three samples late). The model reproduces both
  figures, and the loop is unstable.
- A third in-band zero in the delivered tap layout needs row sums of 12 to 17
  on the shipped bands, a feedback bound of 6 to 8.5 steps against the 3.5
  that a full-scale input leaves.
- A three-state loop with poles near the carrier needs seven to twelve
  per-band complex multipliers on 14-bit words inside one-cycle recursions,
  more coefficient bits than the band set holds (see "Why the loop is built
  this way").

Three further loops were designed for every shipped band and simulated bit by
bit by ``model/loop_trials.py``, next to the delivered loop:

- One pole. A per-slot recursion across one cycle adds ``p w[s,m]`` to the
  feedback ``w[s,m+1]`` of the next cycle, which divides the whole feedback by
  ``1 - p z^-4``. The pole ``p`` is a band field of three signed powers of two
  per part, and the taps are those of the delivered loop.
- Pole pair. The same with two poles per cycle at ``4 (f_c + o)`` and
  ``4 (f_c - o)``, ``o`` from 0.015 to 0.045. This follows the shape of the
  best long noise transfer found with many free taps, whose tail is a slowly
  decaying oscillation about the carrier rather than a plain decay.
- Error feedback over three past cycles. Every source slot feeds every
  destination slot for two, three and four cycles back (48 far taps instead of
  7), with no pole. It was chosen as the structure most likely to reach three
  zeros, because a longer noise transfer reaches a given in-band noise at a
  lower row sum, and because a finite transfer has no stability question.

A loop with far taps on each slot's own digits two and three cycles back (8
far taps, which fits the band set) was run as well, to see what the seven
words can hold. The script designs each loop as ``band_set`` does
(regularized least squares per source slot, taps and poles rounded to three
signed powers of two, lowest in-band noise within the bound with a notch
penalty below -18 dB), and then runs all 16 bands for 2^16 samples under each
of three inputs: the model's full-scale two-tone input, one full-scale complex
tone (32767 on I and Q) and a tone at 7.5% of full scale. It is run with

.. code-block:: text

   cd model && python3 loop_trials.py                 all trials, about 2 minutes
   cd model && python3 loop_trials.py "three cycles"  one trial
   cd model && python3 test_loop_trials.py

and is deterministic (fixed seeds). Its simulator gives the same codes as the
reference model for the delivered loop. The figures are measured as in "Noise
transfer, in-band noise and notch depth", the notch against the same trial
designed without a notch.

.. list-table:: Trial loops over the 16 shipped bands
   :header-rows: 1

   * - loop
     - in-band zeros
     - in-band dB
     - notch dB
     - feedback bound
     - peak ``|v|``
     - overloads
     - field bits
   * - delivered
     - 2 (1 on bands 0, 4, 9)
     - -27.9 to -35.5
     - -16.2 to -22.1
     - 3.482
     - 6.77
     - 0
     - 428
   * - one pole
     - 2 (1 on bands 0, 4, 9)
     - -26.5 to -34.9
     - -16.1 to -20.5
     - 3.499
     - 6.33
     - 0
     - 446
   * - pole pair
     - 2
     - -29.7 to -32.8
     - -4.7 to -20.4
     - 3.488
     - 5.88
     - 0
     - 464
   * - own digits, two and three cycles back
     - 2
     - -31.4 to -36.2
     - -16.5 to -21.0
     - 3.469
     - 6.54
     - 0
     - 446
   * - three past cycles
     - 3
     - -36.3 to -37.9
     - -15.1 to -19.3
     - 3.498
     - 6.01
     - 0
     - 1,166
   * - three past cycles with the second comb tap, adopted
     - 3
     - -35.3 to -37.6
     - -18.1 to -24.8
     - 3.496
     - 5.94
     - 0
     - 1,180
   * - far taps shared by lag (15 coefficients)
     - 2 (3 on bands 5 and 15)
     - -32.3 to -36.4
     - -8.8 to -21.6
     - 3.492
     - 5.84
     - 0
     - 572

A zero is counted in the band when it lies within the signal band at a radius
of 0.9 or more, and the column gives the fewest over the four ``G_j`` and the
bands. The feedback bound is taken over the whole impulse response, poles
included, and stays below 3.5 on every band and trial, so no trial can
overload. Peak ``|v|`` is the largest quantizer input seen in the simulations
(the quantizer saturates beyond -8.5 and 7.5). None of the 16 x 3 x 2^16
samples of any trial overloaded, the recursive states stayed bounded, and the
simulated in-band noise lies within 0.6 dB of ``S`` under the two-tone input
and within 1.5 dB under the other two inputs, so there are no limit cycles in
the band. The poles lie at 0.56 to 0.57 (one pole) and 0.84 (pair) per
sample.

.. list-table:: In-band noise and notch depth per band, dB
   :header-rows: 1

   * - band
     - delivered
     - one pole
     - pole pair
     - three past cycles
     - adopted
   * - 0
     - -27.9 / -19.7
     - -26.5 / -18.6
     - -29.8 / -4.7
     - -36.5 / -19.1
     - -35.3 / -24.4
   * - 1
     - -34.0 / -18.8
     - -33.2 / -19.1
     - -29.9 / -16.9
     - -36.4 / -18.2
     - -35.7 / -21.0
   * - 2
     - -34.1 / -20.3
     - -33.2 / -19.0
     - -29.9 / -16.9
     - -36.7 / -18.8
     - -35.8 / -18.1
   * - 3
     - -34.3 / -19.4
     - -33.6 / -18.1
     - -31.7 / -17.7
     - -37.3 / -17.9
     - -36.7 / -22.7
   * - 4
     - -28.0 / -19.5
     - -26.6 / -18.4
     - -29.8 / -4.7
     - -36.3 / -19.0
     - -35.3 / -24.8
   * - 5
     - -35.5 / -16.2
     - -34.9 / -16.1
     - -32.8 / -15.1
     - -37.9 / -15.1
     - -36.5 / -20.4
   * - 6
     - -34.4 / -19.6
     - -33.5 / -19.4
     - -31.0 / -16.8
     - -37.1 / -18.8
     - -35.9 / -24.3
   * - 7
     - -34.1 / -20.2
     - -33.4 / -19.0
     - -30.0 / -16.9
     - -37.4 / -18.8
     - -36.2 / -19.5
   * - 8
     - -34.2 / -19.2
     - -33.6 / -18.0
     - -31.6 / -17.3
     - -36.9 / -18.5
     - -36.1 / -20.0
   * - 9
     - -27.9 / -19.7
     - -26.6 / -18.5
     - -29.7 / -4.7
     - -36.6 / -19.0
     - -35.5 / -21.9
   * - 10
     - -34.6 / -22.0
     - -34.0 / -19.7
     - -32.3 / -18.9
     - -37.7 / -18.0
     - -37.5 / -20.0
   * - 11
     - -34.2 / -21.4
     - -33.2 / -19.1
     - -31.6 / -17.3
     - -37.4 / -18.0
     - -36.2 / -18.5
   * - 12
     - -34.9 / -22.1
     - -33.9 / -18.8
     - -32.2 / -19.1
     - -37.7 / -18.2
     - -37.3 / -22.8
   * - 13
     - -34.2 / -19.2
     - -33.5 / -19.1
     - -31.6 / -17.2
     - -37.4 / -18.0
     - -36.1 / -18.2
   * - 14
     - -34.1 / -21.5
     - -33.3 / -20.5
     - -31.7 / -17.9
     - -37.8 / -18.6
     - -36.5 / -18.8
   * - 15
     - -34.8 / -21.5
     - -34.1 / -19.5
     - -32.6 / -20.4
     - -37.5 / -19.3
     - -37.6 / -24.0

The poles give nothing under the bound. A recursion that closes in one cycle
updates once per cycle, so its denominator is a polynomial in ``z^-4``, and a
pole placed near the carrier has images at the carrier plus 1/4, 1/2 and 3/4,
where the gain and the impulse response's row sum rise. Cancelling the images
takes numerator terms, which are more per-band coefficients. Within the bound
the design picks the smallest pole offered (0.1 per cycle for one pole, 0.5
for the pair), and the loop is then the delivered one with a slightly
different rounding, or worse. The pair also loses the notch on the three bands
whose notch lies near the carrier.

The three-past-cycle loop reaches three in-band zeros and the notch on every
band, within the bound and at full scale, and gains 2.4 to 8.7 dB. It needs 64
complex taps per band, 1,166 field bits (19 words) against the 448 of words 1
to 7. A band set of 20 words would leave the two 128x64 macros room for 6
bands instead of 16. Trimmed to what the seven words hold (the fourth row of
the first table), the loop is back to two zeros.

.. list-table:: Per-band bits and one-cycle recursions, per slot and component
   :header-rows: 1

   * - loop
     - field bits
     - one-cycle recursions
     - operands
     - other per-cycle paths
   * - delivered
     - 428
     - quantizer
     - 13, five 3:2 levels, 10-bit adder, digit logic
     - far term, 4 terms of the digits
   * - one pole
     - 446
     - quantizer, pole state
     - 13 as delivered; 15 (8 terms with derived taps ``p a + b``, 6 shifts of
       the state, the carried bits), six levels, 14-bit adder
     - 16 derived taps and their triples formed at each band load
   * - pole pair
     - 464
     - quantizer, pole state
     - 13 as delivered; at least 21 (8 terms, 12 shifts for the sum of the
       poles, the product of the poles on a second state), seven levels
     - as one pole
   * - three past cycles
     - 1,166
     - quantizer
     - 13 as delivered
     - far term, 8 terms of the digits plus a registered sum of the older
       cycles, no recursion

Only the three-past-cycle loop gives a third zero, and it leaves the one-cycle
recursion as delivered. It needs 1,166 field bits a band against release
1.1's band set of 448, so the band set was planned again around it: a
coefficient macro now holds six bands of 20 words instead of 16 of eight (see
"Band set"). The adopted loop is the three-past-cycle structure with a band
design that also holds the notch (the row "adopted" of the first table). Its figures
per band are in "Noise transfer, in-band noise and notch depth".

A fifth zero would show little in the figures as the loop is built. The
second digit is shaped only by the first-order comb and the remainder not at
all, and together they put a floor of -39.6 dB under every band. Lowering
that floor means carrying the second digit through the taps as well, eight
more operands in the quantizer sum.

Pipeline and control
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register stage
     - cycle after the input cycle ``t``
     - contents
   * - 1
     - end of ``t``
     - input samples, the requantization carry into each slot, the three bits
       left over for the next group, valid
   * - 2
     - end of ``t + 1``
     - loop: error digits (five copies), far term and far partial sums, and
       per code the integer bits of the two carry-save rows of the sum with
       the carry out of the fraction
   * - 3
     - end of ``t + 2``
     - code levels added out and saturated
   * - 4, 5
     - end of ``t + 3``, ``t + 4``
     - codes
   * - 6
     - end of ``t + 5``
     - ``dac_i``, ``dac_q``

The requantization carries are formed from the input port and the three
left-over bits of the previous group, so that the chain through the four slots
sits ahead of the input register and not in the loop. The loop runs one cycle
after the input register, and the codes, not the samples, carry the remaining
latency. The band fields are registered from ``fields_next`` at the end of the
cycle in which ``fields_apply`` is high, so the group that was at the input in
that cycle is the first to use them in the loop. The 1,180 field registers and
the stored triples of every tap (352 bits for the near taps, 1,056 for the far
ones) sit behind the project's clock gate (``clock_gate``, enabled by
``fields_apply``, with ``scan_en`` forcing the clock on), because they load
once per band and would otherwise need a multiplexer each and a clock edge
every cycle.

The far taps are summed in transposed form, one registered stage per cycle
back. In loop cycle ``n`` the fifth copy of the digit registers holds the
first and second digits of cycle ``n - 1``, and at the end of the cycle each
slot and part loads

.. code-block:: text

   far[s] <= sum over s' of b_2[s,s'] d[s',n-1]/8 - k_2 c[s,n-1]/32 + p3[s]
   p3[s]  <= sum over s' of b_3[s,s'] d[s',n-1]/8 + p4[s]
   p4[s]  <= sum over s' of b_4[s,s'] d[s',n-1]/8

with the taps in force in cycle ``n``. ``far`` is the quantizer's far operand
in cycle ``n + 1``. A product of lag ``c`` cycles that reaches loop cycle ``m``
is therefore formed in cycle ``m - c + 1``. The lag-two stage sums ten
products and one registered operand, the others eight products and one
operand, and none of it feeds back. Each stage keeps its result in
carry-save form, as two rows whose sum carries a fixed offset, so no stage has
a carry-propagate adder. Every product enters in offset binary, so no row is
negative and the rows never wrap. A cleared register holds its offset, and
the quantizer's constant takes off the far term's offset. The fifth copy
drives 96 products of the first digits, so it is buffered within the far
path, which has time to spare (see "Timing"), and the digit registers at the
end of the recursion load five copies, as in release 1.1.

The cycle in which ``fields_apply`` is high also clears ``far``, ``p3`` and
``p4``, and keeps the digits. The first group of a new band therefore has no
far part, and the next three groups' far parts leave out the digits of more
than one group before the switch. Every product that reaches a group from the
first on is formed with the new band's fields, and each of those groups uses a
subset of the new band's taps, so it stays within the new band's feedback
bound. A mix of the old band's far taps with the new band's near taps could
reach 4.2 steps on the catalogue (band 7 to band 12), past the 3.5 that a
full-scale input leaves.

A cycle whose group is invalid clears the error digits, the far terms, the far
partial sums and the input carry, and its codes leave as the idle code (all
zero). The next valid group therefore starts from the zero state, and the
reference model is reset for such a group. After reset the output register
holds the idle code and the feedback is held at zero until a band is applied.

Timing
~~~~~~

The recursion runs from the first-digit registers through the tap selection,
a carry-save sum of thirteen operands to two rows, a carry-propagate adder over
the ten fractional bits and the digit logic, back to the digit registers.

Each first digit is held as a one-hot line per nonzero value and two flags for
its sign. A term is then a single and-or of the stored multiples (one, two,
three and four times the tap) and of their inverses, and an inverted term
carries one into the sum. The triple of every tap is computed from
``fields_next`` and stored with the tap, because the first group of a band uses
the near triples, and the far stages the far ones, in the cycle after the
fields are loaded.

The fourteen operands are the input with the rounding and offset constant, the
far term's two rows, a count of the inverted terms' carries and the
requantization carry, eight near terms and two comb terms. The four operands
that come from registers are combined first, in parallel with the tap
selection, so the ten terms pass through five levels of 3:2 counters as in
release 1.1. The integer bits of the sum leave the loop in carry-save form and are
added out and saturated one stage later. The far terms are summed ahead and
enter the sum as two registered rows, so the fourth-order loop has the same
recursion as the second-order one, one bit wider.

Every quantizer keeps its own copy of the digit registers of all four slots,
and the far stages have a fifth copy. The quantizers' copies load every cycle
and are masked by a registered copy of the loop-open flag after the register.
The clear of an invalid group therefore adds no gate at the end of the loop.
The fifth copy is not masked. Instead ``far``, ``p3`` and ``p4`` are also
cleared in the cycle after a closed one, when the copy holds digits of a
closed cycle, which gives the same result, since a stage fed by those digits
also has cleared operands. The mask would have put an and-gate on each of the
copy's outputs, ahead of its 96 products.

.. list-table:: Loop path at SS, 0.63 V, 5% derate, 27 ps uncertainty (run 9, after repair)
   :header-rows: 1

   * - step
     - budget ps
     - placed ps
   * - clock to output of the digit register and its fanout buffer
     - 150
     - 139
   * - tap selection
     - 120
     - 142
   * - thirteen-operand carry-save sum (five levels)
     - 300
     - 301
   * - 10-bit carry-propagate adder and digit logic
     - 220
     - 214
   * - wire to the other slots' copies
     - 40
     - 39
   * - setup
     - 25
     - 21
   * - total against 862 ps
     - 855
     - 856

The run record for the modulator placed alone gives the reports.

The far stages are not recursive and start from registers: the fifth digit
copy, the stored taps and triples, and the partial sum of the stage before.

.. list-table:: Far stage path at SS, budget
   :header-rows: 1

   * - step
     - budget ps
   * - clock to output of the digit copy and its buffer tree to 96 products
     - 200
   * - tap selection
     - 120
   * - ten products, their carries and the partial sum's two rows, to two
       rows (five levels of 3:2 counters)
     - 300
   * - setup
     - 25
   * - total against 862 ps
     - 645

The first synthesis kept each stage's result as one number. The stage then
missed by 104.4 ps at synthesis (950 ps against 845 ps), about 330 ps of it in
the masked digit copy and its fanout and 230 ps in the 16-bit carry-propagate
adder, so the stages now keep two rows and the copy is not masked. At
synthesis the far stage then has +208 ps and the recursion +76.2 ps (release
1.1's RTL on the same flow: +85.2 ps), with ideal clocks and wires.

Cells
~~~~~

.. list-table:: Cells at synthesis of the fourth-order loop (commit c06843a, ABC delay script, hierarchy kept)
   :header-rows: 1

   * - module
     - cells
     - registers
   * - ``modulator`` (fields, triples, input, far copy, far rows, codes)
     - 14,181
     - 3,865
   * - ``modulator_far``, lag two, three and four
     - 6,922, 5,797 and 4,713
     - 0
   * - ``modulator_slot``, each of four
     - 3,601 to 3,743
     - 97
   * - total
     - 46,313
     - 4,253

Release 1.1's modulator had 21,874 cells and 1,736 registers on the same flow.
The far stages' 192 products, their counters and the 1,408 stored triples and
1,180 field registers make up most of the growth. The block as a whole has
99,182 cells at synthesis against 73,678 for release 1.1.
