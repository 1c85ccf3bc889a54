Verification
============

The top-level testbench ``samarkand_dsm_tb`` (``tb/samarkand_dsm_tb.sv``)
drives ``samarkand_dsm`` at its ports only and judges what comes out against
the interface document, the plan and the reference model's cases in
``tests/cases/``. It was written from those documents, not from the RTL. Each
run is one process, selected with ``+test=NAME``, and ends with
``BENCH PASS`` or ``BENCH FAIL``. Every failed check prints a line starting
with ``BENCH FAIL`` that says what differed.

Bench structure
---------------

.. list-table::
   :header-rows: 1

   * - module
     - file
     - function
   * - ``samarkand_dsm_tb``
     - ``tb/samarkand_dsm_tb.sv``
     - clocks, resets, strobe, transmitter timing, the runs and their checks
   * - ``ahb_master``
     - ``tb/ahb_master.sv``
     - AHB-Lite single and burst transfers of any size, with the response of
       every beat and the two-cycle ERROR form
   * - ``lane_source``
     - ``tb/lane_source.sv``
     - one lane of the transmitter: lane words built from the contract's
       layout, pauses of ``rxN_valid`` and bit faults on chosen words
   * - ``code_monitor``
     - ``tb/code_monitor.sv``
     - records the code group of every core cycle and flags a change of
       ``dac_i`` or ``dac_q`` away from a rising edge of ``core_clk``

The checks and the AHB transfers each run in one process that callers hand
their arguments to, because Verilator would otherwise copy their code into
every call and the bench would take many minutes to compile.

Clocks and stimulus
-------------------

``core_clk`` runs at ``+period_ns``, rounded to 1 ps. Each ``rxN_clk`` runs
at exactly four core periods, because the lanes are frequency-locked to the
core, with a phase drawn from ``+seed``. A new phase is reached by stretching
one low phase of the lane clock, so no pulse is ever shorter than nominal.
``hclk`` runs at 2.5 ns with a random phase. Every random choice comes from
the bench's own generator seeded by ``+seed``, so a run repeats exactly.
Asynchronous resets are asserted and released at random points between clock
edges, ``hresetn`` just after a rising edge of ``hclk``.

The transmitter sends word ``j`` of lane N at ``origin + j * 4 * period``,
and the lane delivers it after its own delay, drawn between 0 and 24 words.
Word ``j`` carries sample ``4j + N`` of the case's stream, the marker on every
64th word, the lane number, the word index and the multiframe count. The
transmitter's multiframes are tied to ``frame_strobe``: each marker leaves
22.5 core cycles ahead of the strobe-aligned boundary, so the lanes' input
registers capture their markers between 18.5 cycles before and 81.5 cycles
after the boundary. At the default release point that is the middle of the
range that the plan's release window accepts (``c`` from -24 to 88 cycles,
section "Release window"). The stream is sent cyclically, and transmitter
multiframe ``g`` begins at sample ``256 * g`` of it, so every multiframe
begins a known start of the case.

``frame_strobe`` is high in the cycle before every boundary, except where a
run stops it, moves it or adds a stray strobe.

Checks
------

After a release the bench finds the first group that is not the idle code
and the case start whose groups match from there (leading idle groups of the
model included), then compares every group of the run's length bit for bit.
Every group before that one must be idle. From the matched start it knows
which transmitter multiframe was released, and so the latency from that
multiframe's strobe-aligned boundary ``B``. The contract places the release
cycle ``R`` at ``B + RELEASE.point`` and the first code on the port at edge
``E(R + 29)``; the bench checks both and prints ``FIGURE latency_cycles`` as
the measured distance from ``E(R)``.

Register checks read a register and compare it under a mask, and every
transfer checks its response, OKAY or ERROR, against the one the
specification gives. ``ahb_master`` counts an ERROR that ends without its
first cycle and a transfer that waits more than 2,000 cycles, and either
fails the run. In every IDLE cycle the master drives ``haddr``, ``hwrite``
and ``hsize`` with values other than those of the last address phase, since
AHB-Lite leaves them undefined there, so a slave that samples them outside
an address phase is caught. Every run also checks, on each falling edge of
``hclk`` after a rising edge with ``hresetn`` low, that ``hreadyout`` is 1
and ``hresp`` OKAY, as AHB-Lite requires of a slave in reset (AMBA 3
AHB-Lite Protocol, section Reset). A run also fails when it has compared no
code group and read no register, when its watchdog (a limit of core cycles)
expires, or when the codes changed away from a rising edge of ``core_clk``.

Cases
-----

``model/make_cases.py`` writes the cases. ``tests/cases/bands.hex`` holds the
model's catalogue of 16 bands, 20 words each (band ``b`` word ``w`` on line
``20 b + w``), and a case names its bands by catalogue number.

.. list-table::
   :header-rows: 1

   * - case
     - stream
     - starts
     - groups per start
     - used by
   * - ``workload``
     - eight tones at 90% of full scale, 4,096 samples, band 7 with its
       frequency word raised by 215 (225 Hz)
     - 1
     - 4,096
     - ``workload``
   * - ``restarts``
     - sixteen tones, periodic in 1,024 samples only, band 2
     - 4
     - 512
     - ``restarts``, ``resets``, ``lane_errors``, ``window``, ``strobe``,
       ``pointer_jump``; ``bridge`` uses its table
   * - ``band_switch``
     - two tones at full scale, 2,560 samples, band 13 switched to band 3
       at group 1,935, with stretches that put a mixer sum of every slot
       and part exactly on a rounding half step
     - 1
     - 2,560
     - ``band_switch``, ``config``
   * - ``bands/00`` to ``bands/15``
     - the model's two tones at full scale, 512 samples, catalogue band
       ``NN`` alone
     - 1
     - 512
     - ``bands``

The store holds six bands, so the bench writes each catalogue band that a
run needs at a store band of its own choice and requests that store band.
Unless a run says otherwise, catalogue band ``c`` of the case goes to store
band ``c mod 6`` (workload: 7 in store band 1; restarts: 2 in store band 2;
band_switch: 13 in store band 1 and 3 in store band 3), the other store bands
take other catalogue bands, and the spare words 120 to 127 get values of
their own, since the first swap after a core reset needs every one of the 128
words. The bench keeps an image of everything that it has written to the
shadow and compares every ``COEF`` read with it. A swap copies the new active
macro into the new shadow, so the shadow reads the image after a swap too.

