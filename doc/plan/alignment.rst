Lane alignment and release
--------------------------

Each of the four lanes is written into its own elastic buffer on its own
recovered clock, and the core reads all four buffers together from a fixed
point of its multiframe. The units are the lane receiver (one per lane, on
``rxN_clk``), the elastic buffer (one ``fakeregfile_32x46`` per lane, written
on ``rxN_clk`` and read on ``core_clk``), the lane alignment and the sample
assembler (both on ``core_clk``). The lane word, the multiframe and the
registers are specified in the interface, sections "Lane words" and
"Alignment and release". This section gives the structure behind them, the
pointer rules, the release window and the cases that verification must cover.

Lane receiver
~~~~~~~~~~~~~

The receiver registers ``rxN_valid`` and ``rxN_data`` at every rising edge of
``rxN_clk`` and decides on the registered word in the following cycle. While
searching, a word is a start when its ``marker`` is 1, its ``lane`` equals N
and its ``word`` is 0. Once aligned, a word is in frame when ``lane`` equals
N, ``word`` equals the expected index ``w`` and ``marker`` equals ``w == 0``.
A start or an in-frame word is written into the buffer at address ``w mod 32``
at the end of the decision cycle, and in the same edge the write pointer steps
to ``w + 1``. The write pointer therefore counts the words written since the
last marker, modulo 64, and shows a word as written from the edge at which
the macro writes it. A cycle with ``rxN_valid`` low writes nothing and does
not advance ``w``.

A word that is not in frame while aligned is a framing error. The lane drops
``write_pointer_valid`` in that edge, returns its pointer to 0 in the next
edge and searches again from the word after the error. The flag rises at
the first edge at which the lane is aligned and the pointer has not jumped
for four ``rxN_clk`` cycles. A lane reset counts as a jump. When the word right after the error is itself a marker, the lane
aligns on it at once, so the pointer goes from its old value to 1 with the
flag already low, and the flag still waits four cycles after that jump.

Pointer crossings
~~~~~~~~~~~~~~~~~

Every bit that crosses between a lane and the core enters a
``bit_synchronizer`` of two flip-flops in the receiving domain, and every
bit leaves its own domain from a flip-flop. Pointers are 6-bit Gray codes.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - rule
   * - ``write_pointer_gray`` (per lane)
     - ``rxN_clk``
     - ``core_clk``
     - one Gray step per ``rxN_clk`` cycle while the flag is high
   * - ``write_pointer_valid`` (per lane)
     - ``rxN_clk``
     - ``core_clk``
     - falls at least one ``rxN_clk`` cycle before the pointer jumps, rises
       at least four cycles after the jump
   * - ``lane_error`` (per lane)
     - ``rxN_clk``
     - ``core_clk``
     - overflow, a level held until the lane sees ``read_pointer_valid``
       fall
   * - ``read_pointer_gray`` (one copy per lane)
     - ``core_clk``
     - ``rxN_clk``
     - one Gray step per four core cycles while the flag is high
   * - ``read_pointer_valid`` (one copy per lane)
     - ``core_clk``
     - ``rxN_clk``
     - falls 16 core cycles before the pointer returns to 0, rises at least
       16 cycles after that
   * - ``link_enable``
     - ``hclk``
     - ``core_clk``
     - level

The four read pointer copies and their flags are separate registers with a
keep attribute, each placed beside its lane. A reset cannot keep the order
of flag and jump for a full cycle of the receiving clock, because a reset
lasts only two edges of its own clock. The lane reset drops the flag at its
first edge and clears the pointer at its second, one ``rxN_clk`` cycle apart,
which is enough for the faster core. The core reset clears the read pointer
one core cycle after its flag, which a lane may see in the same sample. Both
receivers therefore keep an error judged from a pointer only if the flag is
still high one cycle later, so a pointer caught in mid-jump is never acted
on.

Core side
~~~~~~~~~

The core decodes each synchronized write pointer into a register and
compares it with the window in the next cycle. ``multiframe_count`` becomes 0
in the cycle after ``frame_strobe`` is high, and the counter is aligned once
a strobe has been seen since the core reset. A strobe in any cycle but the
one with count 255 realigns the counter and, while released, is a strobe
slip event.

Strobe slip and deferred events reach ``hclk`` as flips of
``strobe_slip_toggle`` and ``deferred_toggle``. A toggle flips again only
once the level that ``u_status`` has taken has come back through
``u_returned_sync``, about three ``hclk`` and three core cycles after the
flip. An event in between is held and sent as the next flip, and events held
together make one flip. Every event therefore sets its sticky flag, however
close the events come, and every toggle level lasts until ``hclk`` has taken
it.

