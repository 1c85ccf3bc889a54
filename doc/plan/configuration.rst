Configuration
-------------

The configuration path takes AHB-Lite transfers on ``hclk``, answers the
``hclk`` registers at once, and carries every access to a ``core`` register,
the coefficient store or the sine tables across the configuration bridge to
``core_clk``. The register map and the outcome seen at the ports are fixed by
the interface document; this section gives the structure behind them and
settles what that document leaves to the plan.

.. list-table::
   :header-rows: 1

   * - module
     - clock
     - function
   * - ``ahb_slave``
     - ``hclk``
     - AHB-Lite protocol, decode, ``ID``, ``CTRL``, response registers
   * - ``status_register``
     - ``hclk``
     - status synchronizers, ``STATUS`` sticky flags, ``STATE``, ``irq``
   * - ``config_bridge_host``
     - ``hclk``
     - ``hclk`` end of the four-phase handshake, core reset view
   * - ``config_bridge_core``
     - ``core_clk``
     - core end of the handshake, held request fields, answer registers
   * - ``core_config``
     - ``core_clk``
     - ``RELEASE``, ``NCO``, ``BAND``, ``STORE``, access sequencing, band
       switch timing
   * - ``coefficient_store``
     - ``core_clk``
     - two ``fakeram7_128x64`` behind ``coefficient_macro``, swap, copy-back,
       written-word mask, band prefetch and staging registers
   * - ``clock_gate``
     - any
     - wrapper of ``ICGx1_ASAP7_75t_R``, ``SE`` driven by ``scan_en``

AHB-Lite slave
~~~~~~~~~~~~~~

A transfer is taken in a cycle with ``hsel``, ``hready`` and ``htrans[1]``
high. ``hburst`` and ``hprot`` are not used, and an IDLE or BUSY transfer gets
the default OKAY response. ``hrdata``, ``hreadyout`` and ``hresp`` come from
flip-flops, so the read data of an ``hclk`` register is chosen in the address
phase. That choice is made from the value the register will hold after the
data phase in progress, so a read right after a write returns the written
value.

.. list-table::
   :header-rows: 1

   * - transfer
     - data phase
   * - ``ID``, ``CTRL``, ``STATUS``, ``STATE``
     - no wait state, OKAY; a write takes effect at the end of its data phase
   * - ``hsize`` other than 2, ``haddr[1:0]`` not 0, or an address outside
       the map
     - ERROR at once: one cycle with ``hreadyout`` 0 and ``hresp`` 1, then
       one with both 1
   * - ``core`` register, ``COEF`` or ``TABLE``
     - wait states until the bridge answers; OKAY, or the two-cycle ERROR
   * - any, while the core is in reset (see below)
     - the two-cycle ERROR

A write to ``ID`` or ``STATE`` is ignored and gets OKAY. The map decoded in
``hclk`` is the one in the interface document, so the core decodes only the
few address bits that tell its targets apart.

The wait states of a bridged access were measured in the unit bench
(``tb/unit/config_tb.sv``): 5 to 8 for a ``core`` register, 6 to 8 for a
``COEF`` write, 7 to 9 for a ``COEF`` read and 8 to 9 for a ``TABLE`` access
whose table port answers in two cycles. They vary with the phase between the
clocks. A ``COEF`` or ``STORE`` access that waits for a copy takes up to about
240 more cycles of ``hclk`` (a swap deferred by two multiframes and a copy of
up to 150 cycles of ``core_clk``, 130 and one more for each cycle in which a
band prefetch takes the active macro first).

``hresetn`` is used directly as a synchronous reset. The response registers
reset to OKAY with ``hreadyout`` 1, so a transfer in the first cycle with
``hresetn`` high is taken. A bridged access taken then waits out the four
settle cycles of ``config_bridge_host`` before it starts.

Registers
~~~~~~~~~

``STATUS`` is set from synchronized levels and toggles. A write of 1 clears a
flag, and a flag whose cause is set in the same cycle stays 1, so a flag whose
cause is still present always reads 1.

.. list-table::
   :header-rows: 1

   * - flag
     - source in ``hclk``
   * - ``lane_error``, ``underflow``, ``alignment_lost``
     - the synchronized level from the lane or the alignment unit, held there
       until the next link restart
   * - ``deferred``, ``strobe_slip``
     - a change of the synchronized toggle; changes in the four settle cycles
       after ``hresetn`` are not flags, because the synchronizer reads 0 until
       it has filled. The level taken (``deferred_returned``,
       ``slip_returned``) goes back to the core, which flips the toggle again
       only once it has returned
   * - ``core_reset``
     - the hclk side's view of the core reset (``STATE.core_in_reset``)

