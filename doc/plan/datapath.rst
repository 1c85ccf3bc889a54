Datapath arithmetic
-------------------

The datapath takes one complex sample per core cycle from the sample
assembler and hands four complex samples per cycle to the modulator. The
first half-band interpolator doubles the rate, the second doubles it again,
and the NCO and mixer moves each of the four slots to the carrier of the
active band. Every value is two's complement, every unit is bit-exact with
the reference model (``model/halfband.py``, ``model/nco.py``, chained by
``model/samarkand.py``), and every computed output is rounded and saturated
to 16 bits.

.. list-table::
   :header-rows: 1

   * - signal
     - format
     - rounding and saturation
   * - released sample (I and Q)
     - 16 bits, full scale 2\ :sup:`15`
     - none
   * - pair sum in an interpolator
     - 17 bits, exact
     - none
   * - product term in an interpolator
     - sum width (23 bits first, 22 second), 5 fraction bits
     - truncated (floor) below 2\ :sup:`-5`
   * - interpolator output
     - 16 bits
     - round half up, then saturate
   * - phase
     - 32 bits, unsigned, modulo 2\ :sup:`32`
     - upper 18 bits used
   * - table entry
     - sample [15:0], slope [31:16], 16 bits each
     - none
   * - interpolated sine and cosine
     - 17 bits, full scale 32767
     - round half up on the magnitude
   * - mixer output
     - 16 bits
     - round half up, then saturate

Half-band interpolators
~~~~~~~~~~~~~~~~~~~~~~~

Both interpolators are equiripple half-band filters with a passband of
plus or minus 394 MHz, 0.35 of the released sample rate. That is 70% of the
band that the lanes can carry and well beyond the modulator's noise band of
plus or minus 100 MHz, so the chain serves wider signals than the
modulator's own figures assume. A
half-band filter of 4k+3 taps has k+1 distinct coefficients besides the
centre tap of one half. In the two-phase form used here the centre tap
becomes a pure delay, and the other phase is a symmetric filter whose pairs
of samples share a coefficient.

The ideal coefficients come from a Remez exchange on the pair weights. Each
is then replaced by an integer in units of 2\ :sup:`-18` with few nonzero
signed digits, so that a coefficient is a handful of shifted copies of a
pair sum. The search fixes the pairs from the innermost outwards, re-fitting
the remaining pairs by Lawson's minimax iteration after each step, polishes
each value among its neighbours with the same digit budget, and then takes
digits away one at a time for as long as the stopband attenuation stays at
the target. The target is the ideal attenuation less 5 dB, capped at
100 dB, where rounding noise at the 16-bit output already dominates, and
94 dB for the second interpolator. The digits therefore cost 4 to 5 dB
against ideal coefficients up to 39 taps, and one digit fewer anywhere
costs more than that. The result, from ``python3 model/halfband.py``, is below; attenuation
is the worst gain over the stopband (0.5 less the passband edge, to 0.5 of
the output rate) and ripple the worst deviation over the passband.

.. list-table::
   :header-rows: 1

   * - interpolator
     - taps
     - ideal attenuation (dB)
     - attenuation (dB)
     - ripple (dB)
     - product terms
   * - first (planned)
     - 23
     - 63.5
     - 58.7
     - 0.0101
     - 16
   * - first
     - 27
     - 72.6
     - 68.3
     - 0.0034
     - 23
   * - first
     - 31
     - 81.6
     - 76.7
     - 0.0013
     - 27
   * - first
     - 35
     - 90.6
     - 86.7
     - 0.0004
     - 38
   * - first
     - 39
     - 99.6
     - 95.3
     - 0.0002
     - 44
   * - first
     - 43
     - 108.5
     - 100.5
     - 0.0001
     - 49
   * - first
     - 47
     - 117.4
     - 100.7
     - 0.0001
     - 48
   * - second
     - 15
     - 99.2
     - 95.7
     - 0.0001
     - 15