The release cycle ``R`` is the cycle in which ``multiframe_count`` equals
``RELEASE.point`` and ``buffer_read`` is high with address 0. The decision is
taken in cycle ``R - 1`` and needs all of the following:

- ``link_enable`` (synchronized), ``store_valid`` and ``nco_run`` high, and
  the counter aligned;
- no error held since the last restart, and the read pointers back at 0 for
  at least 16 cycles;
- every lane's write pointer, as taken by the first synchronizer flop at the
  edge that starts cycle ``R - 4``, in the release window;
- every lane's flag, as taken at the edge that starts cycle ``R - 2``, high.

When a release point passes without release while ``link_enable``,
``NCO.run``, a valid store, a band in force and an aligned counter allowed
one, and no error is held, a deferred event is sent on ``deferred_toggle``
and the core waits for the
same count of the next multiframe. After release the core reads every buffer
at address ``j mod 32`` in cycle ``R + 4j`` and its read pointer steps to
``j + 1`` at the edge that ends that cycle, when the macro has taken the
read. ``datapath_run`` and ``released`` are high from ``R`` until the link
stops, and ``words_valid`` is high in ``R + 1 + 4j``.

Underflow is judged in the core at every read: the read of word ``j`` is an
underflow when the decoded write pointer in cycle ``R + 4j`` (taken at the
edge that starts ``R + 4j - 2``) does not show word ``j`` as written, that is
when ``(W - j) mod 64`` is 0 or above 32. Overflow is judged in the lane at
every write: writing word ``w`` is an overflow when ``(w - Q) mod 64`` is 32
or more, where ``Q`` is the synchronized read pointer. The lane judges only
while its synchronized read flag is high and has been high for two of its
cycles. Each side compares against a pointer that can only lag, so neither
misses an error. Both judge early by their synchronizer lag, and the window
below keeps a released link clear of both judgements.