A core reset that starts and ends while ``hresetn`` is low, or that is shorter
than about one ``hclk`` cycle, can pass without setting ``core_reset``. ``irq``
is registered from ``CTRL.irq_enable`` and ``STATUS[11:0]``, one cycle after
the flag. ``STATE.store_busy`` is the only way to see a copy in progress:
``STORE.busy`` always reads 0, because a ``STORE`` read waits for the copy to
end.

``BAND.request`` reads the last value written. ``BAND.switch_pending`` is 1
from a ``BAND`` write until its switch has been applied, including a request
that waits behind another.

Configuration bridge
~~~~~~~~~~~~~~~~~~~~

The bridge carries one access at a time with a four-phase handshake. The
``hclk`` side loads ``bridge_write``, ``bridge_address`` and
``bridge_write_data`` from the transfer (``hwdata`` in its first data-phase
cycle) on the edge that raises ``bridge_request``, and holds them while the
request is high. The core side synchronizes the request, takes the held fields
on the edge after it sees it, performs the access on the ``core_config``
access port, loads ``error`` and ``read_data`` and raises ``acknowledge`` on
one edge. The ``hclk`` side synchronizes the acknowledge, takes ``error`` and
``read_data`` straight from the core's registers, ends the AHB transfer and
drops the request; the core then drops the acknowledge. Only the request, the
acknowledge, the core side's ``idle`` level and the core reset cross through
``bit_synchronizer``; the held fields and the answer are stable for at least
two cycles of the receiving clock before they are taken.

.. list-table::
   :header-rows: 1

   * - core side state
     - ``acknowledge``
     - ``idle``
     - leaves when
   * - settle (after ``core_rst_n``)
     - 0
     - 0
     - 16 cycles have passed: to acknowledge, with ``error`` 1, if a request
       is seen, else to idle
   * - idle
     - 0
     - 1
     - a request is seen: takes the held fields
   * - busy
     - 0
     - 0
     - ``access_done``: loads ``error`` and ``read_data``
   * - acknowledge
     - 1
     - 0
     - the request is seen low

.. list-table::
   :header-rows: 1

   * - hclk side state
     - ``bridge_request``
     - leaves when
   * - close (also after ``hresetn``)
     - 0
     - four cycles after ``hresetn`` and the core seen idle, out of reset and
       with its acknowledge low
   * - idle
     - 0
     - an access starts: the request rises if the core is seen idle
   * - wait
     - 1
     - the acknowledge is seen: the access ends, the request falls; or the
       core is seen in reset: the access ends with ERROR, to abort
   * - abort
     - 1
     - the acknowledge is seen: the request falls

Reset rules
^^^^^^^^^^^

``core_rst_n`` resets ``config_bridge_core`` and ``core_config``.
``acknowledge`` and ``idle`` fall, but ``error`` and ``read_data`` keep their
values, because the ``hclk`` side may be taking an answer whose acknowledge
the reset has just cleared. After the reset the core side waits 16 cycles
(14.2 ns). That wait refills its request synchronizer and outlasts the
``hclk`` side's synchronizer and its next edge (three ``hclk`` edges, 7.5 ns,
plus one for a metastable first stage), so an acknowledge or a view of the
reset still on its way to ``hclk`` has been acted on before the core changes
its answer registers or takes a new request. A request that the core finds
high at the end of the wait may belong to an access that it performed just
before the reset, so it is answered with ``error`` 1 and not performed again.

The ``hclk`` side sees the core in reset through a synchronizer on the core's
synchronized reset. While it sees the core in reset, and afterwards until the
handshake is idle again (the core seen idle and out of reset, the acknowledge
low), every bridged access ends at once with ERROR. An access in the wait
state when the reset is seen ends with ERROR at once, so that a long core
reset never stalls the bus, and the request stays high until the core answers
it after its reset. A core reset too short for the ``hclk`` synchronizer is
still safe, because the core answers with an error any request that it finds
after its reset.