The first interpolator has 23 taps. The specification accepts 23 to 47 and
makes the count the block's sizing parameter, and the block is above the
specification's size of about 50,000 instances at every count (section
Implementation), so the smallest count is built. The chain's image
requirement is therefore what 23 taps give: at least 58.7 dB of attenuation
over the whole stopband of the first interpolator, which bounds the image of
any passband tone, and an image below -61.4 dBc for a tone of amplitude
30,000 at 0.3 of the released sample rate. For that tone the model gives
an image of -61.42 dBc at -0.175 of the output rate, from the first
interpolator, and images of -83.2 and -116.8 dBc from the second. A stricter
image figure would exclude tap counts that the specification accepts: for
this tone, -80 dBc needs 31 taps or more.

The coefficients (pair k, innermost first, in units of 2\ :sup:`-18`) of the
planned first interpolator are 164096, -47616, 21504, -9728, 3840 and -1024,
and those of the second 158460, -34496, 8200 and -1092.
``model/halfband.py --design`` repeats the search, and ``--package`` writes
``rtl/halfband_coefficients.sv``, which gives the RTL every term as a pair,
a shift and a sign for each allowed tap count.

Each coefficient is taken in canonical signed-digit form (no two adjacent
nonzero digits), one term per nonzero digit. With P pairs, input sample x[n]
and window x[n] to x[n-2P+1], the two outputs of group n are:

* ``out[0]`` = sat(floor((K + sum of terms) / 2\ :sup:`5`)), where the pair
  sum p\ :sub:`k` = x[n-P+1+k] + x[n-P-k] is exact, a term with digit
  +-2\ :sup:`-s` is +-floor(p\ :sub:`k` 2\ :sup:`5-s`), and K is
  2\ :sup:`4` plus the rounded mean of the truncation loss (16 for the
  planned first interpolator, 14 for the second);
* ``out[1]`` = x[n-P+1], the centre tap.

``out[0]`` is the earlier sample in time. The second interpolator applies the
same rule to the stream of first-interpolator outputs, two samples a cycle,
so its group holds the filtered sample, the centre sample, the next filtered
sample and the next centre sample. The model starts from zero history, as
the hardware does after the zeros that the assembler drives while no sample
is valid. The gain at DC is one within the ripple.

Both interpolators share ``halfband_branch``: the window register, a
register of pair sums, partial sums of six terms each, their total with K,
and rounding with saturation. The first interpolator registers the branch
output once more, and both register their output group.

Each row below gives the work done in a cycle, for a sample or pair that is
at the input in cycle t.

.. list-table::
   :header-rows: 1

   * - cycle
     - first interpolator
     - second interpolator
   * - t
     - sample into the delay line
     - pair into the delay line
   * - t+1
     - pair sums
     - pair sums of both windows
   * - t+2
     - partial sums of six terms
     - partial sums of six terms
   * - t+3
     - total with K
     - total with K
   * - t+4
     - rounding and saturation
     - rounding and saturation into the output group
   * - t+5
     - output group registered
     - output group on ``out_i``, ``out_q``
   * - t+6
     - output group on ``out_i``, ``out_q``
     -

Numerically controlled oscillator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The accumulator holds the phase of slot 0 of the group at the mixer input.
It is 0 while ``in_valid`` is low, and each valid group adds four times the
``frequency`` value of its cycle, modulo 2\ :sup:`32`. Slot s takes the
accumulator plus s times that value, so the sample k of the stream has the
phase that the interface document gives, the sum of the frequency words of
samples 0 to k-1. Only bits [31:14] of a slot phase are used: the quadrant
[31:30], the table index [29:22] and the fraction [21:14].

Each table entry i holds the rounded value of 32767 sin(pi/2 (i + 1/512) /
256) in [15:0] and the difference to the next entry in [31:16] (for entry
255, to the value at i = 256). The half-step offset places every stored
point in the middle of its fraction step, so that a quadrant read backwards
meets exactly the same points. The slopes lie between 1 and 202.

