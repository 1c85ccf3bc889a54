Samarkand-DSM interface
=======================

Samarkand-DSM takes four serial lanes of baseband I/Q, each on its own
recovered clock, aligns them to a fixed latency on the core clock,
interpolates by four, moves each of the four sample slots to its carrier and
delivers four 4-bit I and Q codes per core cycle to the DAC. This document
gives every port and register, the order of events at each port, and the
outcome wherever two requests can meet on one address or resource. The
arithmetic of each unit is in the plan (``plan.rst``) where this document
refers to it by section title.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz, from the DAC clock divider
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously
   * - ``frame_strobe``
     - in
     - 1
     - ``core_clk``
     - multiframe boundary strobe, one cycle high
   * - ``dac_i``, ``dac_q``
     - out
     - 16 each
     - ``core_clk``
     - codes of slot ``s`` in bits ``4s+3`` to ``4s``, two's complement
   * - ``rxN_clk`` (N = 0 to 3)
     - in
     - 1
     -
     - recovered clock of lane N, 281.25 MHz
   * - ``rxN_rst_n``
     - in
     - 1
     - async
     - reset of lane N, active low, asserted asynchronously
   * - ``rxN_valid``
     - in
     - 1
     - ``rxN_clk``
     - lane word valid
   * - ``rxN_data``
     - in
     - 46
     - ``rxN_clk``
     - lane word
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 400 MHz
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB-Lite reset, active low, synchronous to ``hclk``
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``,
       ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - interrupt, active high, level
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional operation
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16 each
     - every clock
     - scan chains; ``scan_out`` is 0 in the RTL and driven by the chains
       after scan insertion

Every output is driven by a flip-flop. ``dac_i`` and ``dac_q`` change only
on a rising edge of ``core_clk``.

Lane words
----------

Lane N carries complex samples ``4n+N`` of the baseband stream, one per
``rxN_clk`` cycle in which ``rxN_valid`` is high. A cycle with ``rxN_valid``
low carries no word and does not advance the lane.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:0
     - ``sample_i``
     - in-phase sample, two's complement
   * - 31:16
     - ``sample_q``
     - quadrature sample, two's complement
   * - 32
     - ``marker``
     - 1 on the first word of every multiframe, else 0
   * - 34:33
     - ``lane``
     - lane number, equal to N
   * - 40:35
     - ``word``
     - index of the word in its multiframe, 0 to 63
   * - 45:41
     - ``multiframe``
     - multiframe count, modulo 32, not checked

A multiframe is 64 lane words on every lane. The transmitter sends the four
lanes' markers at the same multiframe boundary of its own clock; they arrive
with up to 24 words of skew between lanes.

Alignment and release
---------------------

Each lane receiver searches for a word with ``marker`` 1, ``lane`` equal to
N and ``word`` 0. From that word on it writes every valid word into its
elastic buffer at address ``w mod 32``, where ``w`` is its 6-bit write
pointer, which is 0 at the marker and counts valid words. A word is a framing
error when, after alignment, its ``lane`` field differs from N, its ``word``
field differs from ``w``, or its ``marker`` bit differs from ``w == 0``. A
framing error drops the lane's alignment; the lane searches again from the
next word.

The core keeps a multiframe counter of 256 core cycles. The cycle after the
one in which ``frame_strobe`` is high is cycle 0 of a multiframe, the
multiframe boundary. A strobe in any cycle but the one with count 255 (or the
first strobe after a core reset) realigns the counter; while the link runs, a
realignment sets ``STATUS.strobe_slip``.

With ``CTRL.link_enable`` 1, ``NCO.run`` 1, the store valid, and both a band
switched in and the counter aligned by a strobe since the last core reset, the
core checks every lane at count
``RELEASE.point`` of each multiframe. If every lane is aligned and its
synchronized write pointer lies in the release window (``RELEASE_WINDOW_LO``
to ``RELEASE_WINDOW_HI`` inclusive, both given in the plan under
"Release window"), the core releases all four lanes in that cycle: it reads
every buffer at address 0 in the same cycle and then one address every four
cycles. Otherwise it sets ``STATUS.deferred`` and waits for the same count of
the next multiframe.

After release the core judges underflow: a read of a word that the
synchronized write pointer does not yet show as written. Each lane judges
overflow: a write into an address whose word the synchronized read pointer
does not yet show as read. A lane that loses alignment after release is an
error too. Each error sets its sticky status bit, forces the codes to the
idle code (all bits 0) and stops the datapath until the next link restart.