``hresetn`` resets ``ahb_slave`` and the ``hclk`` side. The request falls with
no answer, and the access may or may not be performed, but never twice. The
held fields are not reset. A request withdrawn by the reset can still be in
the core's synchronizer, so the ``hclk`` side waits four cycles (10 ns) before
it judges the core's ``idle`` level. By then a core that took the withdrawn
request (within three core cycles, 3.4 ns) shows ``idle`` 0, and no new
request starts until that access has finished. The held fields therefore
never change under a request that the core can still take.

.. list-table::
   :header-rows: 1

   * - event
     - outcome of a bridged access
   * - core reset before the hclk side started the request
     - ERROR, not performed
   * - core reset after the request rose, before the core performed it
     - ERROR, not performed
   * - core reset after the core performed the access, acknowledge already
       seen in ``hclk``
     - OKAY, performed once; the reset then clears what it wrote to a core
       register
   * - core reset after the core performed the access, acknowledge lost
     - ERROR; the access was performed once, before the reset
   * - ``hresetn`` during the access
     - no response; performed at most once
   * - an access in the first cycle after ``hresetn``
     - taken, waits at least the four settle cycles, then performed

The fourth row is the one case in which an ERROR response follows an access
that was performed: the core performed it and its reset then cleared the
acknowledge before the ``hclk`` side saw it, so no side can know. A core reset
clears every register such an access can write, and the store's written-word
mask, so the store cannot become active with that word unless it is written
again. The sine tables and the store's contents are not reset, so a table or
store word whose write got ERROR in this way holds either value. Software
repeats a write that got ERROR, which is safe, because every bridged write
writes a value and has no other effect. The interface document's sentence
that an access getting ERROR is not performed needs this exception.

Core registers and access sequencing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_config`` takes one access at a time from the bridge. It decodes the
target on the cycle after the request, then completes a register access in
one cycle, or waits for the store or the table port. ``access_done`` is one
cycle long, with ``access_error`` and ``access_read_data``, and a new access is
taken only after ``access_request`` has fallen.

.. list-table::
   :header-rows: 1

   * - access
     - condition
     - result
   * - ``RELEASE``, ``NCO``, ``BAND``
     - none
     - done in two cycles
   * - ``BAND`` write with ``request`` 6 to 15
     - always
     - ERROR, nothing changes
   * - ``STORE``, ``COEF``
     - store busy (swap deferred or copy running)
     - waits
   * - ``STORE`` write with bit 0 set
     - store invalid and a shadow word not written since the core reset
     - ERROR, nothing changes
   * - ``TABLE``
     - ``NCO.run`` 1
     - ERROR, the table port is not touched
   * - ``TABLE``
     - ``NCO.run`` 0
     - ``table_write`` or ``table_read`` held with ``table_copy``,
       ``table_address`` and ``table_write_data`` until ``table_done``

A ``STORE`` write with bit 0 clear does nothing. A ``TABLE`` write is one
32-bit entry, broadcast by ``nco_mixer`` to the eight copies.

Coefficient store
~~~~~~~~~~~~~~~~~

The store holds two ``fakeram7_128x64`` macros. ``active_macro`` selects the
active one, is 0 after a core reset, and flips at every swap. Every macro pin
is driven from a flip-flop, so a read issued in cycle t gives its word in
cycle t+2. The active macro serves the band prefetch and the copy's reads, the
shadow macro the copy's writes and the AHB accesses.

* A ``COEF`` write of a lower half loads a 32-bit holding register and is done
  the next cycle. A write of an upper half writes the whole word, with the
  holding register as its lower half, whatever word that half was written for.
  The holding register is not reset.
* A ``COEF`` read reads the shadow word and returns the half that the address
  names.
* The written-word mask has one bit per shadow word, set by an upper-half
  write and cleared by a core reset. The first swap after a core reset needs
  all 128 bits; ``STORE.valid`` then stays 1 until the next core reset, and
  later swaps need nothing.
* A swap flips ``active_macro`` and copies the new active macro into the new
  shadow, one word per cycle with the writes two cycles behind the reads. The
  copy takes 130 cycles, one more for each cycle in which the prefetch takes
  the active macro first.

A core reset in the middle of an edit (R2-3 in the design review) clears the
mask and ``STORE.valid`` and returns ``active_macro`` to 0 while the macros
keep a half-edited or half-copied table. No release happens while the store
is invalid, and the first swap needs every shadow word written again, so that
table can never become active.

