Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it, and again after the interface was fixed.
Each row gives the failing case, its severity, the fix taken into the plan
(or the reason for none), and the test or run that covers it. Bench runs are
named as in the verification plan; ``model`` names the reference model's own
tests and sweeps, ``murphi`` the protocol models.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 14

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-1
     - The papers' notch cancellation assumes a one-sample feedback delay.
       With each slot seeing only the previous cycle's codes, slot s has a
       delay of s+1 samples, and the delayed cancellation puts a pole at
       abs(z) = 1.28 for the notch 0.59 - 0.81j (1.38 for slot 3).
     - serious
     - The loop is rebuilt in error-feedback form: each quantizer takes
       taps on its own and the other slots' previous-cycle error digits, so
       the poles sit at the origin for every band and the notch is a zero of
       every slot's noise transfer (plan, section Modulator).
     - model sweep of every shipped band; bench ``workload``,
       ``band_switch`` bit-exact
   * - DR-2
     - Slot 3's quantizer input summed about 27 terms: about 1,044 ps against
       889 ps at SS.
     - serious
     - One recursion remains: a selection of stored multiples by the
       previous cycle's error digits and a carry-save sum of the fraction
       bits; the code level is completed one stage later (plan, section
       Modulator, loop path budget).
     - modulator placed alone at SS with 5% derate and 27 ps uncertainty
       (run record ``modulator-alone``)
   * - DR-3
     - Adding each slot's dropped low bits into the next slot of the same
       cycle chains the four slots in series.
     - serious
     - No slot adds into another in the same cycle. The input's dropped
       low bits re-enter the next sample; the error's second digit goes
       through its own comb and only the remainder is dropped.
     - bench bit-exact runs; model in-band noise against an unquantized loop
   * - DR-4
     - Lanes leaving reset at different times start on different markers; a
       128-word multiframe fails about one restart in five.
     - serious
     - 64-word multiframe, pointers zero at every marker, release only with
       every lane's synchronized pointer in the window, else at the next
       multiframe.
     - bench ``restarts`` (reset release swept over a multiframe);
       ``murphi`` alignment model
   * - DR-5
     - The release window ignored the pointer synchronization lag.
     - serious
     - Window derived from both synchronizer depths and the lane phase
       (plan, section Release window).
     - bench ``window``
   * - DR-6
     - A band set needs 160 to 270 bits; applied from successive reads its
       fields change in different cycles.
     - serious
     - Eight words per band, prefetched into staging registers; the NCO word
       applies at the boundary and the loop fields when the first new-carrier
       sample reaches the loop.
     - bench ``band_switch``
   * - DR-7
     - Swapping active and shadow loses updates.
     - serious
     - Copy-back after every swap; store accesses wait for it.
     - bench ``config``
   * - DR-8
     - Table access has no free cycle while the NCO runs; a 32-bit write
       would clobber half of a 64-bit store word.
     - serious
     - Table access only with the NCO stopped, else ERROR; store words
       written from two AHB writes, the lower half held.
     - bench ``config``
   * - DR-9
     - A toggle handshake replays or loses writes when one side alone is
       reset.
     - serious
     - Four-phase handshake; either reset returns both ends to idle; ERROR
       while the core is in reset and until the handshake is idle.
     - bench ``bridge``; ``murphi`` bridge model
   * - DR-10
     - A synchronizer on ``hresetn`` drops a transfer in the first cycle
       after reset; a marker just after a lane reset is lost.
     - serious
     - ``hresetn`` used directly; exact first cycles stated in the
       interface document.
     - bench ``resets``
   * - DR-11
     - The lower arm cannot hold the tables, the mixers and the modulator.
     - serious
     - Lower arm holds the tables and the modulator; mixers just north of the
       notch line.
     - floorplan region densities after global placement, held in CI
   * - DR-12
     - A stock tree from the notch to the north band reached 480 ps; a
       separate macro tree spread by 165 ps.
     - moderate
     - Macro clock pins on the register tree, upper-metal trunk, 300 ps
       budget.
     - clock tree measurement on the clock-tree database
   * - DR-13
     - The locked cell ceiling is twice the estimate.
     - moderate
     - No change; the first synthesis reports cells per unit with the
       chosen tap count.
     - run record of the first synthesis

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 14

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R2-1
     - Judged on the lagging side, an underflow by a drifting lane is never
       seen: the core reads a word just before it is written and the lane
       sees the read pointer too late.
     - serious
     - Underflow is judged in the core against the synchronized write
       pointer, overflow in the lane against the synchronized read pointer;
       the window is narrowed by both lags.
     - bench ``lane_errors``; ``murphi`` alignment model
   * - R2-2
     - A lane reset after release, in the second half of a multiframe, sends
       stale samples with no error.
     - serious
     - Each lane's aligned flag crosses to the core beside its pointer; its
       fall after release is an error that forces the idle code.
     - bench ``lane_errors``
   * - R2-3
     - A core reset alone can make a half-edited coefficient table active.
     - serious
     - After a core reset the store is invalid and nothing is released until
       a swap of a completely rewritten shadow.
     - bench ``config``
   * - R2-4
     - After a core reset the lanes can be released before a strobe has
       aligned the multiframe counter.
     - serious
     - Release waits for a strobe after every core reset.
     - bench ``strobe``
   * - R2-5
     - The quantizer needs all eight code terms of the previous cycle and the
       state term, not four inputs.
     - serious
     - All code terms are kept: sixteen near taps on the previous cycle's
       error digits and seven far taps computed a cycle ahead, summed in one
       carry-save tree. The resulting shaping has two zeros in the signal
       band and the notch; fourth order is open (signoff pending list).
     - modulator placed alone (run record ``modulator-alone``); full
       placement (run record ``first-placement``)
   * - R2-6
     - A pointer that jumps at a restart changes several Gray bits at once.
     - serious
     - A valid flag beside each pointer falls before a jump and rises after
       the new value has settled; the receiver ignores the pointer while it
       is low.
     - ``murphi`` alignment model; bench ``restarts``

