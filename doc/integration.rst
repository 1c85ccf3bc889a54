Samarkand-DSM integration
=========================

Samarkand-DSM is one transmit path of the chip's RF-sampling transmitter, and
the chip places it twice. Each instance is the same flat hard block,
``samarkand_dsm``, in ASAP7. It takes four serial lanes of baseband I/Q on
their own recovered clocks, AHB-Lite on the fabric clock and a frame strobe on
the core clock, and drives four 4-bit I and Q codes per 1.125 GHz core cycle
to the DAC serializer beside it. The ports and registers are specified in the
interface document and the structure behind them in the plan.

Outline
-------

The block is an L, its bounding box less the southeast third of its width and
height, where the DAC serializer and clock divider sit. With the bounding box
``W`` x ``H`` and the notch ``Wn`` x ``Hn``, the die is a polygon with the
corners (0, 0), (W - Wn, 0), (W - Wn, Hn), (W, Hn), (W, H) and (0, H) in the
block's own coordinates. The inner corner of the notch is (W - Wn, Hn).

The floorplan stage sizes the L from the synthesized netlist of each run, so
the outline follows the netlist. The area to place is the standard cells, the
growth of every flip-flop into its ``SDFHx1`` scan twin and the 14 macros. The
core keeps a margin of 1.08 um inside every edge, the notch's included, and
the L is sized so that this area fills 53% of the core. The aspect ratio is
``W / H = 190 / 145``, the height is rounded to rows (0.27 um) and the width
to sites (0.054 um), and the notch is a third of each, rounded the same way
(plan, section Floorplan). The present RTL, with the first interpolator at
23 taps, gives a die of about 200.2 x 152.8 um less a notch of about
66.7 x 51.0 um. The release run's record gives the exact figures, and the
``SIZE`` of the release LEF is the bounding box.

The abstract is written by ``write_abstract_lef -bloat_occupied_layers``,
which obstructs every layer over the whole bounding box, from the device
layers to M9 and ``Pad``. ``flow/views.tcl`` then cuts each of those
obstructions back to the two boxes of the L, so the notch is free in the
abstract as in the layout, and the DAC code and core clock pins on the
notch's edges can be reached from the notch.

Orientation
-----------

The block may be placed in the four orientations that keep the kit's routing
directions: ``R0``, ``MY``, ``MX`` and ``R180`` (``N``, ``FN``, ``FS`` and
``S`` in DEF). A rotation by 90 degrees is not allowed, because the M4 and M5
pins and the M9 supply straps would then run across their layers' preferred
directions and across the chip's M9 grid. Mirroring changes no length, so the
timing, the parasitics and the Liberty model hold in every allowed
orientation. It moves the notch, the pin edges and the clock root as follows.

.. list-table::
   :header-rows: 1

   * - orientation
     - notch
     - lane pins
     - AHB-Lite, strobe and test pins
     - DAC code pins
     - ``core_clk`` and ``core_rst_n``
   * - ``R0``
     - southeast
     - north edge, lane 0 westmost
     - west edge, test pins at the south end
     - west edge of the notch, slot 0 southmost
     - top edge of the notch, 1 and 2 um east of the inner corner
   * - ``MY``
     - southwest
     - north edge, lane 0 eastmost
     - east edge, test pins at the south end
     - east edge of the notch, slot 0 southmost
     - top edge of the notch, 1 and 2 um west of the inner corner
   * - ``MX``
     - northeast
     - south edge, lane 0 westmost
     - west edge, test pins at the north end
     - west edge of the notch, slot 0 northmost
     - bottom edge of the notch, 1 and 2 um east of the inner corner
   * - ``R180``
     - northwest
     - south edge, lane 0 eastmost
     - east edge, test pins at the north end
     - east edge of the notch, slot 0 northmost
     - bottom edge of the notch, 1 and 2 um west of the inner corner

In every orientation the DAC code pins and the core clock pin face into the
notch, and the core clock tree is rooted at the notch's inner corner, so a
serializer placed in the notch sits beside both. Each instance must face its
own serializer. Both instances read ``ID`` as 0x53444D31, so software tells
them apart by their AHB-Lite base addresses.

Pins
----

Every signal pin is a rectangle of 0.024 x 0.192 um on a 48 nm track (offset
12 nm), wholly inside the die with one end on its edge. Pins on horizontal
edges are on M5 and pins on vertical edges on M4. The order below runs from
west to east along horizontal edges and from south to north along vertical
ones, in ``R0``.