Band switch
~~~~~~~~~~~

A band set is read into staging registers (word 0 bits [31:0] and the
field bits of words 1 to 19, 1,180 of them in use) and applied at a multiframe boundary. Count 0 of ``multiframe_count`` marks
the boundary cycle; the apply is taken on the edge that ends count 255.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - W
     - the ``BAND`` write is performed; the switch is pending
   * - first count 0 after W (P)
     - the prefetch starts, if the store is valid
   * - P+1 to P+20
     - read commands for the 20 words are issued to the active macro
   * - P+3 to P+22
     - each word is loaded into its staging register through its own clock
       gate
   * - the first count 255 after the prefetch
     - the switch is applied on the edge that ends it. A count 0 made by a
       realigning strobe can start a prefetch but applies no switch
   * - next count 0 (B)
     - ``nco_frequency`` and ``BAND.active`` hold the new band; a deferred
       swap starts
   * - B+6
     - ``loop_fields_apply``; ``loop_fields`` has carried the new words since
       B

After a core reset ``nco_frequency`` is 0 and the staging registers are not
reset. No band is in force until the first apply, and the release waits for
it, so the loop never takes fields from unwritten staging registers.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - ``BAND`` write while a switch waits for its prefetch
     - replaces the pending band, also in the cycle in which the prefetch
       starts
   * - ``BAND`` write while a prefetch runs or the set is staged
     - waits, replacing any request already waiting; it becomes pending when
       the switch is applied and starts its prefetch one multiframe later, so
       the staging registers hold until ``loop_fields_apply``
   * - ``BAND`` write while the store is invalid
     - pending until the first swap, then as above
   * - swap while a switch is pending and the store is valid
     - accepted; ``STORE.busy`` is 1 at once, the swap starts in the boundary
       cycle in which the switch pending at the swap request is applied, also
       when a waiting request becomes pending there; that request's prefetch
       reads the new active macro one multiframe later. The switch uses the
       table that was active before the swap
   * - swap while the store is invalid and a switch is pending
     - performed at once, since no switch can start before it
   * - band prefetch and copy on the active macro
     - the prefetch goes first, the copy waits a cycle
   * - ``COEF`` or ``STORE`` access during a deferred swap or a copy
     - waits for the copy to end
   * - ``TABLE`` access and ``NCO.run`` 1
     - ERROR; accesses are sequential, so a write to ``NCO`` never meets a
       table access
   * - ``STATUS`` write of 1 and the flag's event in the same cycle
     - the flag stays 1
   * - ``CTRL`` or ``STATUS`` write followed at once by a read
     - the read returns the written value

Bridge model
~~~~~~~~~~~~

``model/bridge.m`` is a Murphi model of the bridge's messages, checked with
Rumur (``model/run_murphi.sh``; the generated C is compiled with ``-O2
-mcx16``). It holds both ends' state machines as specified above, the request
synchronizer in ``core_clk`` and the acknowledge, idle and core reset
synchronizers in ``hclk``, an AHB side that presents up to four accesses one
at a time, two pulses of ``hresetn`` and three core resets at any point. Each
synchronizer is two stages, and a stage whose input has changed may keep its
old value for one edge, so two bits that change together can arrive an edge
apart. The core performs or refuses each access, either way.

.. list-table::
   :header-rows: 1

   * - property
     - kind
   * - an OKAY answers an access performed exactly once
     - assertion at the response
   * - an ERROR answers an access not performed since the last core reset
     - assertion at the response
   * - no access is performed twice, across any resets
     - invariant
   * - the core takes the held fields of the request that it sees
     - assertion (held fields changed under a request)
   * - the error and read data that ``hclk`` takes are the ones the
       acknowledge belongs to
     - assertion
   * - an answer belongs to the access that waits for it
     - assertion
   * - an acknowledge never reaches an idle ``hclk`` side, and a request
       never falls under a busy core unless ``hresetn`` withdrew it
     - assertions (unexpected messages)
   * - every access is answered; core registers can be reached again after a
       reset; the handshake returns to idle
     - liveness, and stuttering deadlock

The last run explored 8,294,914 states in 86 s on four threads with no error.
Reads of a field left undefined also count as errors, so the held fields, the
answer and the synchronizer stages are undefined whenever they carry nothing.

