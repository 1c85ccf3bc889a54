Scan shift and reset checks
===========================

Samarkand-DSM has sixteen scan chains of ``SDFHx1`` flip-flops, stitched by
the flow after global placement, and six clock domains that leave reset
independently. Sign-off neither traces the chains nor simulates in four
states, so two scripts of the project cover these points. Both simulate in
Icarus Verilog with the kit's own cell models and the macro models in
``tb/macros/``.

The kit ships its cell models for RVT only. ``scripts/cell_models.sh``
writes a copy of each model file for every flavour in use (L, R and SL) into
``build/dft/cells/``, with only the cell names changed, because the flavours
differ in timing and not in function. The models are simulated without
delays, so neither check says anything about timing.

Scan shift
----------

``scripts/scan_shift.sh DATABASE [CHAIN_REPORT]`` takes a stitched database
(``3_1_global.odb`` or any later stage), writes its netlist with
``write_verilog`` and simulates the netlist in shift mode with the bench
``tests/scan/scan_shift_tb.sv``. ``tests/scan/write_netlist.tcl`` writes the
netlist and walks every chain in the database from its ``scan_out`` back to
a ``scan_in``, through buffers, inverters and each flip-flop from ``QN`` to
``SI``. The walk gives the chain's clock port, its number of inverters and
where it starts.

The expected length of each chain is the one in the flow's chain report
(``build/flow/scan_chains.txt``) when the report is given, so that the
simulation checks the netlist against what the flow meant to build. Without
the report the walked length is used. A missing or empty report, a chain
missing from it, a chain without flip-flops or a chain whose clock cannot be
found fails the check before any simulation.

Stimulus
~~~~~~~~

``scan_mode`` and ``scan_en`` are 1, every reset is held high and every other
input is 0. Each of the six clock ports runs at 10 ns, the plan's shift
clock, with its own phase (1.3 ns apart). Each chain receives its own PRBS31
sequence, one bit before every rising edge of its clock. The sequence is 64
bits longer than the longest chain, and shifting continues until its last bit
has left the longest chain, which makes 1,567 shift cycles for chains of 752.

Checks
~~~~~~

Every ``SDFHx1`` drives only ``QN``, so each flip-flop inverts the shifted
value. After rising edge ``n``, ``scan_out`` must therefore carry the bit
presented before edge ``n - L + 1``, inverted once for each flip-flop and
each inverter on the chain (``L`` is the chain's length). It is sampled on
every falling edge once ``L`` edges have passed, and an X or Z is a mismatch.
A chain passes when every sampled bit matches. Because the sequence is
pseudo-random, a chain one flip-flop longer or shorter than expected fails
on about half of its bits. The bench prints one line per chain and
``scan shift: PASS`` or ``FAIL``, and the script exits non-zero on any
failure.

Not checked: capture (``scan_en`` 0), the functional paths, shift timing,
the ten reset synchronizer flip-flops that are not on a chain, and whether
every scan flip-flop belongs to a chain. The last is held by the floorplan
check, which also traces the chains. That check fails as well when a chain
ends on the first stage of a crossing, found by structure as the plan defines
it (section Scan), and its planted faults include chain 5 stitched again to
end on a status synchronizer's first stage.

Reset check
-----------

``scripts/reset_xcheck.sh`` simulates the design from a state in which every
register and memory bit is unknown, with the bench
``tests/reset/reset_xcheck_tb.sv``. With no argument it runs the RTL of
``design.json``, and with ``--netlist FILE`` the synthesized netlist
(``build/flow/1_synth.v``) with the kit's cell models.

Icarus 13 cannot elaborate two statements of the RTL
(``rtl/lane_alignment.sv`` line 73 and ``rtl/sample_assembler.sv`` line 22,
nonblocking writes to a variable-indexed element of a packed array). The RTL
is therefore read by the synthesis front end (``read_slang`` in Yosys) and
written back as Verilog after ``proc`` alone, with the macros and the clock
gate cell left as instances. An ``if`` then becomes a multiplexer, which
gives X where its condition is X and the branches differ, so this run is
more pessimistic than an event simulation of the source. A ``case`` whose
selector is unknown still takes its default branch, as in the source.

Stimulus
~~~~~~~~

The functional clocks run from time 0: ``core_clk`` at 889 ps, the four lane
clocks at 3,556 ps and ``hclk`` at 2.5 ns, each with its own phase. All
resets are asserted at time 0, and the lanes' valid and data, the frame
strobe and the scan inputs are held at 0 throughout. After 40 ns the resets
are released in this order.

#. ``hresetn`` just after a rising edge of ``hclk``, with a read of ``ID``
   presented in that same cycle. Then ``CTRL``, ``STATUS`` and ``STATE`` are
   read, a read of ``RELEASE`` must get ERROR while the core is in reset, and
   ``CTRL.irq_enable`` is set, so that ``irq`` follows the status flags.
#. ``core_rst_n``, away from any clock edge. The ``hclk`` registers and the
   four core registers (``RELEASE``, ``NCO``, ``BAND``, ``STORE``) are read.
   A core register read is repeated, up to 20 times, while it gets ERROR.
#. ``rx0_rst_n`` to ``rx3_rst_n``, one after the other, then the ``hclk``
   registers again.

Each reset is then applied alone with the others released: ``core_rst_n`` for
20 ns, each lane reset for 15 ns and ``hresetn`` for four ``hclk`` cycles,
each followed by reads. The run covers 719 ns.

Checks
~~~~~~

Each output is sampled on every falling edge of its clock, from the cycle
that ends on the domain's first rising edge out of reset (the interface
document, section Resets) to the end of the run, including the later resets.
An X or Z in any bit is a failure.