.. list-table::
   :header-rows: 1

   * - interface
     - ports in order
     - clock
     - edge
     - layer
     - span
   * - lane N (N = 0 to 3)
     - ``rxN_rst_n``, ``rxN_valid``, ``rxN_data[0]`` to ``[22]``,
       ``rxN_clk``, ``rxN_data[23]`` to ``[45]``
     - ``rxN_clk``
     - north, lane 0 westmost
     - M5
     - the Nth quarter of the die width, 2 um in from each end of it, evenly
       spread, so the clock lies within a pin pitch of the quarter's centre,
       above its lane's elastic buffer
   * - test
     - ``scan_mode``, ``scan_en``, ``scan_in[0]`` to ``[15]``,
       ``scan_out[0]`` to ``[15]``
     - every clock
     - west
     - M4
     - 0.384 um apart from about 43.6 um above the south edge, 0.5 um above the
       sine tables
   * - frame strobe and AHB-Lite
     - ``frame_strobe``, ``hclk``, ``hresetn``, ``hsel``, ``htrans``,
       ``hwrite``, ``hsize``, ``hburst``, ``hprot``, ``hready``, ``haddr``,
       ``hwdata``, ``hrdata``, ``hreadyout``, ``hresp``, ``irq``, each bus
       from bit 0
     - ``hclk`` (``frame_strobe``: ``core_clk``)
     - west
     - M4
     - evenly from 2 um above the last test pin to 1 um below the core's top
       edge
   * - DAC codes
     - for each slot ``s`` from 0, ``dac_i[4s]`` to ``[4s+3]``, then
       ``dac_q[4s]`` to ``[4s+3]``
     - ``core_clk``
     - west edge of the notch
     - M4
     - evenly from 3 um above the south edge to 6 um below the inner corner
   * - core clock and reset
     - ``core_clk``, ``core_rst_n``
     - ``core_clk``
     - top edge of the notch
     - M5
     - 1 um and 2 um east of the inner corner
   * - supplies
     - ``VDD``, ``VSS``
     -
     - over the L
     - M9
     - straps, see Supplies

There are 365 signal pins: 49 for each lane, 34 for test, 101 for the strobe
and AHB-Lite, 32 for the codes and the two at the inner corner. The east edge
and the south edge carry none. ``flow/pins.tcl`` places them by name, and the
release LEF gives each pin's rectangle.

Supplies
--------

The block's supply pins are its M9 straps, drawn over it at the chip grid's
pitch so that the chip's M9 continues on them. In ``R0`` the straps are
2.0 um wide and 10 um apart, alternating between the rails from ``VSS``
centred 5.08 um east of the west edge, so ``VSS`` straps are centred at
5.08 + 20k um and ``VDD`` straps at 15.08 + 20k um. They run from about 1 um
inside the south edge, or above the notch line east of the notch, to about
1 um inside the north edge. The block also draws the chip grid's M8 straps
under them, 2.0 um wide and 5 um apart, alternating between the rails, so
that each rail has an M8 strap every 10 um: half the M9 straps carry no bump,
and their current reaches a bumped strap along M8 (plan, section Power grid).
The chip must place each instance so that every M9 strap lies on a chip strap
of the same rail, and continue its M8 and M9 over the block at these widths
and pitches. In ``MY`` and
``R180`` the straps count from the east edge instead, so the offset of the
placement against the chip's 20 um grid changes by the die width modulo
20 um.

Bumps
~~~~~

The static drop is judged at SS from feed points at the chip's bumps as they
land on the block (plan, section Power grid). Bump rows stand 20 um apart,
centred over the height on which a 16 um pad lands wholly on an M9 strap.
Counting the M9 straps from index 0 at the west edge, row ``m`` has a bump on
each strap whose index is ``4m`` or ``4m + 5``, modulo 8. Each rail therefore
has a bump every 80 um along a row, its rows staggered by 40 um, and a bump
every 40 um along each bumped strap, which is the density of a 40 um array of
each rail. A pad joins its strap over its whole width, so each bump is fed at
three points along its strap, 7 um apart.

