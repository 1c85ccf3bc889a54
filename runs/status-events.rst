Status events into hclk
=======================

``STATUS.strobe_slip`` and ``STATUS.deferred`` could be lost when two of
their events came within about one ``hclk`` period. The alignment unit
flipped a toggle once for every event, and the status register took each
toggle through a two-flop synchronizer and counted a change of the
synchronized level. Two flips less than one ``hclk`` period apart (2,500 ps,
under three core cycles) could both fall between two ``hclk`` edges, so the
level looked unchanged and both events were lost.

Fix
---

The toggles now use a two-phase handshake (commits b07b19c and e9292f5). The
status register keeps the level that it has taken in ``deferred_returned``
and ``slip_returned``, which feed its own event compare and return to the core
through ``u_alignment/u_returned_sync``. The alignment unit flips a toggle
only while the returned level equals it, and holds an event that comes in
between, so close events are merged into the next flip. The sticky flag is
set either way, and every toggle level lasts until ``hclk`` has taken it,
whatever the ratio of the clocks. The returned levels are bounded like the
other status crossings (``constraints/func.sdc``) and listed with the
synchronizers in the sign-off configuration. A core reset still returns the
toggles to 0, so it can set both flags itself, as the interface states.

The first version (b07b19c) named the taken level ``deferred_previous`` and
drove the output port from it. Synthesis names such a register after the port,
so the netlist held ``deferred_returned`` and the global placement stage of
the layout run stopped on constraints that named nothing, after 50 minutes.
e9292f5 names the registers after the port.

Tests
-----

The strobe run sends 15 pairs of realigning strobes two core cycles apart
and 15 one cycle apart while the link runs. The window run sends as many
pairs of release points passed without release, with ``RELEASE.point`` 0
and every lane's marker captured 20 to 70 core cycles after the boundary.
The variants alternate from one multiframe to the next, and a multiframe
moves the boundary by 84 ps against ``hclk``, so each variant covers the
``hclk`` period in steps of 168 ps. ``STATUS`` is cleared and read 0 before
every pair and must hold the flag after it.

.. list-table:: Pairs with the flag lost (of 15 per variant)
   :header-rows: 1

   * - flag
     - strobes 2 cycles apart, before
     - strobes 1 cycle apart, before
     - either, after
   * - ``strobe_slip`` (run ``strobe``)
     - 4
     - 10
     - 0
   * - ``deferred`` (run ``window``)
     - 5
     - 10
     - 0

"Before" is the RTL of commit 816566f, run with ``BENCH_RTL``; "after" is
the mended RTL. The eleven runs take 32.9 to 36.5 s together on a quiet
machine, within the bench's 40 s (the pairs add about 1.7 s). The unit
benches of the alignment and configuration units pass; the alignment unit's
bench returns each toggle at once.

``signoff run --only lock,design,bench,mutants,coverage`` on commit db61c21
passed every part (bench 19 of 19 items, coverage, mutants 28 of 30 and 18
of 20). Two survivors of that draw got better tests, and two were found
equivalent:

.. list-table::
   :header-rows: 1

   * - survivor
     - finding
     - change
   * - 107, lane 2's ``hold[2]`` stuck at 1
     - the write-pointer valid flag rises on the marker's write, before the
       four lane cycles after a lane reset
     - window run: in the three cases at 1 word, one lane leaves reset on
       the release multiframe's marker, and the release must come one
       multiframe later (commit 12d4967)
   * - 28, slot 3's ``control_q[5]`` stuck at 0 in the Q mixer's Booth
       correction
     - an error of 4 against the rounding step of 2^15, which no case's tone
       brought near a half step
     - the band_switch case holds eight constant stretches that put a sum of
       every slot and part exactly on a half step and one LSB below it
       (commit 60ef6e0); band_switch and config fail on the mutant at group
       360
   * - 9, ``captured[105]`` inverted in the assembler
     - equivalent: the inverted hold path toggles the bit on every edge
       without a capture, and the register is read an odd number of edges
       after its load
     - none
   * - 103, bit 1 of the receiver's settle increment inverted
     - equivalent: the counter runs 0, 3, 2 instead of 0, 1, 2 and reaches
       the judging value on the same edge; a low read flag clears both
     - none

Each survivor was reproduced by hand in a copy of the RTL and run with
``BENCH_RTL``. ``make test`` in a fresh clone of commit f3ba6a0 (``.ci/run``,
empty HOME, 7 CPUs, 58 min) passed, with coverage at 99.6% of lines and 99.1%
of branches and mutants at 29 of 30 and 19 of 20; the survivors left are 9
and 103.

Layout run
----------

``make place backend`` from a clone of commit e9292f5 with an empty
``build/`` (later commits change only the bench, the cases, the documents and
the reset check's bad input, none of them a layout input). The new netlist
has 99,416 cells against 99,182 at commit 816566f, synthesized again on this
machine: the handshake adds 28 cells to the alignment unit and 2 to the AHB
slave, and ABC's mapping of the flat netlist moves the modulator by +231 and
the mixer by -27 cells with their RTL unchanged. The outline is the same L.

WNS is setup at SS on ``core_clk``; hold is the worst at SS and at FF.

.. list-table::
   :header-rows: 1

   * - stage
     - this run (ps)
     - trial 7 of the record "Fourth-order loop" (ps)
   * - placement, after three repair passes (gate 25 ps)
     - +20.8 (passes: +13.5, +18.3, +20.8)
     - +27.7
   * - clock tree, before repair
     - -32.2, hold -89.6
     - not kept
   * - clock tree, after repair
     - +3.5, hold +25.9 SS / +14.0 FF
     - +14.1, hold +17.4 SS / +14.6 FF
   * - global route (0 overflow)
     - -68.4, hold +21.5 SS / +5.4 FF
     - -29.4
   * - global route, after repair
     - -1.1, hold +18.4 SS / +10.0 FF, TNS 0.003 ns
     - +0.3, hold +17.4 SS / +9.9 FF

Placement stopped 4.2 ps short of its 25 ps gate after its three passes,
and the loss from placement to the unrepaired global route was 89.2 ps
against trial 7's 57.1 ps. The 20 worst loop paths after placement start at
+28.0 ps, at ``digits_open_i[0]`` and held digit bits of slot 2 and slot 0,
22 to 26 levels with 703 to 754 ps of cells; the stage's worst path lies
outside the loop. The global-route repair ended with 8 endpoints below 0,
the worst at ``held_digits_q[3]`` of slot 1. The cause of the larger loss
against trial 7 was not looked for in this run. Global-route wire: M2 33%,
M3 38%, M4 18%, M5 2%, M6 5%, M7 1% of 703,244 um.

The antenna check before detailed routing found 0 net and 0 pin
violations. The detailed router's first pass ended with 25,466 violations
after about 45 minutes at eight threads, and its optimization passes were
still running when this record was written, so the run has no routed,
extracted or signed-off figure, and no ECO, views or sign-off check ran on
it.
