Register names through synthesis
================================

Sign-off's ``rtl`` check on the second full pass (commit 63537c9) left 1,140
of 8,163 registers' next states unproved, with 144 RTL registers and 81
netlist registers unpaired. Each unpaired register leaves every register that
reads it unprovable, so a few merges spread over whole units.

Cause
-----

Two Yosys steps of the stock synthesis script account for every group:

* Flip-flops with the same inputs are merged within a module: the first
  interpolator's last delay stage with its delayed output, the low and sign
  bits of the modulator's taps with those of its triples (64 flops), the
  mixer's top control bits, the AHB slave's write index with its address bits,
  and the alignment's run flag with its release flag. The two registers that
  the check reported as different (``link_enable`` and
  ``u_assembler.phase``) read such a merged register, which the check then
  took as a free input.
* State machines are re-encoded: the configuration unit's access state (3 to
  4 bits, one-hot) and target (3 to 6 bits) and both bridges' states.

The register arrays of the interpolator branches were also named per bit of a
flattened array rather than per word, which left their sums undecided.

Fix
---

``flow/synth_canonicalize.tcl`` maps the register arrays to flip-flops as the
RTL reads them and marks every flip-flop ``keep``; ``flow/synth.tcl`` runs the
stock script with ``synth -nofsm`` and takes the mark off just before the
flip-flops are mapped, so that flops nothing reads are still removed.

Result
------

The check was run with ``--only rtl`` on a database of the synthesized netlist
after the floorplan stage (no scan chains, functional mode only), from a copy
of the configuration that differs only in its ``synth`` and ``odb`` files.

.. list-table::
   :header-rows: 1

   * - run
     - registers
     - proved
     - unmatched
     - undecided
     - differs
     - RTL only
     - netlist only
     - verdict
   * - second full pass, routed (35 taps)
     - 8,163
     - 6,597
     - 1,138
     - 426
     - 2
     - 144
     - 81
     - fail
   * - 23 taps, stock settings, floorplan
     - 7,719
     - 6,376
     - 1,137
     - 204
     - 2
     - 144
     - 25
     - fail
   * - 23 taps, names kept, floorplan
     - 7,790
     - 7,612
     - 0
     - 178
     - 0
     - 16
     - 0
     - pass

The 178 undecided registers are adder-tree bits that rest on the check's 64
random runs of 20,000 cycles, which found no difference. The 16 RTL-only
registers are the two constant-zero low bits of each mixer slot's partial
product rows, which synthesis removes. The settings add 98 flip-flops and 293
cells (74,778 against 74,485, 0.3% of the cell area); the slack at the slow
corner before placement, with ideal clocks, went from -40.4 to +15.0 ps. The
routed block with these settings is judged in the closure run.