``scripts/bump_sources.tcl`` derives the feed points from the grid database.
The exact list is the generated ``[power]`` block at the end of
``signoff/samarkand_dsm.toml``: ``sources.VDD`` and ``sources.VSS``, three
entries of ``["M9", x, y]`` per bump, in um in the ``R0`` coordinates of the
block with the origin at the die's southwest corner. ``make power-sources``
derives the list again from the grid and fails when the configuration
differs, so the release run's configuration holds the list for the release
outline. The rows are centred on the straps' height, so their number and
place follow the outline.

Drop budget
~~~~~~~~~~~

The specification's limit is a static drop of 3% on each rail, and in a
hierarchy the drops of the levels add. The block was held to the whole 3%,
measured from its feed points to its cells with the macros counted at the
specification's 1.2 mW per sine table, 0.3 mW per coefficient macro and
0.4 mW per elastic buffer. The block's share on each rail is its sign-off
``ir`` figure, and the release run's record gives it. The chip has 3% less
that figure, on the same rail, for everything between its supply and the
block's M9 feed points: package, bumps and any chip metal on the way.

The release run (run record "Release run 1.1", commit bb0bdbf) measured
2.22% on ``VDD``, at an elastic buffer on the north edge, and 2.46% on
``VSS``, at the lower coefficient macro above the notch. The chip therefore
has 0.78% of ``VDD`` and 0.54% of ``VSS`` for everything between its supply
and the block's M9 feed points. Release 1.0, with the coefficient macros on
the west edge, had measured 2.04% and 2.23%. With the
chip grid's earlier straps (1.6 um on both layers, 20 um apart) the closure
run had measured 4.63% and 4.01% (run record "Closure run").

The figure holds only with bumps at these places. Where the chip's bump array
lands elsewhere on an instance, for example the same array over a mirrored
instance, the drop must be judged again with the chip's own bump points as
feed points.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - enters (``R0``)
     - tree
   * - ``core_clk``
     - the DAC clock divider, sample rate / 4
     - 888.889 ps (1.125 GHz)
     - top edge of the notch, 1 um east of the inner corner
     - rooted by a ``BUFx24`` at the pin, with a trunk to the north band,
       budgeted at 300 ps of insertion within the 350 ps limit, 80 ps of
       skew
   * - ``rx0_clk`` to ``rx3_clk``
     - the recovered clock of lane N's PHY
     - 3555.556 ps (281.25 MHz)
     - north edge, within lane N's quarter
     - within the lane's quarter, 350 ps of insertion and 80 ps of skew at
       most
   * - ``hclk``
     - the fabric
     - 2500 ps (400 MHz)
     - west edge, second pin of the AHB-Lite group
     - no limit

The six clocks are asynchronous to each other. The release run's clock tree
report gives each tree's insertion delay and skew. The Liberty model carries
each tree's insertion delay on its clock pin (``max_clock_tree_path`` and
``min_clock_tree_path``), and every arc counts from the clock pin.

The serializer captures the codes on the divider's clock, so the codes are
timed from the edge at the block's ``core_clk`` pin, and the core tree lies
inside their path. Of the period, 888.9 - 27 - 310 = 551.9 ps remain for the
tree's insertion delay, the output register's clock-to-output and the path to
the pin (plan, section Clock tree plan). The chip must bring the same divider
edge to the block's ``core_clk`` pin and to the serializer's flip-flops. Any
skew between the two is the chip's and comes out of the 310 ps outside the
block on setup and out of the 0 ps on hold.

Every input, clock pins included, is timed with a ``BUFx4_ASAP7_75t_R``
driving it, and every output with a 10 fF load. A weaker driver, a slower
clock edge or a heavier load must be timed again at the chip.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - kind
     - first cycle out of reset
   * - ``core_rst_n``
     - asserted asynchronously, released through a two-flop synchronizer on
       ``core_clk``
     - the third rising edge of ``core_clk`` after ``core_rst_n`` rises
   * - ``rxN_rst_n``
     - asserted asynchronously, released through a two-flop synchronizer on
       ``rxN_clk``
     - the third rising edge of ``rxN_clk`` after ``rxN_rst_n`` rises
   * - ``hresetn``
     - synchronous, released on an ``hclk`` edge by the fabric as AMBA
       requires, timed as an AHB-Lite input
     - the first rising edge of ``hclk`` with ``hresetn`` high