For the sine, odd quadrants complement the index and the fraction, and
quadrants 2 and 3 negate the result. The cosine is the sine of the phase
plus a quarter turn: it complements index and fraction in even quadrants
and is negative in quadrants 1 and 2. The interpolated magnitude is
floor((256 sample + slope fraction + 128) / 256), with sample and slope
taken as signed 16-bit values, so a programmed table with any contents
gives a defined 17-bit result. Against the exact sine and cosine the error
is below 1.37 LSB over 200,000 random phases.

The mixer gives out_i = sat(floor((x cos - y sin + 2\ :sup:`14`) /
2\ :sup:`15`)) and out_q = sat(floor((x sin + y cos + 2\ :sup:`14`) /
2\ :sup:`15`)), where x and y are the slot's I and Q inputs. The gain is
32767/32768, and a full-scale pair of inputs rotated by 45 degrees
saturates.

Mixer structure
~~~~~~~~~~~~~~~

``nco_phase`` forms the four slot phases in the cycle in which the group is
at the input and registers their upper 18 bits, so the table addresses go
from those registers, through the access multiplexer, straight to the macro
pins in the next cycle. Each ``sine_table`` wrapper holds one
``fakeram7_256x32`` and the register at its output.

``slot_mixer`` works in radix-4 Booth rows throughout. The fraction is
recoded into five digits one cycle before the table word arrives, so the
interpolation of each magnitude is seven rows (five slope multiples, the
sample with its rounding bit, and a constant). The complex product is
recoded on the input sample bits: eight rows for each real product, one row
for the last digits' sign corrections and one constant, 18 rows per output.
The quadrant signs never meet an adder, because they only flip the sign
control of the rows that use the negative value. Carry-save trees reduce the
interpolation rows to two, added at once, and the product rows to three,
which are registered and added in the last cycle. The final additions are
Kogge-Stone prefix adders written out in the RTL, because the flow maps a
plain addition as a slow carry chain.

.. list-table::
   :header-rows: 1

   * - cycle
     - NCO and mixer
   * - t
     - slot phases registered with the group, accumulator advances
   * - t+1
     - table addresses to the macros
   * - t+2
     - table read
   * - t+3
     - interpolation from the table registers and the fraction digits
   * - t+4
     - Booth rows and carry-save trees down to three rows
   * - t+5
     - last carry-save level, addition, rounding and saturation
   * - t+6
     - output group on ``out_i``, ``out_q``

Table access
~~~~~~~~~~~~

A table access is taken in the first cycle in which ``table_write`` or
``table_read`` is high and was low in the cycle before, with
``table_address``, ``table_copy`` and ``table_write_data`` of that cycle. A
write goes to entry ``table_address`` of all eight copies in the next cycle,
a read to that entry of copy ``table_copy``. ``table_done`` is high for one
cycle four cycles after the request cycle, with ``table_read_data`` valid in
that cycle and held until the next read. The request may stay high until
``table_done`` has been seen, as ``core_config`` does, and must be low for at
least one cycle before the next access. An access while groups are valid
takes the table port from the slots; ``core_config`` never issues one then.

Reference model and cases
~~~~~~~~~~~~~~~~~~~~~~~~~

``model/samarkand.py`` runs the released samples (lane-word bits 31:0 in
the order lane 0 to 3 of every multiframe word) through both interpolators,
the NCO and mixer and the modulator model, and returns one code group per
core cycle from the first released sample on. Group m carries output
samples 4m to 4m+3 and is the group whose newest input is released sample
m. Bands are given as a list of (first group, band set): a band's frequency
word and loop fields both apply from its first group on. A switch at the
multiframe boundary k multiframes after the release multiframe reaches
group 256 k + 12 - ``RELEASE.point`` - 29 first (1935 for k = 8 and the
reset release point), because the word applies at the mixer input in the
boundary cycle and the mixer and modulator take 12 cycles.

