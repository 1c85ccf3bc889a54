Modulator region trials
=======================

The plan puts the modulator against the notch's west edge, beside the DAC code
pins and the clock root, but the timing-driven placer lands it in the upper
arm. These trials held it in a placement region and judged each at global
placement, against the same netlist placed without a region. The scripts were
copies of ``flow/global_place.tcl`` with the region made before
``global_placement`` (``odb::dbRegion_create``, type ``INCLUSIVE``, every
``u_modulator`` cell in its group) and, before legalization, every ungrouped
cell whose centre lies in the region added to the group, since the legalizer
keeps other cells out of a region. None of this was adopted, so the scripts
are not in the flow.

Why the first fence stopped
---------------------------

The earlier fence in the lower arm stopped global placement with GPL-0301.
The tool's lines for the region, on the same kind of box:

.. code-block:: text

   [INFO GPL-0014] Region name: modulator_group.
   [INFO GPL-0015] Region area:                  2296.848 um^2
   [INFO GPL-0017] Fixed instances area:         3459.980 um^2
   [INFO GPL-0018] Movable instances area:       3211.195 um^2
   [INFO GPL-0019] Utilization:                  -276.082 %

The block has one placement blockage, the notch (137.052, 0) to
(205.578, 52.380) um, made by the floorplan from the die polygon and marked
as reserved by the system. When the global placer sets up a region, it turns
every blockage of the block into dummy cells and charges them to that region,
wherever they lie; its 3,460 um2 inside the core is the "fixed" area above.
The blockage cannot be deleted (ODB-1112), but setting its maximum density to
100% while the placer runs leaves one dummy site, and a region above the notch
then reads 0.015 um2 of fixed area. The notch has no rows, so the top-level
pass still keeps cells out of it.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - netlist
     - region
     - result
     - worst slack on core_clk
     - modulator, 5% to 95% of cells
   * - no region
     - 35 taps
     - none
     - placed and legalized
     - -149.2 ps after global placement and repair of slew
     - x 32 to 114, y 81 to 143 um
   * - wrap, two boxes
     - 35 taps
     - lower arm east of the tables, and a 27 um band above the notch line
     - legalization failed (DPL-0017, then 398 cells unplaced)
     - not reached
     - x 90 to 194, y 8 to 80 um
   * - wrap, one box over the notch
     - 35 taps
     - x 90.7 to 204.5, y 1.1 to 78.3 um
     - placed and legalized with a 40 um reach
     - -1,054 ps at the same stage
     - x 90 to 198, y 5 to 78 um
   * - above the notch, 70 x 66 um
     - 35 taps
     - x 125 to 195, y 53.5 to 119.5 um
     - global placement diverged (GPL-0307) at 69% region density
     - not reached
     - not reached
   * - no region
     - 23 taps, names kept
     - none
     - placed and legalized (closure run)
     - -81.4 ps before repair; -96.6 ps after repair of slew; +4.2 ps after the placement stage
     - x 37 to 123, y 81 to 139 um
   * - above the notch, 75 x 72 um
     - 23 taps, names kept
     - x 125 to 200, y 53.5 to 125.5 um
     - legalization failed on 43 repair buffers (DPL-0034)
     - -500.3 ps before repair
     - x 128 to 193, y 56 to 123 um

In the wrapped region the loop's worst path ran from a near-term register
through slot 0 into slot 3's held digits, with nets of 13 to 19 fF between the
slots. A region's cells are placed in a pass of their own, which the
timing-driven net weights did not hold together, and the 448-bit field bus
from the coefficient store stretches across the block to the region. Without
a region the same loop met timing after the placement stage on the netlist
with register names kept, so no region is used.

Not run: a region trial through the clock tree and routing.