Until the release, and while the link is stopped, the codes are the idle
code. Every release starts the datapath afresh: the interpolators' history
and the modulator's loop state are zero and the oscillator's phase is 0 at
the first released sample.

A link restart is ``CTRL.link_enable`` written 0 and then 1. Writing
``NCO.run`` 0 while released stops the link in the same way, without an
error. While either is 0 the core does not read, holds its read pointers at
0 with their valid flag low, and drives the idle code. Only ``link_enable``
0 clears its error state.

Read and write pointers cross between the lane and core domains as 6-bit
Gray codes with a valid flag beside each. A pointer changes by at most one
Gray step while its valid flag is high; a receiver ignores a pointer, and
judges no error from it, while the synchronized valid flag is low.

Latency
-------

Let edge E(k) be the rising edge of ``core_clk`` that starts core cycle k.
The release cycle R is the cycle in which the read of address 0 is presented
to the buffers, so that the buffers capture it at E(R+1). The code of the
first released sample (lane 0's marker word) appears at ``dac_i`` and
``dac_q`` at edge E(R+29), that is ``LATENCY`` = 29 edges after E(R), and every
later sample follows without a gap, four samples per cycle. Up to E(R+28) the
ports carry the idle code. The release cycle is ``RELEASE.point`` cycles after
the multiframe boundary, so the latency from the boundary of the core's
multiframe at which the transmitter sent the marker to that code is
``RELEASE.point + 29`` cycles, whatever the lane skew, clock phase or order of
lane start-up.

Datapath
--------

The released samples form one stream of complex 16-bit samples at one sample
per core cycle. Two half-band interpolators bring it to four samples per
cycle (slots 0 to 3, slot 0 the earliest in time). The numerically
controlled oscillator gives sample ``k`` of the output stream the phase
``k * F`` modulo ``2**32``, where ``F`` is the frequency word of the active
band, counted from the first released sample. The modulator turns each slot's
mixed sample into a 4-bit I and Q code. The arithmetic of every unit, its
rounding and saturation, is given in the plan under "Datapath arithmetic" and
is matched bit for bit by the reference model.

Registers
---------

Registers are 32 bits wide and are accessed with single or burst AHB-Lite
transfers of ``hsize`` 2 (word). A transfer of another size, to an address
outside the map, or that the table below marks as an error gets an ERROR
response and changes nothing. Reserved bits read 0 and ignore writes.
Registers in the ``core`` domain are reached through the configuration bridge
and insert wait states; every other register answers with no wait state.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - domain
     - access
     - fields
   * - 0x0000
     - ``ID``
     - hclk
     - RO
     - 0x53444D31
   * - 0x0004
     - ``CTRL``
     - hclk
     - RW
     - [0] ``link_enable``, [1] ``irq_enable``
   * - 0x0008
     - ``STATUS``
     - hclk
     - RW1C
     - sticky flags, see below
   * - 0x000C
     - ``STATE``
     - hclk
     - RO
     - [0] ``released``, [1] ``core_in_reset``, [2] ``store_valid``,
       [3] ``store_busy``, [7:4] ``lane_aligned``
   * - 0x0100
     - ``RELEASE``
     - core
     - RW
     - [7:0] ``point``, reset 0x60
   * - 0x0104
     - ``NCO``
     - core
     - RW
     - [0] ``run``, reset 0
   * - 0x0108
     - ``BAND``
     - core
     - RW
     - write [3:0] ``request``, 0 to 5; read [3:0] ``request``, [7:4] ``active``,
       [8] ``switch_pending``
   * - 0x010C
     - ``STORE``
     - core
     - RW
     - write [0] 1 ``swap``; read [0] ``busy``, [1] ``valid``,
       [2] ``active_macro``
   * - 0x1000 to 0x13FC
     - ``COEF``
     - core
     - RW
     - shadow coefficient store, see "Coefficient store"
   * - 0x4000 to 0x5FFC
     - ``TABLE``
     - core
     - RW
     - sine tables, see "Sine tables"

``STATE`` fields reach ``hclk`` through two-flop synchronizers and show a
change of their source register within three ``hclk`` cycles.
``lane_aligned[N]`` is lane N's write-pointer valid flag, and
``core_in_reset`` reads 0 in the four settle cycles after ``hresetn``.

``STATUS`` flags are set by the event named and cleared by writing 1; a flag
whose cause is still present is set again in the next cycle. The cause of
``lane_error``, ``underflow`` and ``alignment_lost`` lasts until the next link
restart. A strobe slip realigns the multiframe counter and leaves the
released stream undisturbed.

.. list-table::
   :header-rows: 1

   * - bits
     - flag
     - set by
   * - 3:0
     - ``lane_error``
     - overflow judged in lane N, after release
   * - 7:4
     - ``underflow``
     - underflow of lane N judged in the core
   * - 11:8
     - ``alignment_lost``
     - lane N aligned flag fell after release: a framing error or a lane
       reset
   * - 12
     - ``deferred``
     - a release point passed without release while ``link_enable``,
       ``NCO.run``, a valid store, a band in force and an aligned counter
       allowed one, and no error was held
   * - 13
     - ``strobe_slip``
     - strobe realigned the multiframe counter while released
   * - 14
     - ``core_reset``
     - the core domain was in reset

``irq`` is ``CTRL.irq_enable`` and the OR of ``STATUS[11:0]``, registered.

Coefficient store
-----------------

The store holds six band sets of 20 64-bit words in each of two
``fakeram7_128x64`` macros, the active and the shadow. Word ``w`` of band
``b`` is at macro address ``20b + w``, and addresses 120 to 127 are spare: no
band switch reads them. AHB reads and writes reach the shadow only: the lower
half of the word at macro address ``a`` is at ``0x1000 + 8a`` and the upper
half 4 bytes above. A write of a lower
half is held in a register; a write of the upper half writes the whole word
from the held lower half. A read returns the stored half. The layout of a
band set is given in the plan under "Band set".

A ``swap`` makes the shadow active and then copies the new active macro into
the new shadow, word by word. ``STORE.busy`` is 1 from the swap until the
copy ends, and an AHB access to ``COEF`` or ``STORE`` waits for the copy to
end (wait states). A swap requested while a band switch is pending is
performed once that switch has been applied.

After a core reset the store is invalid and no band is in force, as given
under "Core reset alone". A band comes into force only through a switch, and
no release happens before the first switch after a core reset. The first swap
after a core reset is accepted only when every shadow word has been written
since that reset; otherwise it gets an ERROR response and nothing changes. A
later swap is always accepted.

A write to ``BAND.request`` of 0 to 5 starts a band switch. A write of 6 to
15 gets an ERROR response and changes nothing. During the next full
multiframe the 20 words of the requested band are read from the active
macro into staging registers; at the next boundary that the counter
reaches from count 255 (count 0, cycle B) the new band takes effect, frequency word and loop fields
alike, for the group of four output samples whose codes appear at the DAC port
at edge E(B+12) and for every later group. The modulator's feedback from
errors two to four cycles back starts again from zero at that group, so its
far part holds only products of the new band's fields, with the errors of the
group before it and later. A new request while a switch is pending replaces
it if its prefetch has not started; otherwise it waits for the pending switch
to be applied.

Sine tables
-----------

Each slot reads two copies of a quarter-wave table of 256 entries, one for
sine and one for cosine: copy ``2s`` and ``2s+1`` for slot ``s``. Entry
``i`` holds the sample in bits [15:0] and the slope to entry ``i+1`` in bits
[31:16], both two's complement; the format and the interpolation are in the
plan under "Numerically controlled oscillator". The address
``0x4000 + 0x400 * c + 4 * i`` names entry ``i`` of copy ``c``. A write to it
writes entry ``i`` of all eight copies; a read returns entry ``i`` of copy
``c``. Both are allowed only while ``NCO.run`` is
0; with the oscillator running they get an ERROR response and the tables are
not touched. While ``NCO.run`` is 0 the codes are the idle code.

Configuration bridge
--------------------

The bridge carries one access at a time from ``hclk`` to the core with a
four-phase handshake. An access to a ``core`` register gets an ERROR response
while the core is in reset, and until the handshake has returned to idle
after a core reset. A reset of either side returns both ends to idle, and an
access that the core has already performed is never performed again. An
access that gets an ERROR response is not performed, with one exception: an
access that the core performed in the last cycles before a core reset, whose
acknowledge the reset cleared, gets ERROR. The reset returns every register
that such an access can have written to its reset value. A write to the
store's shadow, to the held lower half or to a table stays where it was
written, and software deals with it as "Core reset alone" states.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - scope
     - first cycle out of reset
   * - ``core_rst_n``
     - core domain: alignment, read pointers, multiframe counter (unaligned),
       datapath valid flags, band switch state, store validity, core
       registers and the bridge's core side
     - the third rising edge of ``core_clk`` after ``core_rst_n`` rises
   * - ``rxN_rst_n``
     - lane N: alignment, write pointer, error state
     - the third rising edge of ``rxN_clk`` after ``rxN_rst_n`` rises
   * - ``hresetn``
     - AHB slave, ``hclk`` registers and the bridge's ``hclk`` side;
       ``CTRL.link_enable`` clears, which stops the link
     - the first rising edge of ``hclk`` with ``hresetn`` high

When ``core_rst_n`` falls, codes already in the pipeline may still leave;
from the ``LATENCY``-th edge after the fall the codes are the idle code until
the next release. A lane word presented before its lane leaves reset is
ignored; a marker there
is missed and the lane aligns on the next one, with the same latency. A
``frame_strobe`` before the core leaves reset is ignored. An AHB transfer in
the first cycle with ``hresetn`` high is accepted. Memory contents are not
reset.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset with ``hresetn`` held high returns the core registers and the
band control to their reset values, and leaves the ``hclk`` registers and
every memory as they were. The frequency word is cleared. The loop fields are
not reset, because a band's words reach the datapath only through a band
switch. The switch needs a valid store, reads all 20 words of the
requested band from the active macro, and applies the frequency word and the
loop fields from the same output group on, and the release waits for that
switch. No word from before the reset, and no set that the reset cut in half,
can therefore reach the DAC port. A reset of the loop fields would add a
reset to about 3,800 flip-flops on gated clocks (the staging registers and
the modulator's field registers) and change nothing at the ports.

.. list-table::
   :header-rows: 1

   * - register or state
     - after a core reset alone
     - software
   * - ``ID``, ``CTRL``
     - unchanged
     -
   * - ``STATUS``
     - ``core_reset`` set. ``deferred`` and ``strobe_slip`` can be set by
       the reset itself, because their event toggles in the core return to
       0. Every other flag keeps its value, and the causes of
       ``lane_error``, ``underflow`` and ``alignment_lost`` end.
     - writes 1 to the flags once the core is out of reset, and judges
       ``deferred`` and ``strobe_slip`` only after that
   * - ``STATE``
     - ``released`` 0, ``store_valid`` 0, ``store_busy`` 0,
       ``core_in_reset`` 1 while the core is in reset, ``lane_aligned``
       unchanged
     -
   * - ``RELEASE.point``
     - 0x60
     - writes it again if another point is used
   * - ``NCO.run``
     - 0, so the codes are the idle code and the tables can be accessed
     - writes 1 when the link is to run
   * - ``BAND``
     - ``request`` 0, ``active`` 0, ``switch_pending`` 0. A switch that was
       pending or waiting is dropped and never applied.
     - writes ``request``
   * - ``STORE``
     - ``busy`` 0 (a copy under way stops), ``valid`` 0, ``active_macro`` 0
     - swaps once every shadow word is written
   * - ``COEF``
     - both macros keep their contents. The shadow is macro 1, which can
       hold the former active table, the former shadow or a part of a copy.
       No word counts as written.
     - writes all 128 words before the first swap
   * - ``COEF`` held lower half
     - kept
     - writes the lower half of a word before its upper half
   * - ``TABLE``
     - every entry kept. A write that got ERROR because of the reset may
       have been performed.
     - repeats every table write that got ERROR
   * - frequency word in the oscillator
     - 0 until the first band switch after the reset
     -
   * - loop fields (staging registers and modulator)
     - not reset, and held out of the loop until the first band switch
       after the reset applies the requested band
     -
   * - multiframe counter
     - counts from the reset, unaligned until the next ``frame_strobe``;
       band switches follow this count, and only the release waits for the
       strobe
     - keeps ``frame_strobe`` running

Software can take these steps in any order, because the release waits for
all of them. After the first band switch the frequency word and the loop
fields hold the requested band's words exactly, as after any switch, and
``BAND`` reads that band as ``request`` and ``active``.