The switch group is derived from the contract. With ``RELEASE.point`` 0x60
and the switch applied at the boundary ``B`` eight multiframes after the
release multiframe, the new band holds from the group at ``E(B + 12)``, group
``256 * 8 + 12 - 96 - 29``. The bench writes ``BAND`` at count 64 two
multiframes before that boundary.

The mixer rounds each sum to the nearest step of ``2^15``, so a small error
in a product shows in the codes only where the sum lies close to a half step,
and tones almost never put one there. The ``band_switch`` case therefore
holds eight constant stretches of 32 samples, one every 64 samples from
sample 128 on, whose values the generator solves from the model's sine and
cosine. Each stretch puts a sum of one slot exactly on a half step in one
part and one LSB below a half step in the other, with bit 3 set in both
inputs. Every slot and part thus meets both, and an error of either sign
moves a code.

The catalogue carriers are multiples of 0.01 cycles per sample, so their
phases come back to within one fraction step every 25 samples, and a case on
a catalogue word reads the table at only 2 to 48 of the 256 fractions. The
interpolation rounds away the low byte of slope times fraction, and a fault
in that rounding shows only at the fractions that a run reads. The
``workload`` case therefore raises band 7's frequency word to the nearest
word above it with which its 4,096 groups read the sine and the cosine of
every slot at every fraction in every quadrant and with every value of that
low byte.
The generator finds the word and writes it on the ninth line of the
manifest, and the bench writes it as word 0 of the band in place of the
catalogue's. The loop fields stay those of band 7.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - drives
     - checks
     - covers
   * - ``workload``
     - bring-up, then 4,096 cycles of traffic on one band with ``irq``
       enabled
     - every group against the model; release multiframe and latency;
       ``STATUS`` clear, ``STATE``, ``irq`` low; figures
       ``input_samples_per_cycle`` (lane words delivered over whole lane
       clock periods, all accepted) and ``output_samples_per_cycle`` (four
       per matching group)
     - throughput, DR-1, DR-3, activity for power
   * - ``restarts +seed=N``
     - twenty link restarts, each with every lane reset, a new random phase
       and delay per lane (up to 24 words of skew), and the lane resets
       released at counts swept across a whole multiframe, in random order
     - each restart under 2,000 cycles; 256 groups against the model; no
       error flag; ``latency_spread_cycles`` 0; one word held back on the
       earliest lane after the first release leaves the codes bit-exact
     - the restart requirement, DR-4
   * - ``resets``
     - in traffic: a core reset, each lane reset and ``hresetn``, each alone
     - ERROR for core registers while the core is in reset, ``STATE``,
       ``STATUS``; codes idle from the 29th edge after ``core_rst_n`` falls;
       the only strobe, sampled on the third edge after the reset rises,
       aligns the counter (absolute latency); the first access after the
       core reset is performed or refused, never half done; a lane's marker
       on the first or second edge after its reset rises is missed (lane
       unaligned 24 words later, aligned after the next marker), one on the
       third edge is taken (lane 0 is tried on the second edge as well);
       ``alignment_lost`` and idle codes after a lane reset; ``hresetn``
       stops the link, a transfer during it is ignored, a
       NONSEQ write in the first cycle with ``hresetn`` high is taken and
       restarts the link; the same latency after each; after the core
       reset, with the link enabled and the oscillator running, idle codes
       and ``STATE.released`` 0 for two multiframes while the store is
       invalid and again with a valid store but no band switched in
     - DR-10, each reset alone
   * - ``config``
     - registers with the link stopped, the store and the tables, then
       traffic with a band switch
     - reset values, read-back, reserved bits, writes to ``ID`` and
       ``STATE`` ignored with OKAY, ERROR for every size but a word, for a
       misaligned and for an unmapped address; full table load, read-back
       of every entry through two copies; the first swap refused with spare
       word 127 never written and with it written in its lower half only; a
       core reset in the middle of an edit of store band 3 makes the store
       invalid, and the next swap is refused with four words written and
       again with every band word but no spare word written; copy-back of
       store bands 0 to 5 and of the spare words; a write and read-back of
       both halves of the first and last words of the map (band 0 word 0,
       band 5 word 19 at macro address 119, spare words 120 and 127); a
       lower half alone leaves the stored word unchanged; the DR-7 sequence
       on store bands 3 and 5 (catalogue band 3 in store band 3, swap,
       catalogue band 6 in store band 5, swap, both read back); a ``COEF``
       read issued right after a swap returns the value that the swap made
       active (spare word 127, which a copy in address order reaches last);
       ``BAND`` writes of 6 and 15 get ERROR and leave ``BAND`` as it was,
       with a band in force and again while the switch to store band 3
       waits for its prefetch, so that an accepted one would replace it; then
       catalogue band 13 from store band 1 in traffic and the switch to store
       band 3 against the model; table accesses with the oscillator running
       get ERROR, change no entry and leave the codes bit-exact;
       ``NCO.run`` 0 stops the link without an error; with the link
       stopped, a request of store band 5 during the prefetch of store band
       4 waits behind ``RELEASE``, ``COEF``, ``STORE`` and ``NCO`` accesses
       whose data name none of the requested bands, and ``BAND.active``
       reads 4 and then 5; requests of store bands 1 and 2 during the
       prefetch of band 5 wait likewise, the second replacing the first,
       and band 2 is applied two multiframes after band 5
     - DR-7, DR-8, R2-3
   * - ``band_switch``
     - traffic on catalogue band 13 (store band 1), a switch to catalogue
       band 3 (store band 3) requested two multiframes ahead
     - every group against the model across the switch, whose far part
       starts again from zero, and across the stretches on rounding half
       steps; ``BAND`` after it
     - DR-6
   * - ``lane_errors``
     - after release: a framing error in the lane field, in the word field,
       a marker out of place and one on the word before a marker; a lane
       clock 25% fast (overflow); a lane pausing 40 words (underflow); a
       lane clock 12.5% slow, so that the core comes to read each word just
       as it is written (R2-1); a lane reset in the second half of a
       multiframe (R2-2); a framing error with ``irq`` disabled; one word
       held back on lane 0 (``rx0_valid`` low for one cycle) after the last
       restart
     - codes follow the model until they turn idle and stay idle until the
       restart; the fault's own flag (``alignment_lost`` for framing and
       lane reset, ``lane_error`` for overflow, ``underflow``); ``irq``
       when enabled and not when disabled; a clear with the cause present
       does not stick; the flag is still set after the link stops and
       clears only when written 1; after a framing error
       on the word before a marker the lane is aligned again on that marker
     - R2-1, R2-2, the plan's drift and pointer-jump cases
   * - ``window``
     - twelve restarts with each lane's marker capture placed directly (lane
       clock phase and delay): every lane at 28 and at 1 word, and at 29
       and 0 words, each at the earliest and the latest capture that shows
       that many words; with 24 words of skew, lane 0 at 28 and 29 words or
       lane 3 at 1 and 0 words; in the three cases at 1 word, lane 0, 2 or
       3 leaves reset on the marker of the release multiframe; then release
       point 0 with every lane deferring, and an extra strobe at count 253
       or 254, so two deferrals one or two cycles apart, fifteen pairs each
       across every phase of ``hclk`` against ``core_clk``
     - release without error, bit-exact and at the same latency, where every
       lane shows 1 to 28 words (the plan's ``W = ceil((P - 8 - c) / 4)``);
       idle codes, ``STATUS.deferred`` and no release where a lane shows 0
       or 29; a lane out of reset on its marker defers the release by one
       multiframe, since its flag waits four lane cycles after the reset;
       ``STATUS.deferred`` set after every pair
     - DR-5, the ``deferred_toggle`` handshake
   * - ``bridge``
     - table writes in the cycle of the fall of ``core_rst_n`` and in each of
       the next four ``hclk`` cycles; core resets of one or two core cycles
       and of 20 ``hclk`` cycles swept across a whole bridged write;
       accesses while the core is held in reset, and ``hresetn`` then with a
       table write in the first cycle after it; ``hresetn`` with a write or
       a read waiting, then a write or a read in the first cycle; ``hresetn``
       for one edge 0 to 5 cycles into a table write and into a ``COEF`` read
       that waits for a store copy, each followed by an access in the first
       cycle; the read at 2 cycles is repeated at 45 shifts of one core
       cycle, which visit every phase of ``core_clk`` against ``hclk``
     - OKAY means written once; ERROR means not written, except that a
       write whose address phase came before the reset may have been
       written as the contract allows; a later write is never overtaken by a
       replay; the first access after ``hresetn`` is taken and performed; the
       first write once the bridge is idle after a core reset gets OKAY;
       the write in the first cycle after ``hresetn`` with the core in reset
       gets ERROR and is not performed once the core leaves reset; a read
       answered OKAY returns its own word
     - DR-9, the bridge model's counterexamples
   * - ``strobe``
     - a stray strobe while running; two strobes one or two cycles apart
       while running, fifteen pairs each across every phase of ``hclk``
       against ``core_clk``; a core reset with the strobe stopped
       and a strobe on the second edge out of reset, then a late strobe
     - ``STATUS.strobe_slip``, no slip once steady and the same latency
       after a restart; ``STATUS.strobe_slip`` set after every pair; no
       release and idle codes for three multiframes
       without a strobe; release after the late strobe at the absolute
       latency
     - R2-4, DR-10, the ``strobe_slip_toggle`` handshake
   * - ``pointer_jump``
     - sixteen link restarts at random points with the lanes running
     - same latency, bit-exact after each, no error flag
     - R2-6
   * - ``bands``
     - every catalogue band in turn, written six at a time into the shadow
       and swapped in (catalogue band ``c`` of group ``g`` in store band
       ``(c + g) mod 6``, so store band 5 serves in all three groups); for
       each, the link stopped, every lane reset with a new phase and delay,
       the band switched in, and the link enabled again
     - the release at the predicted multiframe and latency, and 512 groups
       of the band's own case against the model from the first released
       sample; ``BAND`` reads the store band as active; no error flag
     - every band of the catalogue at the ports, the store's six band
       places

The plan's alignment cases that are marked for the top level are covered as
follows: drift later and earlier in ``lane_errors``, a lane reset after
release in ``lane_errors`` and ``resets``, the strobe on the second and third
edge after a core reset in ``strobe`` and ``resets``, the window edges in
``window``, restarts in ``restarts``, and the marker on the second and third
edge after a lane reset in ``resets``.

What is not checked
-------------------

The bench does not see inside the design, so the synchronizer depths, the
Gray coding and the pointer valid flags are judged only through their effect
at the ports. The window run places the marker captures 0.1 cycle inside
each limit with no wire delay, as in a zero-delay simulation. Scan mode and
scan shift are not exercised (``scan_mode`` and ``scan_en`` stay 0). The
codes during a strobe slip are not compared, because the interface document
does not say what the datapath does then. After a fault only the fault's own
flag is required; further flags that follow from the stopped datapath are
allowed. A ``store_valid`` fall while released cannot be caused at the ports
without a core reset, so the stop without an error is tested through
``NCO.run`` only. That a core reset can set ``STATUS.deferred`` and
``STATUS.strobe_slip`` is not checked, because the bench looks only at
``STATUS.core_reset`` after a core reset and then clears the flags.

Some design faults cannot reach the ports in any run of reasonable length.
A fault in a lane word held in the sample assembler between reads is
undone by the fixed read cadence of one word every four cycles. The band
switch waits for count 255 after its prefetch, so a prefetch that ends early
changes nothing. The pointer valid flags hide the write pointer while it is
being reset, and the hold before a write pointer is shown as valid matters
only in the first four lane cycles after a lane reset, before the core uses
the pointer. A fault in the last bits of one slot's product changes that
slot's mixed sample by one LSB for roughly one sample in 20,000, so it needs
a far longer case than the bench carries.
A far partial sum that is not cleared by an invalid group does not reach the
ports either. Every invalid stretch at the ports, before a release and after
a stop, is many cycles long, and with ``p4`` kept through it the ``bands``
run still passes. The modulator unit bench judges that clear with gaps of one to
four cycles (see "Modulator unit bench"). The reserved bits 1180 to 1215 of
a band set and bits [63:32] of its word 0 are zero in every case, so no run
shows that they are not staged.

Running
-------

``tb/run_bench.sh`` builds the bench with Verilator against the RTL files of
``design.json`` and the macro models in ``tb/macros/``, and runs every run
from the project's root as sign-off does, with ``+period_ns`` last.
``tb/run_bench.sh config window`` runs only the named runs, and a name that
matches no run fails. ``BENCH_RTL`` and ``BENCH_OUT`` take the design files
from another folder and build in another, as the planted-fault script does,
and ``BENCH_PLUSARGS`` adds plusargs to every run (``+cases=DIR`` reads the
cases from another folder). The script prints each run's verdict, time and
figures, and fails when the runs take more than 40 s together.

The times below were measured by ``tb/run_bench.sh`` on the fourth-order RTL
(the working tree after commit 476573a), with Verilator 5.046 as sign-off
builds the bench, four build jobs and other work running on the machine. The
build took 185 s.

.. list-table::
   :header-rows: 1

   * - run
     - simulated
     - wall time
   * - ``workload``
     - 18 us
     - 1.01 s
   * - ``restarts +seed=1``
     - 28 us
     - 1.56 s
   * - ``resets``
     - 35 us
     - 1.95 s
   * - ``config``
     - 52 us
     - 2.63 s
   * - ``band_switch``
     - 16 us
     - 0.87 s
   * - ``lane_errors``
     - 25 us
     - 1.39 s
   * - ``window``
     - 28 us
     - 1.36 s
   * - ``bridge``
     - 39 us
     - 1.93 s
   * - ``strobe``
     - 23 us
     - 1.22 s
   * - ``pointer_jump``
     - 22 us
     - 1.23 s
   * - ``bands``
     - 47 us
     - 3.01 s
   * - together
     - 333 us
     - 18.2 s

An earlier pass of the same runs, with more load on the machine, took 25.2 s
together (``bands`` 3.64 s).

Coverage
--------

Sign-off's coverage check builds the bench with line and branch coverage and
merges every run. It counts each instance's module once, both arms of every
``if`` and ``?:`` and every case item. On the RTL of the freeze it measured
99.2% of lines (878 of 885) and 98.8% of branches (334 of 338), against 90%
for each. The points not reached are these:

.. list-table::
   :header-rows: 1

   * - place
     - point
     - why no run reaches it
   * - ``core_config``, deferred swap
     - ``if (swap_later)``, taken
     - no top-level run asks for a swap while a band switch is under way
   * - ``core_config``, switch waiting
     - ``if (band_write)``, taken
     - no top-level run writes ``BAND`` again while a switch waits for its
       prefetch
   * - ``core_config``, switch applied
     - ``if (queue_next)``, taken
     - no top-level run writes ``BAND`` during a prefetch, which queues a
       second switch
   * - ``reset_synchronizer``
     - ``scan_mode ? async_rst_n``, taken
     - scan mode is held at 0 in every run; the scan shift test drives it on
       the netlist

The configuration unit bench (``tb/unit/run_config.sh band``) reaches the
three ``core_config`` cases, but sign-off counts only the top-level bench.
The quantizer's saturation to 7 and -8 is reached by no run at all, since no
band of the shipped set overloads it. It is specified behaviour that no test
checks, and a case with an overloading band set, compared with the model,
would be needed.

``make test`` runs the check in CI.

Netlists
--------

Sign-off runs every bench run on the synthesized and on the final netlist,
from three random starts and from all ones, and proves the final netlist
equal to the synthesized one. On the second full pass every run passed on
both netlists (20 of 20) and equivalence passed. On the first pass every run
failed on the final netlist, because the tree stage had hung lane 0's
elastic-buffer read clock below a clock gate (run record "First full pass").
The ``rtl`` check, which pairs the final netlist's registers with the RTL's,
is recorded in that run record.

Link restarts
-------------

The ``restarts`` run makes twenty link restarts after the first release, as
the Runs table describes. For every release the bench prints the
transmitter multiframe that was released, the cycle of its first code, and
the distance of that code from the multiframe's strobe-aligned boundary
``B`` and from the release point ``R = B + RELEASE.point``. The figure
``latency_spread_cycles`` is the largest less the smallest distance from
``B`` over the first release and the twenty restarts, and
``latency_cycles`` is the largest distance from ``R``.

``scripts/restart_report.py`` builds the bench with Verilator against the RTL
of ``design.json`` or against a netlist, runs ``restarts`` with the plusargs
that ``design.json`` gives it and ``+period_ns`` last, and tabulates every
restart from those lines. A netlist is simulated with the kit's cell models
(``scripts/cell_models.sh``) and the macro models in ``tb/macros/``, without
delays. The kit's sequential cells are replaced by models with nonblocking
assignments of the same function, because Verilator evaluates the kit's UDP
tables as their data changes, so a flip-flop would take the new value of a
flip-flop on the same clock edge. The RTL starts from zeros, as
``tb/run_bench.sh`` does, and a netlist from random state (seed 1), as
sign-off's gate-level runs do. ``--start`` and ``--seed`` choose others.

The script fails when the bench does not build, when the run times out,
exits with an error, prints ``BENCH FAIL`` or does not end with
``BENCH PASS``, when it prints no latency line, when the first release or
one of the twenty restarts has no latency or conditions line, and when the
spread of the printed latencies differs from ``latency_spread_cycles``. It
was seen to fail on a netlist of the 35-tap interpolator run against the
present cases (the codes follow no start of the case, so no latency is
printed), and on logs of a passing run with the latency lines removed, with
restart 12 removed, and with one latency raised by a cycle.

.. list-table::
   :header-rows: 1

   * - column
     - meaning
   * - restart
     - the bench's restart number, 0 to 19
   * - lane phases
     - rising edge of each ``rxN_clk`` (lanes 0 to 3) after one of
       ``core_clk``, in ps (0 to 3,555)
   * - lane delays
     - delay of each lane from the transmitter, in lane words of 3,556 ps
   * - skew
     - largest less the smallest lane delay, in lane words
   * - boundary to code
     - core cycles from ``B`` to the first code on the port
   * - release to code
     - core cycles from ``R`` to the first code on the port

``make restart-report`` runs both and writes the tables to
``build/restarts/``. ``scripts/restart_report.py log FILE`` tabulates a log
that was already written.

RTL
~~~

The table below was written by ``scripts/restart_report.py rtl`` at commit
bb0bdbf, release 1.1's (``+test=restarts +seed=1``, start from zeros). With
``RELEASE.point`` at 0x60 (96 cycles), every restart shows 125 cycles from
the boundary and 29 from the release point, as does the first release, so
the spread is 0 cycles.

.. generated by scripts/restart_report.py from RTL, commit bb0bdbf, +test=restarts +seed=1, start zeros

.. list-table::
   :header-rows: 1

   * - restart
     - lane phases (ps)
     - lane delays (words)
     - skew (words)
     - boundary to code (cycles)
     - release to code (cycles)
   * - 0
     - 2348 1274 1984 1170
     - 12.0 16.9 2.3 22.7
     - 20.4
     - 125
     - 29
   * - 1
     - 1075 3524 55 3417
     - 7.2 2.7 8.0 20.9
     - 18.2
     - 125
     - 29
   * - 2
     - 115 2011 2287 2050
     - 8.8 2.0 11.0 12.5
     - 10.5
     - 125
     - 29
   * - 3
     - 2484 2660 2001 1072
     - 0.7 19.8 21.6 4.7
     - 20.8
     - 125
     - 29
   * - 4
     - 3137 3060 2785 1480
     - 16.6 2.2 13.6 13.6
     - 14.4
     - 125
     - 29
   * - 5
     - 2564 1786 1953 2428
     - 1.4 1.1 8.0 17.0
     - 15.8
     - 125
     - 29
   * - 6
     - 793 3232 2545 2505
     - 9.4 15.8 4.8 9.5
     - 11.0
     - 125
     - 29
   * - 7
     - 1036 1491 1933 1573
     - 15.7 10.0 5.0 3.6
     - 12.1
     - 125
     - 29
   * - 8
     - 3026 3239 2846 2307
     - 23.8 16.5 17.4 13.8
     - 10.0
     - 125
     - 29
   * - 9
     - 2809 2086 1848 1782
     - 10.2 7.9 3.9 2.0
     - 8.2
     - 125
     - 29
   * - 10
     - 141 865 1980 1120
     - 7.0 9.0 17.9 17.4
     - 10.9
     - 125
     - 29
   * - 11
     - 3295 1970 857 2897
     - 22.0 23.3 9.0 8.5
     - 14.9
     - 125
     - 29
   * - 12
     - 3212 2271 3350 195
     - 4.7 7.9 21.3 9.5
     - 16.7
     - 125
     - 29
   * - 13
     - 2479 2228 2659 1406
     - 1.4 15.8 16.6 22.8
     - 21.3
     - 125
     - 29
   * - 14
     - 1273 2157 363 2644
     - 2.3 21.7 23.5 14.0
     - 21.2
     - 125
     - 29
   * - 15
     - 3523 1709 1205 2774
     - 6.0 15.0 0.0 6.0
     - 15.0
     - 125
     - 29
   * - 16
     - 181 1397 1607 2863
     - 15.0 21.1 14.9 4.1
     - 17.0
     - 125
     - 29
   * - 17
     - 1271 1977 2469 2601
     - 12.9 5.3 23.3 22.3
     - 18.0
     - 125
     - 29
   * - 18
     - 327 1512 1501 3308
     - 1.3 6.5 10.4 4.5
     - 9.1
     - 125
     - 29
   * - 19
     - 1870 2675 1271 3311
     - 23.7 15.1 15.3 3.2
     - 20.5
     - 125
     - 29

Final netlist
~~~~~~~~~~~~~

The table below was written by ``scripts/restart_report.py netlist`` from
the final netlist of the release run (commit bb0bdbf, run record "Release
run 1.1"), with the kit's cell models and no delays, from random start 1. Every
restart is again 125 cycles from the boundary and 29 from the release point.

.. generated by scripts/restart_report.py from netlist build/backend/final/6_final.v (sha256 d5e993d3102e), commit bb0bdbf, +test=restarts +seed=1, start 1

.. list-table::
   :header-rows: 1

   * - restart
     - lane phases (ps)
     - lane delays (words)
     - skew (words)
     - boundary to code (cycles)
     - release to code (cycles)
   * - 0
     - 2348 1274 1984 1170
     - 12.0 16.9 2.3 22.7
     - 20.4
     - 125
     - 29
   * - 1
     - 1075 3524 55 3417
     - 7.2 2.7 8.0 20.9
     - 18.2
     - 125
     - 29
   * - 2
     - 115 2011 2287 2050
     - 8.8 2.0 11.0 12.5
     - 10.5
     - 125
     - 29
   * - 3
     - 2484 2660 2001 1072
     - 0.7 19.8 21.6 4.7
     - 20.8
     - 125
     - 29
   * - 4
     - 3137 3060 2785 1480
     - 16.6 2.2 13.6 13.6
     - 14.4
     - 125
     - 29
   * - 5
     - 2564 1786 1953 2428
     - 1.4 1.1 8.0 17.0
     - 15.8
     - 125
     - 29
   * - 6
     - 793 3232 2545 2505
     - 9.4 15.8 4.8 9.5
     - 11.0
     - 125
     - 29
   * - 7
     - 1036 1491 1933 1573
     - 15.7 10.0 5.0 3.6
     - 12.1
     - 125
     - 29
   * - 8
     - 3026 3239 2846 2307
     - 23.8 16.5 17.4 13.8
     - 10.0
     - 125
     - 29
   * - 9
     - 2809 2086 1848 1782
     - 10.2 7.9 3.9 2.0
     - 8.2
     - 125
     - 29
   * - 10
     - 141 865 1980 1120
     - 7.0 9.0 17.9 17.4
     - 10.9
     - 125
     - 29
   * - 11
     - 3295 1970 857 2897
     - 22.0 23.3 9.0 8.5
     - 14.9
     - 125
     - 29
   * - 12
     - 3212 2271 3350 195
     - 4.7 7.9 21.3 9.5
     - 16.7
     - 125
     - 29
   * - 13
     - 2479 2228 2659 1406
     - 1.4 15.8 16.6 22.8
     - 21.3
     - 125
     - 29
   * - 14
     - 1273 2157 363 2644
     - 2.3 21.7 23.5 14.0
     - 21.2
     - 125
     - 29
   * - 15
     - 3523 1709 1205 2774
     - 6.0 15.0 0.0 6.0
     - 15.0
     - 125
     - 29
   * - 16
     - 181 1397 1607 2863
     - 15.0 21.1 14.9 4.1
     - 17.0
     - 125
     - 29
   * - 17
     - 1271 1977 2469 2601
     - 12.9 5.3 23.3 22.3
     - 18.0
     - 125
     - 29
   * - 18
     - 327 1512 1501 3308
     - 1.3 6.5 10.4 4.5
     - 9.1
     - 125
     - 29
   * - 19
     - 1870 2675 1271 3311
     - 23.7 15.1 15.3 3.2
     - 20.5
     - 125
     - 29

Configuration unit bench
------------------------

``tb/unit/run_config.sh`` runs the configuration unit bench outside CI. Two
probes are bound into the macro model and the clock gate wrapper, so that the
bench sees the macro pins and every staging load without naming anything
inside the store. Every switch that the ``store`` and ``band`` tests apply is
checked cycle by cycle against the plan's section "Band switch", with the
prefetch start P taken as 256 cycles before the boundary B at which the
frequency word changes:

.. list-table::
   :header-rows: 1

   * - check
     - cycles
   * - read of word ``w`` of band ``b`` (macro address ``20 b + w``) on the
       pins of the active macro, the only access of that macro in the cycle,
       and no 21st read
     - P+2+w, the read being issued in P+1+w
   * - exactly 20 staging loads, one per cycle, each through a clock gate of
       its own, and no other gate enabled from P to P+39
     - P+3 to P+22
   * - frequency word of the band on ``nco_frequency``
     - from B, count 0
   * - ``loop_fields_apply``, with the 1,180 field bits of words 1 to 19 on
       ``loop_fields`` and unchanged since B
     - B+6, count 6

The ``band`` test also writes every request from 6 to 15 (and one with the
upper bits set) with no band in force, with a request waiting for the first
swap, with a switch waiting for its prefetch and during a prefetch: each gets
ERROR, ``BAND`` reads as before, and the pending and queued switches are
applied as requested. A swap at count 150 starts a copy that the next
prefetch meets. The copy then lasts exactly 20 cycles longer than a plain
swap's (the ``store_busy`` output of ``core_config``), the switch takes the words
of the table that the swap made active, and the copied words read back
intact. The ``store`` test leaves spare word 127 out of the first swap, then
writes its lower half only, and after a core reset leaves all eight spare
words out while every band word is written; each of those swaps is refused.
On the fourth-order RTL (the working tree after commit 476573a) every test
passes: ``registers`` 158 checks, ``first_cycle`` 17, ``bridge`` 1,288,
``store`` 1,990, ``band`` 1,769 and ``tables`` 189.

The ``band`` test ends with requests that wait behind a running prefetch
while ``RELEASE``, ``COEF``, ``STORE`` and ``NCO`` accesses carry data of
no band in play. Band 1, requested during the prefetch of band 0, is
applied after it with its own frequency word and loop fields, and of bands
2 and 5, requested during the prefetch of band 1, band 5 is applied. On the
working tree after commit c06843a, with this case added, ``band`` passes
with 2,092 checks.

The ``store`` test ends with a core reset alone, taken in the middle of an edit of
band 3 while band 5 is in force. Until the interface document stated what
such a reset does (section "Resets", "Core reset alone"), the test required
the NCO word and the loop fields that ``core_config`` drives to read 0 after
the reset. The loop fields come from the staging registers, which are data on
gated clocks and are not reset, so the test failed on the frozen RTL and
stood here as a known miss. The interface document now gives the frequency
word as 0 and the loop fields as held out of the loop until the first band
switch after the reset, which is what the RTL does, and the test checks that
statement instead. The RTL is unchanged.

.. list-table::
   :header-rows: 1

   * - what the test looks at
     - before
     - now
   * - state before the reset
     - band 5 in force, four words of band 3 edited
     - also ``RELEASE.point`` 0x47, ``NCO.run`` 1, ``active_macro`` 1, a
       lone lower half written and a switch to band 4 pending
   * - frequency word and loop fields
     - both 0 once, 20 ``hclk`` cycles after the reset
     - frequency word 0, ``band_in_force`` 0 and no ``loop_fields_apply``
       in every core cycle from the reset to the next ``BAND`` write (about
       8,000 cycles); the loop fields are not compared
   * - registers
     - ``STORE`` and ``BAND`` read 0
     - ``RELEASE``, ``NCO``, ``BAND``, ``STORE`` and ``STATE`` read their
       reset values, ``STATUS.core_reset`` is set and clears on a write of 1
   * - store
     - the first swap is refused until every word is written again
     - the same, and ``COEF`` reads return macro 1 (the table that was
       active), and an upper half written alone takes the held lower half
       from before the reset
   * - pending switch
     - not looked at
     - dropped: no switch within 600 cycles after the store is valid again
   * - first switch after the reset
     - band 3 applied
     - band 3's frequency word and loop fields, exactly one apply, at
       counts 0 and 6, ``band_in_force`` 1 and ``BAND`` 0x033

On the RTL of release 1.1 the earlier test failed one of 1,291 checks
(``frequency and fields cleared by core reset``) and the present one passed
all 1,356. Each of these faults, planted in a copy of the RTL, makes the
present test fail:

.. list-table::
   :header-rows: 1

   * - planted fault
     - first failing check
   * - ``nco_frequency`` not reset
     - frequency word of band 5 seen after the reset
   * - ``fields_valid`` not reset
     - ``band_in_force`` 1 after the reset
   * - ``switch_state`` not reset
     - ``BAND`` reads ``switch_pending`` 1, and band 0 is applied without a
       request
   * - ``active_macro`` not reset
     - ``STORE`` reads ``active_macro`` 1, and ``COEF`` reads return the
       edited band 3 words

The ``band`` test's first check compared the loop fields with 0 after the
power-on reset, which held only because Verilator starts every variable at 0.
It now checks the frequency word and ``band_in_force``.

Modulator unit bench
--------------------

``tb/unit/run_datapath.sh modulator`` drives ``modulator`` alone from vectors
that ``tb/unit/datapath_vectors.py`` writes with the reference model's
``Modulator`` into ``build/datapath/vectors/modulator``, and compares the code
group of every cycle, idle groups included, with the model's. The group at the
input in cycle ``t`` leaves the output register at the end of ``t + 5``. The
model resets its loop state for every invalid group and clears the far part
at every apply, as the plan states under "Pipeline and control". The 6,000
cycles hold:

* valid stretches broken by gaps of 1, 2, 3, 4, 16 and 40 invalid cycles, and
  two one-cycle gaps with a single valid group between them;
* seven applies: after 20 groups with no band in force (a plain rounding
  quantizer), in mid traffic, in the first valid cycle after a one-cycle gap,
  and inside gaps of 16 and of 3 cycles;
* catalogue bands 13 and 3 (from ``tests/cases/bands.hex``) under two tones
  at full scale, and three field sets whose 1,180 bits are drawn at random,
  so that every tap and comb tap spans its whole range, under full-scale
  random samples, where 99 code parts saturate (no catalogue band reaches
  the quantizer's limits);
* ``fields_next`` carrying the set to be applied from six cycles before its
  apply to two after, and another random set at every other time.

At the ports an invalid stretch is always long (before a release and after
a stop), so a fault in the clear of the far sums by an invalid group is
judged here and not by the top-level bench (see "Planted RTL faults").

Planted RTL faults
------------------

``tests/faults/run.sh`` plants each fault of ``tests/faults/faults.list`` in
its own copy of ``rtl/`` under ``build/faults/``, builds the benches that the
list names for it, and runs those runs. A fault is a perl substitution on
one file, and the list says which runs must judge it. The script fails when
the unmodified RTL fails any of the named runs, when a change matches
nothing, when a planted copy does not build, and when a fault leaves every
one of its runs passing. It writes ``build/faults/report.txt``.

On the fourth-order RTL (the working tree after commit 476573a, which
brought the model and the cases) the unmodified RTL passed every named run,
and every fault was caught:

.. list-table::
   :header-rows: 1

   * - planted fault
     - runs
     - first failing check
   * - the far stages take the first digits of the cycle before the previous
       one
     - ``bands``, ``modulator``
     - ``bands``: the codes of catalogue band 0 leave the idle code but
       follow no start of its case
   * - ``p4`` cleared only by an apply, not in a cycle whose loop is not open
     - ``bands``, ``modulator``
     - ``modulator``: group 35, five groups after the first apply, differs
       from the model; ``bands`` passes
   * - real and imaginary parts of far tap 41 (``b_3``, slot 2, source 1)
       swapped
     - ``bands``, ``modulator``
     - ``bands``: catalogue band 0 follows no start of its case
   * - the lag-four stage adds the product of the imaginary tap and the Q
       digit instead of subtracting it
     - ``bands``, ``modulator``
     - ``bands``: catalogue band 0 follows no start of its case
   * - staging register 7 loaded from word 8 of the band
     - ``bands``, ``config`` test ``band``
     - ``bands``: catalogue band 0 follows no start of its case
   * - far tap 63 (``b_4``, slot 3, source 3) taken one bit higher in the
       field vector
     - ``bands``, ``modulator``
     - ``bands``: catalogue band 0 follows no start of its case
   * - the prefetch reads and stages words 0 to 18 only, and the switch
       completes
     - ``bands``, ``config`` test ``band``
     - ``bands``: catalogue band 0 follows no start of its case, because
       word 19 holds the comb taps
   * - band ``b`` read from macro address ``16 b + w``
     - ``bands``, ``config`` test ``store``
     - ``bands``: catalogue band 1 from store band 1 follows no start of its
       case (store band 0 is at the same address either way)
   * - a ``BAND`` request of 6 accepted
     - ``config`` run, ``config`` test ``band``
     - ``config``: the request of 6 with a band in force gets OKAY

Each unit test named for a fault failed as well: the modulator unit bench
at group 32 to 35, the ``band`` test on the loop fields of the first
switched band, and the ``store`` test on the frequency word of store band 3.
The script took 39 minutes with four cores, almost all of it in the
ten builds of the chip testbench. It was seen to fail on a fault that left its runs
passing: the 19-word prefetch planted in release 1.1's modulator with the
six-band store, where no loop field lies in word 19.

The fault ``interpolation_rounding`` (the sine and cosine interpolation
rounds with 129 instead of 128) came later and was run alone on the RTL of
commit e301d4f. The unmodified RTL passed ``workload``, and the planted copy
failed it at group 149, 18 groups after the first mixed sample that the
fault moves by one LSB in the model (group 131, slot 2). Before the
``workload`` case raised its frequency word, the same fault passed every
run.

Hand-off views
--------------

``make views-check`` reads every view that ``make views`` hands off back into
a tool that consumes it, compares the timing model with flat timing of the
final netlist, and then runs the same checks on a copy of the views with
planted faults. ``make signoff`` runs it with the other backend checks, after
the views are written. Every check runs to the end and prints a verdict line,
and a view that its tool cannot read fails. The verdicts are collected in
``build/backend/reports/views/views_check.txt`` and the comparison in
``model_comparison.txt`` beside it.

.. list-table::
   :header-rows: 1

   * - view
     - read by
     - checked
   * - abstract ``samarkand_dsm.lef``
     - OpenROAD, ``read_lef`` after the kit's technology LEF
       (``scripts/check_abstract.tcl``)
     - The macro is of class ``BLOCK``, ``VDD`` and ``VSS`` carry shapes on
       M8 and M9, and the signal pins are exactly the netlist's port bits.
   * - timing model ``samarkand_dsm_slow.lib``, ``_typical.lib``,
       ``_fast.lib``
     - OpenROAD, ``read_liberty -corner`` for each, linked as the block in a
       top that wires every port out (``scripts/check_abstract.tcl``)
     - Each library's nominal voltage and temperature are its corner's
       (0.63 V and 100 C, 0.70 V and 25 C, 0.77 V and 0 C). The ports are
       exactly the netlist's, and a lane, fabric and core arc is timed at
       every corner.
   * - layout ``samarkand_dsm.gds``
     - KLayout (``scripts/check_gds.py``)
     - The only top cell is ``samarkand_dsm``, and its bounding box equals
       the abstract's ``SIZE``. Every layer is in the platform's layer table,
       M1 to M9 and V1 to V8 carry shapes, and every pin of the abstract has
       a label. No cell is empty except the three macros.
   * - netlist ``samarkand_dsm.v`` and parasitics
       ``samarkand_dsm_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - OpenSTA, ``read_verilog``, ``link_design`` and ``read_spef -corner``
       for each (``scripts/check_netlist.tcl``)
     - The tool prints no message while reading, and every driver that has
       a load is annotated.
   * - constraints ``samarkand_dsm_func.sdc``, ``samarkand_dsm_shift.sdc``
     - OpenSTA, ``read_sdc`` on the netlist, one session for each mode
       (``scripts/check_netlist.tcl``)
     - The tool prints no message while reading. Each mode has the six
       clocks, and ``scan_mode`` and ``scan_en`` are held at 0 in ``func``
       and at 1 in ``shift``.

The abstract's supply pins carry the M9 straps, which the grid makes pins,
and the M8 straps of the chip grid, which ``flow/views.tcl`` adds to the same
pins so that the chip can connect on either layer. The three SPEF files are
one extraction, because the kit has a single set of extraction rules. Each
mode's SDC is written by ``write_sdc`` after its constraints are read on the
final database with its parasitics, so every budget names its reference pin
and the file reads without the sign-off command's ``sdc.tcl``. The macros'
cells in the GDS are empty, because the kit has no layout for them. The
model lists ``VDD`` and ``VSS`` as inputs without arcs.

Timing model against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/compare_model.tcl`` compares the figures that ``write_timing_model``
writes, counted from an ideal clock edge at the block's clock port with no
source latency. A setup arc is the data arrival less the capture clock
latency plus the setup time, and a hold arc the capture clock latency less
the data arrival plus the hold time, each the worst over the registers that
the port reaches. A clock-to-output arc is the arrival at the output port. On
the model side the Liberty view is the block in a top of its own, with
propagated clocks and the SDC's 10 fF on the outputs. On the flat side the
final netlist with the corner's SPEF is read under the functional SDC less
the port driver and the port delays, which the model leaves out too. Flat
figures are taken with the SDC's derates (5% on cells and nets, 10% on the
macros) and without them. The model must be within 1 ps of flat timing
without derates on setup and hold, and within 5 ps on the latest
clock-to-output.

.. list-table::
   :header-rows: 1

   * - interface
     - ports compared
     - clock
   * - lanes
     - ``rx0_data[0]``, ``rx0_valid``, ``rx1_data[45]``, ``rx2_data[17]``,
       ``rx3_data[31]``, ``rx3_valid``
     - own ``rxN_clk``
   * - AHB-Lite inputs
     - ``hsel``, ``haddr[2]``, ``htrans[1]``, ``hwrite``, ``hwdata[0]``,
       ``hwdata[31]``
     - ``hclk``
   * - AHB-Lite outputs
     - ``hrdata[0]``, ``hrdata[31]``, ``hreadyout``, ``hresp``, ``irq``
     - ``hclk``
   * - frame strobe
     - ``frame_strobe``
     - ``core_clk``
   * - DAC codes
     - ``dac_i[0]``, ``dac_i[15]``, ``dac_q[3]``, ``dac_q[12]``
     - ``core_clk``

The table below comes from views written again by ``flow/views.tcl`` from
release 1.1's final database (commit bb0bdbf) and checked by ``make
views-check`` (run record "Timing model at hresp"). The model less flat
timing with derates comes to the following, in ps. Without derates the setup
and hold arcs agree to 0.0 ps at every port and corner, and the latest
clock-to-output lies within 0.3 ps of flat timing.

.. list-table::
   :header-rows: 1

   * - arc
     - interface
     - slow
     - typical
     - fast
   * - setup
     - lanes
     - -7.2 to -5.7
     - -5.1 to -3.9
     - -3.9 to -3.2
   * - setup
     - AHB-Lite
     - -21.1 to -7.4
     - -15.3 to -5.8
     - -12.6 to -4.9
   * - setup
     - frame strobe
     - -23.0
     - -17.7
     - -14.9
   * - hold
     - lanes
     - -6.9 to -5.8
     - -5.2 to -4.1
     - -4.0 to -3.3
   * - hold
     - AHB-Lite
     - -9.4 to -7.5
     - -7.3 to -5.9
     - -6.1 to -5.1
   * - hold
     - frame strobe
     - -14.9
     - -11.8
     - -10.0
   * - latest clock-to-output
     - AHB-Lite
     - -14.3 to -12.1
     - -10.3 to -8.9
     - -8.4 to -7.3
   * - latest clock-to-output
     - DAC codes
     - -20.8 to -18.0
     - -15.3 to -13.3
     - -12.3 to -10.9
   * - earliest clock-to-output
     - AHB-Lite
     - +22.4 to +27.0
     - +16.4 to +19.9
     - +12.9 to +15.9
   * - earliest clock-to-output
     - DAC codes
     - +32.5 to +35.8
     - +23.4 to +25.7
     - +18.6 to +20.4

The model carries no derate, because ``write_timing_model`` sets the SDC's
derates aside. Against flat timing with them it asks up to 23 ps less setup
and allows up to 15 ps more hold, and its outputs arrive up to 21 ps early.
The chip's timing must keep that margin at the block's ports, for example by
derating the model's arcs as its own cells.

The model has one clock-to-output value for each edge, the latest, and it
serves hold as well. It lies 5 to 16 ps after flat timing's earliest arrival
without derates and 13 to 36 ps with them, so a hold check on these outputs
in the chip (the DAC serializer, the AHB-Lite fabric) reads that much too
well.

With ideal clocks, OpenSTA takes the model's clock tree path
(``max_clock_tree_path``) off its clock-to-output arcs, and ``dac_i[0]``
reads 129 ps at slow instead of 374 ps (views of the second full pass). The model is meant for a chip whose
clocks are propagated.

No port meets a macro without a register between them, so no arc of the
model rests on the macros' typical-only views. The script would mark such a
figure at slow and fast as an estimate.

``write_timing_model`` counts a ``set_driving_cell`` into every arc, so
``flow/views.tcl`` writes the model from a copy of ``constraints/func.sdc``
without it. The tool sets the SDC's output loads aside, and its
clock-to-output tables scale only the output buffer with the load, while
the wire from the buffer to the pin keeps its unloaded delay. On release
1.1's database that put the latest clock-to-output at ``hresp``, whose
buffer reaches its pin over 64 um of M3 (2.2 kohm), 8.5 to 11.8 ps before
flat timing at the SDC's 10 fF. ``flow/views.tcl`` therefore times every
point of each clock-to-output table again on the layout: the point's load
less the pin's own capacitance is set on the port, the derates are left out,
and the arrival and transition at the port replace the tool's values. The
pin's own capacitance stays in the model, so a top counts it into the load
as the layout does. Points below it continue the line through the first two
timed points. At the pin's own capacitance the tool's delay and the layout's
must agree within 0.1 ps, or the views stop.

Planted faults
~~~~~~~~~~~~~~

``tests/cases/views_faults.sh`` links the views into a copy, plants a fault
in each kind of view (two in the slow model) and runs the checks at the slow
corner. Every fault must
be reported and the checks must fail.

.. list-table::
   :header-rows: 1

   * - planted fault
     - reported as
   * - the M8 straps taken off ``VDD`` and ``VSS`` in the abstract
     - ``views: FAIL, supply pin VDD has no M8 straps``
   * - the GDS cut after its first megabyte
     - ``gds: FAIL, ... cannot be read``
   * - 20 ps added to the setup arcs of ``rx0_data[0]`` in the slow model
     - ``model comparison at slow: FAIL``, on that row
   * - 8 ps taken off the clock-to-output tables of ``hresp`` in the slow
       model
     - ``model comparison at slow: FAIL``, on that row
   * - no typical SPEF
     - ``netlist, func: FAIL, ... samarkand_dsm_typical.spef cannot be read``
   * - a shift-mode budget counted from a pin that is not in the netlist
     - ``netlist, shift: FAIL, ... pin 'u_missing/CLK' not found``

These checks leave out:

- a timing model of the shift mode, which is not written;
- the abstract in a chip router, its obstruction over the notch included;
- the GDS against the design rules and the netlist, which sign-off judges.