``model/make_cases.py`` writes ``tests/cases/``: the 16 band sets of the
model's catalogue, the sine table, and the cases, each with a manifest, its
samples and the expected code groups. A case names catalogue bands, and the
testbench writes them at store places of its choice (0 to 5). ``workload`` holds eight tones at 90% of full scale in band 7
for 4096 cycles, with the band's frequency word raised by 215 so that the
table is read at every fraction; ``restarts`` holds four starts, a multiframe apart, of a
1024-sample stream of sixteen tones that repeats only after 1024 samples;
``band_switch`` switches from band 13 (carrier -0.16) to band 3 (carrier
0.14) at group 1935 under two tones at full scale, after a burst of corner
samples that saturates both interpolators and the mixer. ``bands/00`` to
``bands/15`` run each catalogue band for 512 groups of a two-tone stream at
full scale from the first released sample. The cases depend
on the modulator model too, so they are written again whenever a model
changes; ``model/test_models.py`` fails while they differ.

Verification
~~~~~~~~~~~~

``model/test_models.py`` checks the stated responses of every tap count,
the planned 23 taps (58.7 dB, 16 terms) and the 35-tap entry (85 dB, 38
terms), the interpolators against a floating-point convolution (within one
half LSB plus the truncation bound), unity gain, saturation, image rejection
of the chain below -61.4 dBc, the table against the sine, the phase
accumulator over a frequency change, the mixer against a complex multiply
(within 2 LSB), the band-switch rule, and that ``tests/cases/`` matches the
model. The filter and image checks are also run on a detuned coefficient and
the table check on a corrupted entry, and each must fail there. It reported
19 passed, 0 failed.

``tb/unit/run_datapath.sh`` builds one Verilator bench for each unit, with vectors
that ``tb/unit/datapath_vectors.py`` writes from the model into
``build/datapath/vectors``. The interpolator benches use white full-scale
noise and a tone at the limit with gaps in ``in_valid``, the first one at
all seven tap counts. The mixer bench loads a table through the access port,
reads 64 entries back from all eight copies, checks the access timing, and
runs with the sine table and with a random table under frequency changes
and gaps. A fourth bench chains the three units at the planned tap count,
and fails on vectors of the 35-tap model. Every run was bit-exact
(2952 groups per interpolator run, 2853 and 2909 valid mixer groups, 1936
chained groups), and a corrupted expected word or table entry makes the
bench fail. The interpolator and mixer benches give the same result under
Icarus, where the history starts unknown and no unknown value reaches a
compared output.

Synthesis and timing
~~~~~~~~~~~~~~~~~~~~

The three units were synthesized, placed and timed alone with the
project's synthesis settings (slang front end, slow corner, no adder map,
LVT, RVT and SLVT, one module kept per instance) from a small wrapper under
``build/datapath/synth``, with the core clock, its uncertainty and 5% OCV,
and 200 ps of input delay on every port. Counts are Yosys's; slack is from
OpenROAD after global and detailed placement, with placement parasitics and
before any timing repair, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - plan estimate (cells)
     - worst setup slack (ps)
   * - first interpolator, 35 taps
     - 10,280
     - 1,389
     - 15,000
     - 126
   * - second interpolator
     - 8,431
     - 1,148
     - 7,000
     - 180
   * - NCO and mixer, four slots (macros apart)
     - 30,306
     - 3,983
     - 14,800
     - 33

The first interpolator was sized here at 35 taps. At the planned 23 taps it
is 5,432 cells in the synthesis of the whole block (section Implementation).

The mixer's worst path runs from the ``frequency`` port through the slot-3
phase addition (three operands, 32 bits) into the phase register; its
interpolation, product and final stages have 110 ps or more, and the path
to the macro address pins 312 ps.

A slot costs about 6,940 cells and 911 um2, against 3,700 cells in the
plan's estimate. Its four 16 by 17 bit products and two 16 by 8 bit
interpolation products hold about 1,200 partial-product bits, and the
flow's gate-level mapping spends three to four cells on each, so the
estimate, which counts one full-adder cell per bit, cannot be met by
arithmetic of this width. The first version, four products split in halves
with an adder each, took 11,630 cells a slot and was 58 ps short in its
product stage after synthesis; the Booth rows, the carry-save trees and the
written-out prefix adders gave the figures above.