Review of the fourth-order loop
-------------------------------

The loop with far taps two to four cycles back and the band set of six bands
of 20 words were reviewed before their RTL was written, from the
requirements and the plan alone.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 14

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R3-1
     - The notch of band 5 (carrier 0.20, notch -0.15) cannot reach -16.2 dB:
       the second digit passes the first-order comb unshaped at the notch,
       and that floor (0.054 of 1/12 against 1.77 for the band designed
       without a notch) caps the depth at -15.2 dB for any taps.
     - medium
     - A second comb tap two cycles back puts a zero of the second digit's
       transfer at the notch (``k_2``, formed in the lag-two far stage).
     - ``model`` sweep of the catalogue; bench ``bands``
   * - R3-2
     - The band table gave release 1.1's figures and two notch limits
       (-15 and -16.2 dB).
     - medium
     - Table regenerated from the adopted loop; one limit, -16.2 dB.
     - ``model`` sweep
   * - R3-3
     - For three groups after a switch, the new band's near taps meet the old
       band's far taps. The mixed feedback bound reaches 4.17 steps (band 7
       to 12), so a full-scale input could saturate the quantizer.
     - medium
     - The apply clears ``far``, ``p3`` and ``p4``; every later group uses a
       subset of the new band's taps.
     - ``model`` switch test; bench ``band_switch`` bit-exact
   * - R3-4
     - The interface said the loop fields take full effect at E(B+12), while
       the far pipeline still added old products for three groups.
     - medium
     - With R3-3 the interface states that the far part restarts at that
       group.
     - bench ``band_switch``
   * - R3-5
     - Far triples formed in the cycle put an adder in the far path (about
       835 ps against 862 ps); storing them was not counted.
     - medium
     - Far triples are stored at the band load; the far path has its own
       budget in the plan.
     - synthesis and placed trial (run record ``fourth-order-loop``)
   * - R3-6
     - One digit copy per far stage would load the end of the recursion with
       seven register groups instead of five.
     - medium
     - One far copy per source slot, buffered to the three stages off the
       recursion.
     - placed trial, loop path report (run record ``fourth-order-loop``)
   * - R3-7
     - Size and area were not recomputed; an estimate gives about 95,600
       cells and a bounding box near 36,700 um2.
     - medium
     - Synthesized; planned size and outline derived from the new netlist,
       limits past their ceiling listed as pending.
     - run record ``fourth-order-loop``
   * - R3-8
     - Cases name bands 13 and 9, which a six-band store cannot hold, and no
       mapping from the catalogue to the store is given.
     - medium
     - Any catalogue band can be written at any store place; cases name
       catalogue bands and the bench chooses places.
     - bench ``bands``, ``band_switch``, ``config``
   * - R3-9
     - The order was defined as the number of zeros of each ``G_j`` (16 to 19
       as polynomials), and a peak gain of 3.5 or less was claimed where four
       bands reach 3.52 to 3.64.
     - low
     - The order counts the zeros about the signal band and at the notch;
       the claim is on the feedback bound.
     - document
   * - R3-10
     - The bound text summed 64 taps where 16 feed a slot.
     - low
     - Corrected.
     - document
   * - R3-11
     - Stale figures: a 138-cycle copy, eight words, a 448-bit field bus, nine
       clock gates, 2,360 field flip-flops.
     - low
     - Corrected from the design and its synthesis.
     - document