The model leaves out the data (an access is its number), the AHB signals and
wait states, the core's targets and their own errors, and the clock
frequencies. The two settle counts are modelled by what they must guarantee,
not by cycles: the core's wait ends only when the ``hclk`` side's acknowledge
and core reset synchronizers hold nothing from before the reset, and the
``hclk`` wait ends only when the core's request synchronizer has emptied and
the ``hclk`` synchronizers show the core's present levels. The cycle counts
above are derived from those conditions and the clock periods. A scenario ends
when all four accesses are answered and both sides are idle, and the model
then starts again from reset.

Model counterexamples and bench cases
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each rejected design below failed the named check, and each became a case of
the unit bench run ``bridge`` (``tb/unit/run_config.sh bridge``). The chip
testbench's ``bridge`` run covers the same sequences at the ports.

.. list-table::
   :header-rows: 1

   * - rejected design
     - counterexample
     - fix
     - bench case
   * - core leaves its reset after refilling only its synchronizer
     - the ``hclk`` side, with a stale idle view, raises a request as a short
       core reset ends; the core performs it, and the late view of the reset
       then ends the access with ERROR (ERROR for a performed access)
     - the core's wait outlasts the ``hclk`` side's view of the reset
     - one-cycle core reset met by a write at every phase
   * - core serves a request found on leaving reset
     - a write performed just before a core reset is performed again
       (invariant, no access performed twice)
     - such a request is answered with an error
     - core reset at every phase of a write; a slow table write cut by a
       core reset is not performed later
   * - core judges the request from synchronizer stages still at their reset
       value
     - the same replay
     - 16-cycle wait before the request is judged
     - as above
   * - ``hclk`` side starts at once after ``hresetn``
     - a request withdrawn by ``hresetn`` reaches the core after new held
       fields were loaded (held fields changed under a request)
     - four settle cycles and the core's ``idle`` level
     - ``hresetn`` while a request is in flight, then a write in the first
       cycle
   * - ``hclk`` side drops the request when it sees a core reset
     - the core finds a request withdrawn under it, and a late copy of that
       request reaches an idle core with new held fields
     - the request stays high until the core answers
     - core held in reset with accesses pending, then accesses after it
   * - core reset clears the answer registers
     - the ``hclk`` side takes an answer that the reset is changing
     - ``error`` and ``read_data`` are not reset
     - core reset at every phase of a write
   * - ``hclk`` side keeps its memory of a core reset seen while idle
     - every later access gets ERROR (deadlock at the end of the scenario)
     - the memory clears when the handshake is idle
     - a write after every core reset gets OKAY

Unit bench
~~~~~~~~~~

``tb/unit/run_config.sh`` builds ``tb/unit/config_tb.sv`` with Verilator
against the configuration RTL, ``tb/macros/fakeram7_128x64.sv`` and the
kit's Verilog model of the clock gate cell, and runs each test with
``+test=NAME``. The bench drives AHB-Lite on ``hclk`` at 400 MHz and
``core_clk`` at 1.125 GHz with an unrelated phase, checks the two-cycle ERROR
form on every response, logs every access that ``core_config`` completes, and
stands in for ``nco_mixer``'s table port and for the multiframe counter.

.. list-table::
   :header-rows: 1

   * - run
     - covers
   * - ``registers``
     - reset values, read-back, reserved bits, ERROR for size, alignment and
       unmapped addresses, read right after write, ``STATUS`` set and clear,
       ``irq``, ``STATE``
   * - ``first_cycle``
     - DR-10: a write to ``CTRL``, a write and a read of ``RELEASE`` in the
       first cycle with ``hresetn`` high, after resets of three and one cycles
   * - ``bridge``
     - DR-9: a write in each of the first four ``hclk`` cycles after
       ``core_rst_n`` falls; the model cases above; ``hresetn`` while a
       ``COEF`` access waits for a copy
   * - ``store``
     - first swap refused with one word missing, a lower half alone leaves
       the word unchanged (DR-8), copy-back, DR-7 (band 3, swap, band 5, swap,
       switch to band 3), R2-3 (a core reset in the middle of an edit)
   * - ``band``
     - apply at count 0 and ``loop_fields_apply`` at count 6, request before
       the first swap, replacement, a request behind a prefetch, a swap
       behind a switch, a prefetch meeting a copy
   * - ``tables``
     - ERROR with the NCO running and no table write, load with the NCO
       stopped, read-back of every copy