An error stops the link: the core drops ``released``, ``datapath_run`` and the
read flags in the next edge, and holds ``underflow``, ``alignment_lost`` (a
lane's synchronized flag low while released) or ``lane_error_seen`` (a
lane's synchronized ``lane_error``) until ``link_enable`` is written 0.
Clearing ``link_enable``, ``store_valid`` or ``nco_run`` while released stops
the link in the same way without an error.

Release window
~~~~~~~~~~~~~~

Times below are in core cycles, with the capture of the marker by the lane's
input register at time ``c`` relative to the core's multiframe boundary. The
marker is written and the pointer steps to 1 at ``c + 4``, and word ``k`` at
``c + 4 + 4k``. The pointer reaches the first synchronizer flop after a
further ``d``, its launch and route delay, at most 0.79 cycles from the 700
ps crossing budget. The release decision takes the pointer at ``P - 4``, so
a lane shows

.. math::

   W = \left\lceil \frac{P - 8 - c - d}{4} \right\rceil

words, where ``P`` is ``RELEASE.point``. The lower end follows from the
underflow judgement. The read of word ``j`` is judged on the pointer taken
at ``P + 4j - 2``, two cycles later in the lane's word than the decision, so
any lane with ``W >= 1`` passes every judgement with two cycles to spare,
and the macro read of word ``j`` at ``P + 4j + 1`` comes at least five cycles
after its write.

The upper end follows from the overflow judgement. The lane decides on word
``w`` at its write edge ``c + 4 + 4w`` with the read pointer that its first
synchronizer flop took two lane cycles earlier, launched ``e`` before that.
The read of word ``j`` completes at ``P + 4j + 1``. With ``x = d + e + δ``,
where ``δ`` is the part of a lane cycle between the last write that the
decision counted and the decision itself (0 to 4 cycles), the occupancy that
the lane sees is

.. math::

   W + \left\lceil \frac{9 + x}{4} \right\rceil - 1 ,

which stays below 32 for ``W = 28`` while ``x`` is at most 7 cycles, and
reaches 32 for ``W = 29`` once ``x`` exceeds 3.

.. list-table::
   :header-rows: 1

   * - constant
     - value
     - margin
   * - ``RELEASE_WINDOW_LO``
     - 1
     - 2 core cycles of lane drift before underflow is judged, 5 before a
       word could be read unwritten
   * - ``RELEASE_WINDOW_HI``
     - 28
     - at least 1.4 core cycles of drift before overflow is judged, with
       ``d`` and ``e`` at 0.79 cycles each

A lane is accepted when ``c + 8 + d < P`` and ``P <= c + 120 + d``. For
markers captured between ``c_min`` and ``c_max`` after the boundary, the
valid release points are ``c_max + 9 <= P <= c_min + 120``, about 15 points
for 24 words (96 cycles) of skew. A lane whose marker arrives after the
decision, for example one that left reset late, is simply not yet in the
window; the core defers and releases at the same point of the next
multiframe, when all lanes hold the next multiframe's words. The released
data always starts at the marker of the boundary before ``R``, so the
latency from that boundary is ``P + 29`` cycles whatever the skew, lane phase,
deferrals or order of reset release. ``model/alignment_model.py`` computes
the release cycle and each lane's ``W`` from the strobe, the release point
and the marker capture times.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - ``R``
     - ``buffer_read`` and address 0; the macro takes the read at the end
   * - ``R + 1``
     - read data at the macro output, ``words_valid``
   * - ``R + 2`` to ``R + 5``
     - the four words held in the assembler's capture register
   * - ``R + 6``
     - ``sample_valid`` with lane 0's marker sample, then lanes 1, 2, 3 and the
       next word, one per cycle without a gap

The sample assembler captures the 32 sample bits of each lane word when
``words_valid`` is high. In the fourth cycle after a capture it sends lane 0
and moves lanes 1 to 3 into a shift register, which sends them in the next
three cycles while the capture register takes the next word. Its outputs are
registered and are 0, with ``sample_valid`` low, from the cycle after ``run``
falls.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - domain
     - first cycle out of reset
     - earlier transfer
   * - lane N
     - the third rising edge of ``rxN_clk`` after ``rxN_rst_n`` rises: the
       word presented for that edge is registered and can be a start
     - words at the first two edges are ignored; a marker there is missed
       and the lane aligns on the next marker, one multiframe later, with
       the same latency
   * - core
     - the third rising edge of ``core_clk`` after ``core_rst_n`` rises: a
       ``frame_strobe`` sampled at that edge aligns the counter, with count 0
       in the next cycle
     - a strobe at the first two edges is ignored; no release happens until a
       later strobe has aligned the counter

A lane reset alone drops that lane's flag and returns its pointer to 0. Before
release the core waits for the lane; after release the core sets
``alignment_lost`` for that lane and stops. A lane reset asserted in the
last seven core cycles before the release cycle can still be released on and
then lost in the same way, because the core cannot see it sooner. A core reset
alone drops the read flags and clears the read pointers, the counter becomes
unaligned and the status levels clear; the lanes judge no error from it and
keep writing, and the link is released again after the next strobe at the
same latency.

Models
~~~~~~

The protocol is checked in Murphi (``model/alignment.m``, run by
``model/run_murphi.sh``) at two lanes, an 8-word
buffer and a 16-word multiframe, with lane skew of 0 or 1 word and the
release window and point scaled to that size (``WINDOW_LO`` 2,
``WINDOW_HI`` 5, release point 5). One step of the model is one lane word.
A lane steps before or after the core within the step (its phase), and
drift moves it by half a word or a whole word. The lane-to-core
synchronizer passes a value in 0 or 1 steps and the core-to-lane one through
two flops, 1 to 3 steps. Each flop that samples a moving pointer may take the
old or the new value, and one sampling a pointer that jumped may take a
value that was never sent. Each fix below can be switched off in the model.

The model checks:

- ownership, data and order: every word that the core passes on is the
  transmitter's word sent ``P`` steps before at the same multiframe offset,
  unless an error for that lane is already known somewhere, and the datapath
  stops within six steps after such a word;
- equal latency, by the same check, since the expected word follows from the
  release point alone;
- no error without an injected fault, and no release deferred once every lane
  has been steady for a multiframe (deadlock);
- that no receiver acts on a pointer value that the other side never sent,
  and that no pointer jumps while its flag is high outside a reset.

It leaves out the datapath after the buffers, the hclk side, the exact
timing within a lane word, values of a caught jump other than three
representative ones, and more than one free-running metastable synchronizer
at a time (lane 0's; the lanes are alike and every pair of lane settings is
run). A run either starts with every reset asserted and spends four events
on the start-up in any order and timing, or starts with all resets released
and spends two events on restarts, resets and framing faults and up to two
more on lane drift after release. With the events unbounded, an earlier form
of the model ran past 24 million states without finishing, so these bounds
keep it under five minutes.

The window in the model is not tight: windows of 0 to 5 and 2 to 7 words
also pass, because a lane's flag rises with the write of its marker and the
lanes judge no overflow until the read flag has settled. The window of the
design is held at both ends by the unit bench instead. Each fix was switched
off in turn to confirm that the model finds the fault it answers.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - as given
     - no error, 2,980,316 states in 262 s on four threads
   * - as given, four drift steps and one other event
     - no error, 3,227,025 states in 279 s
   * - underflow judged in the lane and overflow in the core, four drift steps
     - a lane falls four words behind after release; the core reads a word
       while the lane's pointer still stands at that word, which the core's
       rule does not flag, and the lane sees the read pointer too late to
       report it
   * - flag not crossing as a level
     - a lane is reset one step after release; its stale words are passed on
       with no error
   * - release without strobe alignment
     - after a core reset released with the counter at 3, the lanes are
       released at the wrong point and the first word is not the marker
   * - pointer jumps with the flag high, errors kept at once
     - a lane reset after release stops the link and the read pointer
       returns to 0 with its flag; another lane's flag flop resolves late,
       its pointer flops catch a value never sent, and it reports an overflow
       from it
   * - release point 4
     - a lane one word late in the late phase is never in the window, and
       the release is deferred for ever

Cases
~~~~~

Each case is run by ``tb/unit/lane_alignment_tb.sv`` or
``tb/unit/lane_receiver_tb.sv`` (both built and run by
``tb/unit/run_lanes.sh``). Cases marked top level are also needed in the
top-level testbench, because they involve the whole latency.

.. list-table::
   :header-rows: 1

   * - case
     - fault without the fix
     - fix
     - bench case
   * - underflow and overflow judged where they cannot be seen in time
     - a lane drifts later until the core reads each word just before it is
       written; judged in the lane against the lagging read pointer, the
       stale word leaves first
     - underflow judged in the core on the synchronized write pointer,
       overflow in the lane on the synchronized read pointer, window narrowed
       by both lags
     - lane drifts later (underflow, no wrong sample), lane drifts earlier
       (lane error, no wrong sample); top level
   * - lane reset in the second half of a multiframe after release
     - the pointer restarts at 0, the core's distance check still passes, and
       stale samples go out with no error (Murphi: a lane reset one step after
       release)
     - the lane's registered flag crosses to the core, and a fall after
       release sets ``alignment_lost`` and stops the link
     - lane reset after release; top level
   * - release before the strobe after a core reset
     - the counter starts unaligned and the lanes are released at the wrong
       point, so latency changes (Murphi: core reset released with the
       counter at 3)
     - release blocked until a strobe has aligned the counter
     - core reset exit, strobe at the second and third edge after core reset;
       top level
   * - pointer jump at a restart or reset
     - a receiver takes a jump in mid-change with the flag still high and
       judges an error from a value never sent (Murphi: the read pointer
       cleared with its flag at a stop, a lane's flag flop resolving late)
     - flag falls before the jump and rises after it has settled; an error
       is kept only if the flag is still high one cycle later
     - read pointer jump together with its flag falling, core reset while
       released, link restart, framing error (flag and jump), marker after a
       framing error
   * - window edges
     - a release one word outside the window gives underflow or overflow
     - the window constants above
     - a lane at 1 and 28 words at both lane phases releases without error;
       at 0 and 29 words the release is deferred
   * - restarts
     - latency changes with skew, phase or start-up order
     - release only at the release point, with every lane in the window
     - 20 restarts with skew up to 24 words and random phases, equal latency
   * - reset exit
     - a marker in reset or the first word out of reset is lost or taken
       wrongly
     - input register cleared in reset, first edge out of reset accepted
     - marker at the second and third edge after lane reset
   * - lane reset at the release decision
     - a lane whose flag has fallen is released on
     - the flag is taken two cycles after the pointer
     - lane reset seen by the release decision (deferred, released a
       multiframe later), lane reset after the decision (released, then
       ``alignment_lost``)
   * - framing error after release
     - a corrupted word is written and passed on
     - the lane's flag falls, so the core reports ``alignment_lost`` and stops
     - framing error after release (``alignment_lost`` only, no wrong
       sample); top level
   * - read flag rising before the read pointer has settled
     - the lane judges overflow from a stale pointer
     - overflow judged only after two cycles of a high read flag
     - no overflow judged before the read valid flag has settled
   * - strobe slip
     - a misplaced strobe moves the boundary unseen
     - realignment while released is sent on ``strobe_slip_toggle``; the reads
       go on, since they do not follow the counter once released
     - strobe slip (stream undisturbed, no error)
   * - stop without error
     - ``store_valid`` or ``nco_run`` falls while released
     - the link stops as at a restart, no status, released again later
     - ``store_valid`` dropped, ``nco_run`` dropped