The functional flip-flops take their domain's reset synchronously, because no
ASAP7 scan flip-flop has an asynchronous reset. A domain is therefore reset
only by edges of its own clock, and its clock must run for at least the two
edges after the reset pin rises. The resets may be released in any order, and
each may be asserted alone at any time. The interface document states what
each does, in section Resets and its subsection Core reset alone. In short:

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
     - software afterwards
   * - ``core_rst_n``
     - The codes are idle from the 29th core edge after the fall until the
       next release. Core registers and band control return to their reset
       values, the store turns invalid and the memories keep their contents.
       Accesses to core registers get ERROR while the core is in reset and
       until the bridge is idle again. The lanes keep writing and judge no
       error.
     - Rewrites ``RELEASE.point`` if another point is used, writes all 128
       ``COEF`` words, swaps, requests a band, sets ``NCO.run`` and repeats
       every write that got ERROR. The link is released again after the next
       strobe, at the same latency.
   * - ``rxN_rst_n``
     - Before the release the core waits for the lane. After it,
       ``STATUS.alignment_lost`` is set for lane N, the link stops and the
       codes are idle.
     - A link restart (``CTRL.link_enable`` written 0, then 1).
   * - ``hresetn``
     - The AHB-Lite slave and the ``hclk`` registers are reset,
       ``CTRL.link_enable`` clears and the link stops. Core registers and
       memories are kept. A transfer in the first cycle with ``hresetn``
       high is accepted.
     - Writes ``CTRL`` again.

No port accepts a transfer while the logic behind it is in reset: lane words
before the lane leaves reset are ignored, and so is a strobe before the core
does. After any reset the core releases the lanes only when
``CTRL.link_enable`` and ``NCO.run`` are 1, the store is valid, a band has
been switched in since the last core reset and a strobe has aligned the
multiframe counter (interface document, section Alignment and release). The
order of these steps is free.

Port budgets
------------

The budgets are the specification's. Each counts from the mean arrival of
its clock at the block's registers, except that the DAC codes count from the
``core_clk`` pin. A budget is the part of the period that lies outside the
block: lane data, for example, must reach its pin no later than 1,420 ps and
no earlier than 0 ps after the ``rxN_clk`` edge as the lane's registers see
it on average.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - functional mode, max and min
     - counted from
   * - ``rxN_data``, ``rxN_valid``
     - ``rxN_clk``
     - input 1,420 ps and 0 ps
     - mean arrival
   * - ``frame_strobe``
     - ``core_clk``
     - input 445 ps and 0 ps
     - mean arrival
   * - ``dac_i``, ``dac_q``
     - ``core_clk``
     - output 310 ps and 0 ps
     - the ``core_clk`` pin
   * - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hburst``, ``hprot``, ``hwdata``, ``hready``
     - ``hclk``
     - input 1,375 ps and 0 ps
     - mean arrival
   * - ``hrdata``, ``hreadyout``, ``hresp``, ``irq``
     - ``hclk``
     - output 1,375 ps and 0 ps
     - mean arrival
   * - ``core_rst_n``, ``rxN_rst_n``
     - none
     - 700 ps from the pin to its reset synchronizer, inside the block
     -
   * - ``scan_in``, ``scan_out``
     - their chain's clock
     - not timed
     -
   * - ``scan_mode``, ``scan_en``
     - none
     - held at 0
     -

In shift mode every port, the resets and scan ports included, is timed at
4,000 ps max and 0 ps min against the mean arrival of its own clock, which is
40% of the 10 ns shift period.

Conditions at the chip
----------------------

Every crossing inside the block is synchronized and bounded in its
constraints (section Timing exceptions). In a flat analysis the chip must
keep those bounds, which a clock group between the block's clocks would
remove. The chip must also hold the following, which the block cannot check.

- Lane N's data and valid are launched by its PHY on the same clock that the
  chip brings to ``rxN_clk``.
- Every lane clock is frequency-locked to ``core_clk`` / 4, because four
  lanes carry exactly one sample per core cycle and the buffers have no rate
  slack. The phase is free. After a release the window leaves at least
  1.4 core cycles of lane drift before overflow is judged and 2 before
  underflow is judged (plan, section Release window). A larger drift stops
  the link with an error.
- The four lanes' markers leave the transmitter at the same multiframe
  boundary and arrive with at most 24 words of skew. ``RELEASE.point``
  (0x60 after reset) must lie in the window that the marker capture times
  allow, which the plan derives in section Release window.