.. list-table::
   :header-rows: 1

   * - outputs
     - sampled
     - from
   * - ``hreadyout``, ``hresp``, ``irq``
     - every falling edge of ``hclk``
     - the cycle that ends on the first rising edge with ``hresetn`` high
   * - ``dac_i``, ``dac_q``
     - every falling edge of ``core_clk``
     - the cycle that ends on the third rising edge after ``core_rst_n`` rises
   * - ``hrdata``
     - the last cycle of every read with an OKAY response
     - the first read

The bench fails as well when a transfer gets no response within 400 cycles,
when a core register never answers OKAY, or when the read of ``RELEASE``
with the core in reset is not an ERROR. It prints a table of the outputs and
``reset xcheck: PASS`` or ``FAIL``.

Not checked: the coefficient store and sine table contents, which are not
reset, and reads of ``COEF`` and ``TABLE``; lane words and the frame strobe;
``scan_out``; outputs during the first reset, before a domain has left it.

Bad inputs
----------

Each script is shown to fail on an input with one planted fault.

.. list-table::
   :header-rows: 1

   * - runner
     - fault
     - required result
   * - ``tests/scan/run_cut_chain.sh``
     - ``tests/scan/cut_chain.tcl`` leaves the ``SI`` of the middle
       flip-flop of chain 7 open, in a copy of the database
     - chain 7 fails, the other fifteen pass, the script exits non-zero
   * - ``tests/reset/run_missing_reset.sh``
     - ``tests/reset/status_register_no_reset.sv``, a copy of
       ``rtl/status_register.sv`` whose sticky flags have no reset,
       replaces the original
     - ``irq`` and ``hrdata`` fail, the script exits non-zero

A runner prints ``MISS`` and exits non-zero when the script does not fail in
exactly that way.

Results
-------

The reset check ran on the RTL of this checkout and on its synthesized
netlist. The scan check ran on the databases of the global placement and the
timing repair of that netlist, with the chain report of the same run. The cut chain and the wrong lengths were tried on
an earlier global placement, whose core chains held 733 flip-flops each.

.. list-table::
   :header-rows: 1

   * - command
     - input
     - result
     - time
   * - ``scripts/reset_xcheck.sh``
     - RTL
     - PASS: 271 ``hclk`` and 706 ``core_clk`` samples, 35 reads, none
       unknown
     - 3 s elaboration, 2 s compile, 2 s simulation
   * - ``scripts/reset_xcheck.sh --netlist build/flow/1_synth.v``
     - synthesized netlist
     - PASS, with the same samples and reads
     - 10 s compile, 12 s simulation
   * - ``tests/reset/run_missing_reset.sh``
     - RTL, status flags without reset
     - FAIL as required: ``irq`` unknown in 188 samples, ``hrdata`` in 5
       reads
     - 8 s
   * - ``scripts/scan_shift.sh build/flow/3_1_global.odb build/flow/scan_chains.txt``
     - stitched database after global placement
     - PASS: chains 0 to 3 of 83, 4 and 5 of 89 and 90, 6 to 15 of 751 or
       752 flip-flops, every bit matched
     - 2 s netlist, 12 s compile, 419 s simulation
   * - ``make scan-shift`` (``build/flow/3_place.odb``)
     - after timing repair
     - PASS, with the same chains
     - 2 s netlist, 10 s compile, 360 s simulation
   * - ``tests/scan/run_cut_chain.sh``
     - earlier database, chain 7 cut at flip-flop 367 of 733
     - FAIL as required: chain 7 mismatched on all 797 bits, the other
       fifteen passed
     - 504 s
   * - the simulation with chain 6 given as 732 and chain 7 as 734
     - earlier database, wrong expected lengths
     - FAIL on chains 6 and 7 alone (392 of 800 and 362 of 798 bits)
     - 533 s

The stitch first tested only the cell that drives a flip-flop's ``D``
directly. Behind every ``QN`` there is an inverter, so the test found no
first stage, and chain 5 ended on ``u_ahb.u_status.u_status_sync.stage[8]``,
which sign-off's crossing check failed after layout. With the structural test
the stitch of the same global placement keeps all 170 first stages away from
the chain ends (chain 5 now ends on a second stage). Its database passed the
scan shift with chains of 83, 89, 90 and 752 or 753 flip-flops, every bit
matched, in 239 s of simulation.

The placed database of an earlier flow run, whose stitch had moved each
``scan_out`` port onto its chain's net, failed on all sixteen chains. Its old
port buffers, still fed by the tie-low cells, drove nets named after the
ports, so ``write_verilog`` gave each ``scan_out`` a second driver and the
port read X whenever the chain gave 1. The stitch now feeds the port buffer
from the chain, and the later databases above have a single driver on every
``scan_out``.

The scan simulation is the longest of these. Icarus runs on one core, and
every shift cycle toggles the logic behind each flip-flop.

Running
-------

``mk/dft.mk`` holds the targets. ``SCAN_DB`` names the database (by default
``build/flow/3_place.odb``), ``SCAN_CHAINS`` the flow's chain report and
``RESET_NETLIST`` the synthesized netlist. For sign-off ``SCAN_DB`` names the
final database. Every output goes to ``build/dft/``.

.. list-table::
   :header-rows: 1

   * - target
     - runs
   * - ``scan-shift``
     - the scan shift simulation of ``SCAN_DB``
   * - ``scan-shift-cut``
     - the cut chain runner on ``SCAN_DB``
   * - ``reset-xcheck``
     - the reset check on the RTL and on ``RESET_NETLIST``
   * - ``reset-xcheck-bad``
     - the missing reset runner
   * - ``dft-checks``
     - all four, each to its end
