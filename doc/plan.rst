Samarkand-DSM plan
==================

Samarkand-DSM is one transmit path of a multiband RF-sampling transmitter. It
receives baseband I/Q over four serial lanes, each from its own PHY on its own
recovered clock, aligns the lanes so that the latency is the same after every
link restart, interpolates the stream by four, moves each of the four sample
slots to its carrier with a numerically controlled oscillator, and
noise-shapes the result with a fourth-order complex delta-sigma modulator into
four 4-bit I and Q codes per core cycle for the DAC. The chip places the block
twice. It is one flat level in ASAP7, ``samarkand_dsm``, of about 50,000
instances and 14 SRAM macros, clocked at 1.125 GHz.

The ports, the register map and the behaviour seen from outside are specified
in the interface document. This plan gives the structure behind them: units,
number formats, the alignment scheme, the arithmetic of each unit, the
modulator loop, the floorplan and clocking, and the sizes and margins that the
implementation is held to.

Data flow and units
-------------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - function
   * - lane receiver, x4
     - ``lane_receiver``
     - ``rxN_clk``
     - registers lane words, checks framing, finds the marker, writes the
       elastic buffer, keeps the Gray write pointer, judges overflow
   * - elastic buffer, x4
     - ``elastic_buffer``
     - ``rxN_clk`` / ``core_clk``
     - one ``fakeregfile_32x46`` per lane, 32 lane words
   * - lane alignment
     - ``lane_alignment``
     - ``core_clk``
     - multiframe counter, release of all four lanes at the release point,
       buffer reads, Gray read pointers, judges underflow
   * - sample assembler
     - ``sample_assembler``
     - ``core_clk``
     - one word from each lane every fourth cycle into one complex sample per
       cycle
   * - first half-band interpolator
     - ``halfband_first``
     - ``core_clk``
     - 23 taps (23 to 47 in steps of 4), one sample in and two out per cycle
   * - second half-band interpolator
     - ``halfband_second``
     - ``core_clk``
     - 15 taps, two samples in and four out per cycle
   * - NCO and mixer, x4 slots
     - ``nco_mixer``
     - ``core_clk``
     - per-slot phase, sine and cosine from two table copies with linear
       interpolation, complex multiply
   * - modulator
     - ``modulator``
     - ``core_clk``
     - fourth-order complex delta-sigma loop unrolled over four slots
   * - coefficient store
     - ``coefficient_store``
     - ``core_clk``
     - two ``fakeram7_128x64`` (active and shadow), swap with copy-back, band
       prefetch and switch at a multiframe boundary
   * - core registers
     - ``core_config``
     - ``core_clk``
     - release point, oscillator run, band request, store commands, access
       to the store and the tables
   * - AHB-Lite slave and registers
     - ``ahb_slave``
     - ``hclk``
     - 32-bit AHB-Lite, control and status registers, interrupt
   * - configuration bridge
     - ``config_bridge_core``
     - ``hclk`` / ``core_clk``
     - four-phase handshake carrying AHB accesses to core-domain storage

Lane k carries samples 4n+k, so the four lanes at 281.25 MHz carry exactly one
sample per core cycle and the buffers have no rate slack. The lanes are
frequency-locked to the core and of unknown phase, so every crossing is
treated as asynchronous.

Latency
-------

.. list-table::
   :header-rows: 1

   * - stage, from the release
     - cycles
   * - buffer read and register
     - 2
   * - sample assembler
     - 4
   * - first half-band interpolator
     - 6
   * - second half-band interpolator
     - 5
   * - NCO and mixer
     - 6
   * - modulator input and state terms
     - 4
   * - modulator loop and output register
     - 2
   * - total (the specification's limit is 56)
     - 29

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup / hold uncertainty
     - enters
   * - ``core_clk``
     - 888.889 ps (1.125 GHz)
     - 27 / 8 ps
     - inner corner of the notch
   * - ``rx0_clk`` to ``rx3_clk``
     - 3555.556 ps (281.25 MHz)
     - 100 / 8 ps
     - north edge, above lane N
   * - ``hclk``
     - 2500 ps (400 MHz)
     - 75 / 8 ps
     - west edge

The six clocks are asynchronous to each other. Each crossing is a named bus
with a maximum delay of 700 ps, measured without clock latency, and no hold
check. The core and lane trees are held to 80 ps of skew and 350 ps of
insertion delay; the core tree is budgeted at 300 ps.

.. list-table::
   :header-rows: 1

   * - mode
     - constraints
     - case analysis
     - clocks
   * - ``func``
     - ``constraints/func.sdc``
     - ``scan_mode`` 0, ``scan_en`` 0
     - as above
   * - ``shift``
     - ``constraints/shift.sdc``
     - ``scan_mode`` 1, ``scan_en`` 1
     - every clock pin at 10 ns

Each domain has its own active-low reset. ``core_rst_n`` and ``rxN_rst_n``
are asserted asynchronously and released through a two-stage synchronizer in
their domain. ``hresetn`` is released on an ``hclk`` edge by the fabric, so
the AHB slave uses it directly as a synchronous reset. Flip-flops take their
domain's reset synchronously, because no ASAP7 scan flip-flop has an
asynchronous reset, and only control state is reset.

.. include:: plan/alignment.rst

.. include:: plan/datapath.rst

.. include:: plan/modulator.rst

.. include:: plan/configuration.rst

.. include:: plan/implementation.rst

.. include:: plan/backend.rst