- ``frame_strobe`` is high for one core cycle, the cycle before each
  multiframe boundary, every 256 core cycles. A strobe at any other count
  realigns the counter and sets ``STATUS.strobe_slip`` while the link runs.
- The latency from the strobe-aligned boundary at which the transmitter sent
  a marker to that sample's code is ``RELEASE.point + 29`` core cycles in
  both instances. The two transmit paths are aligned to each other when
  their strobes mark corresponding core edges and they use the same release
  point.
- ``hresetn`` is released on an ``hclk`` edge. ``core_rst_n`` and
  ``rxN_rst_n`` may change at any time.
- ``scan_mode`` and ``scan_en`` are 0 in functional operation.

Timing exceptions
-----------------

Both modes read ``constraints/func.sdc``. ``constraints/shift.sdc`` sets
``scan_shift`` and reads it, so the mode changes only the periods, the port
budgets and the exceptions marked below. There is no multicycle path, clock
group or disabled arc. Each exception's reason stands as a comment beside it
in the file. The SDC of the hand-off is written by ``write_sdc`` and carries
no comments, so the table below is the reference for it.

.. list-table::
   :header-rows: 1

   * - exception
     - objects
     - modes
     - reason
   * - ``set_clock_uncertainty`` setup 27 ps, hold 8 ps
     - ``core_clk``
     - both
     - jitter and margin of the divider clock, the specification's figures,
       which it keeps in shift
   * - ``set_clock_uncertainty`` setup 100 ps, hold 8 ps
     - ``rx0_clk`` to ``rx3_clk``
     - both
     - jitter and margin of a recovered clock, the specification's figures
   * - ``set_clock_uncertainty`` setup 75 ps, hold 8 ps
     - ``hclk``
     - both
     - jitter and margin of the fabric clock, the specification's figures
   * - ``set_timing_derate`` 0.95 early, 1.05 late
     - every cell and net
     - both
     - the specification's 5% on-chip variation
   * - ``set_timing_derate`` 0.90 early, 1.10 late
     - the three macro types
     - both
     - the macros have a typical view only, so they take twice the cells'
       derate
   * - ``set_case_analysis`` on ``scan_mode``, 0 in func, 1 in shift
     - ``scan_mode``
     - both
     - 0 sends every reset through its synchronizer, 1 bypasses the
       synchronizers and hands the resets to the tester
   * - ``set_case_analysis`` on ``scan_en``, 0 in func, 1 in shift
     - ``scan_en``
     - both
     - 0 times every scan flip-flop from ``D``, 1 times the chains through
       ``SI`` with every clock gate open
   * - ``set_false_path -from``
     - ``scan_in*``
     - func
     - ``scan_in`` reaches only the ``SI`` pins, which ``scan_en`` 0
       ignores. Shift mode times it.
   * - ``set_false_path -to``
     - ``scan_out*``
     - func
     - ``scan_out`` follows the last flip-flop of its chain, which nothing
       outside samples in functional operation. Shift mode times it.
   * - ``set_max_delay 700 -ignore_clock_latency`` with
       ``set_false_path -hold``
     - ``core_rst_n`` to ``u_core_reset``, and ``rxN_rst_n`` to
       ``g_lane[N].u_lane_reset``
     - func
     - asserted asynchronously and released through the synchronizer, which
       the bound keeps close to the pin. In shift ``scan_mode`` bypasses the
       synchronizers and the pins are timed as tester inputs.
   * - the same
     - ``write_pointer_gray`` and ``write_pointer_valid`` of each lane to
       ``u_alignment/g_sync[N].u_write_*_sync``
     - both
     - Gray pointer with its valid flag, so one bit moves at a time
   * - the same
     - ``lane_error`` of each lane to
       ``u_alignment/g_sync[N].u_lane_error_sync``
     - both
     - a level, held until the lane sees the read pointer's valid flag fall
   * - the same
     - ``u_alignment/read_pointer_*`` to
       ``g_lane[N].u_receiver/u_read_*_sync``
     - both
     - Gray pointer with its valid flag, each lane's copy reaching only its
       own lane
   * - the same
     - lane valid flags, underflow, lost alignment, lane error seen, the
       deferred and strobe slip toggles, released, store valid and store busy
       to ``u_ahb/u_status/u_status_sync``
     - both
     - levels, each synchronized alone and read as a level. A toggle flips
       again only after the level that ``hclk`` has taken has come back to
       the core, so every toggle level is held until ``hclk`` has taken it
   * - the same
     - ``u_ahb/u_status/deferred_returned`` and ``slip_returned`` to
       ``u_alignment/u_returned_sync``
     - both
     - levels of the toggles' two-phase handshake
   * - the same
     - ``u_bridge/acknowledge``, ``u_bridge/idle`` and the core reset
       synchronizer to ``u_ahb/u_bridge/u_core_sync``
     - both
     - levels of the four-phase handshake
   * - the same
     - ``u_ahb/u_bridge/bridge_request`` to ``u_bridge/u_request_sync``
     - both
     - a level of the four-phase handshake
   * - the same
     - ``u_ahb/u_bridge/bridge_write*`` and ``bridge_address*`` to
       ``u_bridge/access_*``
     - both
     - held from before the request rises until the acknowledge is seen,
       and sampled only after the synchronized request
   * - the same
     - ``u_bridge/error*`` and ``u_bridge/read_data*`` to ``u_ahb``
     - both
     - held while the acknowledge is high and taken after it is
       synchronized
   * - the same
     - ``u_ahb/control[0]`` to ``u_alignment/u_link_enable_sync``
     - both
     - ``CTRL.link_enable``, a level

