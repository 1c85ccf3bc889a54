Timing model at hresp
=====================

In release run 1.1 (commit bb0bdbf) ``make views-check`` failed on one arc.
The Liberty model put the latest clock-to-output of ``hresp`` 8.5 ps (slow),
10.4 ps (typical) and 11.8 ps (fast) before flat timing without derates,
against the check's 5.0 ps. Release 1.0's views had every clock-to-output
within 3.9 ps. These runs found the cause on release 1.1's final database
and changed ``flow/views.tcl``. The database is release 1.1's own
(``6_final.odb``, ``.spef``, ``.v`` and ``.gds`` of commit bb0bdbf, copied
into a build folder of their own). No placement or routing was run.

Cause
-----

The flat path to ``hresp`` at slow, with the derates left out, as the
comparison times it with the SDC's 10 fF on the port:

.. code-block:: text

   Fanout     Cap    Slew   Delay    Time   Description
                   18.98    2.41   85.70 ^ u_ahb/hresp$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
        3    2.80   43.60   71.39  157.09 v u_ahb/hresp$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
        2    1.27   30.21   26.01  183.17 ^ u_ahb/_278_/Y (INVx1_ASAP7_75t_R)
        1   18.80   88.77   55.15  238.41 ^ output540/Y (BUFx4_ASAP7_75t_R)
                  124.84   30.37  268.78 ^ hresp (out)

The output buffer ``output540`` sits at (3.5, 85.3) um and the pin at
(0, 149.8) um. Its net runs 64.3 um on M3, 3.3 um on M4 and 0.5 um on M2,
with 2,248 ohm and 8.80 fF in the SPEF. ``hreadyout`` spans about the
same distance on M7 (971 ohm) and ``hrdata[0]`` 27.5 um on M3 (1,103 ohm).
Their models lay 2.9 and 3.1 ps early.

``write_timing_model`` sets the SDC's output loads aside and times each
output with no external load. It then writes the arrival at the pin plus the
buffer's own delay change along the table's load axis. The pin's capacitance
in the model (8.80 fF for ``hresp``) is the net's, so a top counts it into
the load, and the driver sees 18.8 fF in the model as in the layout. The wire
behind the buffer keeps its unloaded delay, though. In the layout, the
10 fF behind 2.2 kohm add 20 ps to the wire (10.4 ps unloaded, 30.4 ps
loaded) and only 5.5 ps to the buffer, since the wire shields the load. The
table puts all 17 ps of the load's effect on the buffer as a lumped load. At
the pin's own capacitance, with no external load, the model and the layout
agree exactly (243.33 ps rise at slow in both), so the clock tree's
propagated latency and the derates play no part. The miss is the output
wire's resistance under the load. It grew from release 1.0 because the AHB
pins were spread again up the west edge in release 1.1, and ``hresp``
reached the top of it while its buffer stayed by the AHB logic.

Two more observations came out of the search. The model written with the
SDC's ``set_load`` kept is byte for byte the one written without it (slow
corner), because this ``write_timing_model`` sets port loads aside. A
``set_load`` given on an annotated net after it has been timed leaves the
net's wire out of its delay (seen in OpenSTA 3.1.0). ``hresp`` then read 239.6 ps at
10 fF with the buffer seeing exactly 10.000 fF, and 268.8 ps once the SPEF
was read again.

Fix
---

``flow/views.tcl`` now times every point of each clock-to-output table on
the layout after ``write_timing_model``. For each of the table's seven loads
it sets the load less the pin's own capacitance on the port, reads the SPEF
again, and takes the latest arrival and the transition at the port, with
the derates left out as the model is written. Those values replace the
tool's in ``cell_rise``, ``cell_fall``, ``rise_transition`` and
``fall_transition``. Points below the pin's own capacitance, which no top
reaches, continue the line through the first two timed points. Before it
rewrites a table, the script requires the tool's delay and the layout's to
agree within 0.1 ps at the pin's own capacitance. A copy of the script with
the derates left on stopped there:

.. code-block:: text

   Error: views_derated.tcl, 243 hreadyout cell_rise at the pin's own 11.79 fF: 230.01 ps in the model, 241.51 ps on the layout

Setup and hold arcs are unchanged. The 332 rewritten tables are the only
lines that differ from the tool's output at each corner. A corner's session
now takes 4 to 4.5 minutes on 4 threads instead of about 1.5, most of it in
the eight SPEF reads. ``tests/cases/views_faults.sh`` gains a planted fault, 8 ps
taken off ``hresp``'s delay tables in the slow model, and the comparison
reports it:

.. code-block:: text

   slow     ahb        hresp          hclk      c-to-q max    260.5    282.2    268.8    -21.7     -8.2  FAIL, over 5.0 ps

The comparison and its 5.0 ps limit are unchanged. Only a comment in
``scripts/compare_model.tcl`` that described the old tables was rewritten.

What was run
------------

The views were written by hand from release 1.1's database, as ``make
views`` writes them: ``flow/views.tcl`` with ``VIEW`` slow, typical, fast,
shift and func (4 threads), with the same copies of the GDS, netlist and
SPEF. Then ``make views-check`` ran with ``CHECK_VIEWS`` and
``VIEWS_REPORTS`` set to that folder. The abstract and both SDC files equal
the release's byte for byte.

.. code-block:: text

   views: 332 clock-to-output tables of 83 outputs measured on the layout, at the SDC's 10 fF at most +8.7 ps (hresp cell_fall)
   views: 332 clock-to-output tables of 83 outputs measured on the layout, at the SDC's 10 fF at most +10.6 ps (hresp cell_fall)
   views: 332 clock-to-output tables of 83 outputs measured on the layout, at the SDC's 10 fF at most +11.8 ps (hresp cell_fall)
   model comparison at slow: PASS
   model comparison at typical: PASS
   model comparison at fast: PASS
   views: every view read back; model comparison in .../reports/views/model_comparison.txt
   views faults: every planted fault was reported

Model less flat timing without derates, latest clock-to-output at 10 fF, in
ps:

.. list-table::
   :header-rows: 1

   * - corner
     - ``hresp``, release 1.1 views
     - ``hresp``, fixed
     - other outputs, release 1.1 views
     - other outputs, fixed
   * - slow
     - -8.5 (FAIL)
     - -0.2
     - -3.1 to -0.4
     - -0.3 to 0.0
   * - typical
     - -10.4 (FAIL)
     - -0.2
     - -3.3 to -0.4
     - -0.1 to 0.0
   * - fast
     - -11.8 (FAIL)
     - -0.2
     - -4.2 to -0.4
     - -0.2 to 0.0

The model's transition at ``hresp`` for 10 fF at slow went from 75.9 to
124.4 ps (rise), against 124.8 ps in flat timing, and from 58.9 to 112.8 ps
(fall).

Open items
----------

- The views that release run 1.1 built are the old ones. The fix reaches a
  chip only once ``make views`` is run again.
- The check compares delays, not transitions. The table points below a
  pin's own capacitance, which only a tool that leaves an output pin's
  capacitance out of the load would read, are not checked either.
- ``hresp``'s own path is unchanged: 30 ps of its 269 ps at slow is the M3
  wire to its pin. Placing its buffer at the pin is layout work outside
  these runs.