Every bound is the specification's 700 ps from launch to capture, counted
without clock latency, and hold is cut on the same paths because launch and
capture are unrelated. The release run's Gray bus table gives the pointer
buses' delays and the spread of their bits against the specification's
700 ps and 150 ps.

The clock tree, route and ECO stages lift the case analysis on ``scan_en``
and cut its paths, so that the scan inputs are repaired with the data
inputs, and cut the setup of ``scan_in`` while its hold is repaired as shift
mode times it (plan, section Timing in the flow). These settings live in the
stage scripts and reach neither sign-off nor the hand-off SDC.

Scan
----

In shift mode ``scan_mode`` and ``scan_en`` are 1 and every clock pin runs at
10 ns (100 MHz). The block has no clock multiplexer, so the chip must bring
the shift clock to each of the six clock pins in place of the divider, the
PHY clocks and the fabric clock. ``scan_mode`` bypasses the five reset
synchronizers, so the reset pins reach their domains directly and are timed
as tester inputs. The ten synchronizer flip-flops have an asynchronous clear
and are on no chain. Every clock gate is an ``ICGx1``, or the SLVT
``ICGx2`` that the clock tree stage puts in its place, and its ``SE`` is
``scan_en``, so every gated clock runs in shift.

.. list-table::
   :header-rows: 1

   * - chains
     - ``scan_in`` and ``scan_out`` bits
     - clock
     - flip-flops
   * - 0 to 3
     - 0 to 3
     - ``rx0_clk`` to ``rx3_clk``
     - lane N's receiver
   * - 4 and 5
     - 4 and 5
     - ``hclk``
     - the AHB-Lite slave and the bridge's ``hclk`` side
   * - 6 to 15
     - 6 to 15
     - ``core_clk``
     - the rest, in ten chains of equal length to within one flip-flop

Each chain holds flip-flops of one clock and one edge only. The flow
(``flow/scan_stitch.tcl``) orders each clock's flip-flops along 5.4 um bands
after global placement and keeps the first stages of crossings away from the
chain ends. Its chain report lists every chain in order with its length, and
the release run's record gives the lengths. ``SDFHx1`` has only ``QN``, so
each flip-flop inverts: ``scan_out`` carries the bit shifted in ``L`` edges
earlier, inverted once for every flip-flop and every inverter on the chain.
In functional operation ``scan_out`` follows the last flip-flop of its chain,
while the RTL drives it 0.

The scan shift simulation, with every reset held high, shifts a pseudo-random
sequence through every chain of the final database without delays (document
"Scan shift and reset checks", section Scan shift). Sign-off times shift mode
at the slow and fast corners. Capture is not simulated.

Gray pointer buses
------------------

Each lane crosses into the core on a Gray write pointer and back on a Gray
read pointer, each with its valid bit, seven bits a bus. The specification
bounds every such bus at 700 ps from launch to capture and 150 ps of spread
across its bits. The table below gives each bus's worst bit and its spread at
the slow and the fast corner on the release run's final database (run
record "Release run 1.1", commit bb0bdbf), with extracted parasitics and
propagated clocks. ``scripts/gray_bus_table.tcl`` writes it with ``make gray-bus`` (the
per-bit rows are in its text report), and the chip must keep the buses
within these bounds wherever it places the block.

.. include:: gray_bus_table.rst

Hand-off views
--------------

``make views`` writes the views into ``build/backend/views``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - covers
     - written by
   * - layout
     - ``samarkand_dsm.gds``
     - the routed and filled block
     - KLayout from the final DEF. The macros' cells are empty, because the
       kit has no layout for them.
   * - abstract
     - ``samarkand_dsm.lef``
     - bounding box, pins, the M8 and M9 supply straps as ``VDD`` and ``VSS``
       ports, obstruction on every layer over the L
     - ``write_abstract_lef -bloat_occupied_layers``, with the M8 straps
       added by ``flow/views.tcl``
   * - timing model
     - ``samarkand_dsm_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - functional mode at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C)
     - ``write_timing_model``, one corner a session, from the functional
       constraints without the port driver and load and with no source
       latency
   * - netlist
     - ``samarkand_dsm.v``
     - the final netlist with its scan chains, without fill and taps
     - ``write_verilog``
   * - parasitics
     - ``samarkand_dsm_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - every corner: three copies of one extraction, since the kit has one
       set of rules
     - ``write_spef``
   * - constraints
     - ``samarkand_dsm_func.sdc``, ``samarkand_dsm_shift.sdc``
     - each mode, with the tree's reference pins of this netlist
     - ``write_sdc`` in a session of its own that has read the SPEF

``make views-check`` reads every view back with a tool that consumes it and
compares the timing model with flat timing of the block on ports of every
interface (verification plan, section "Hand-off views"). The model's
clock-to-output tables are timed on the layout at each load point, so they
carry the wire from each output buffer to its pin, and the ``hresp`` arc,
which release run 1.1's own views put 8.5 to 11.8 ps early, needs no margin
of its own. On views written from release 1.1's final database with this
flow (run record "Timing model at hresp"), the check passes at every corner.
Without derates the model equals flat timing on setup and hold and lies
within 0.3 ps of it on the latest clock-to-output. The model carries no on-chip variation and no
minimum clock-to-output, so the chip must allow for both at the block's
ports: against flat timing with the specification's derates the model reads
up to 23 ps optimistic on setup and 15 ps on hold at SS, and its single
clock-to-output, which serves hold as well, is up to 36 ps later than the
earliest arrival at the DAC code pins. The model holds the tree's insertion
delay in its arcs, so the chip must time it with propagated clocks. Shift
mode has no model: the chip times it on the netlist and parasitics with the
shift constraints.

The kit's three macro types (``fakeregfile_32x46``, ``fakeram7_256x32``,
``fakeram7_128x64``) have a typical Liberty view only, which serves every
corner with a 10% derate. Every slow- and fast-corner figure that involves a
macro pin is therefore an estimate: the slack of paths into and out of the
elastic buffers, sine tables and coefficient macros, the hold buffers at
their inputs, the clock tree's figures at their clock pins, and the timing
models to the extent of those paths. The macros' power in the drop figure is
the specification's assigned value, not a view's.

Whether the release run is signed off, and which items stay open, is stated
in its record and in ``signoff/pending``.

Not checked
-----------

- Placement in the chip. No orientation other than ``R0`` was laid out, and
  the abstract was not tried with a router that reaches the notch pins. The
  ``Pad`` obstruction over the L was not checked against bumps placed over
  the block.
- The static drop with the chip's bump array, package and second instance.
  Only the block's own pattern is judged, and only for static drop. Current
  density and dynamic drop are not judged.
- Flat timing of the chip with the block. The Liberty model is compared
  with the block's own flat timing only, and shift mode has no model.
- The macros' layout, timing at slow and fast corners and power, for which
  the kit has no data beyond the typical view and the abstract.
- Antennas, because the kit's technology LEF has no antenna rules.
- Scan capture, fault coverage and shift timing beyond static timing.
- Lane clocks that are not frequency-locked, and strobes from a source other
  than the core clock. The testbench runs every lane at exactly four core
  periods, apart from the drift cases of its lane error run.
- The clock uncertainties, which are the specification's and are not
  measured.
