Clock trees and routing
=======================

The first runs past placement took the placed design through scan stitching, the clock trees, routing, a
repair on the routed design and the GDS. Each run below changed one cause that the previous run's reports
showed; every figure comes from the log of the stage named (``build/flow``).

Scan chains against the clock leaves
------------------------------------

Stitched by location after global placement, neighbours in a chain often hung on different leaves of the
clock tree, and the shift paths (scan output to the next scan input, with no logic between) missed hold by
up to 57 ps. Hold repair at the clock tree stage inserted 11,975 buffers (5.3 % of the cell area). The
chains were then stitched after the tree, ordered by leaf and location, and the same stage inserted 3,474.
Both runs repaired hold in functional mode alone, as the flow then did.

Macro clock lead
----------------

Moving each macro clock pin up its tree, one buffer at a time, worked on one tree and failed on the next:
a macro pin on a trunk net loaded the trunk, every macro after it saw a later tree, and two context
macros ended 231 and 327 ps behind the flops. The tree builder's own handling of a pin latency under its
clock's latency gave leads of 15.3 to 34.7 ps (clock tree stage of the run of commit ff7b905)
without touching the trunks.

Scenes, wires and modes
-----------------------

Three faults of the multi-mode set-up were found one after the other, each by a report that disagreed
with the next stage's:

* With both corners in one mode, the port budgets of ``shift`` took the fast corner's mean arrival at the
  slow corner too, and the final report showed ``scan_in`` hold misses of 45 ps that the flow had not
  repaired. Each mode and corner became a mode of its own.
* Wire values, estimates and SPEF reach only the scenes that exist when they are given. The ``scan_clk``
  tree had been built in a scene without wire values (largest slew 1,515 ps, latency up to 1,038 ps), and
  the final report had read no extracted parasitics. The scenes now come first, then the wires, then the
  constraints.
* Repair works on the scenes of the current mode alone, so hold at the fast corner and in the test modes
  was never repaired; the ECO stage reported no hold violation while the timer, on the parasitics then
  read, showed a miss of 51 ps. Hold is now repaired in each mode in turn.

Power grid shapes
-----------------

The router's final check found 148 faults on the grid: 132 M8 islands left where the via stacks under a
reserved M7 track had been removed but their top via had not, and 16 cut-spacing faults where a rail's
single M8-M9 cut stood beside the via array of a macro's M8 strap. The whole stack now goes, and a rail's
stack under a macro strap ends on the strap. Detailed routing then ended with no violation.

Result
------

.. list-table::
   :header-rows: 1

   * - stage (run of commit ff7b905)
     - setup WNS (ps)
     - hold WNS (ps)
     - hold buffers added
   * - clock trees, placement parasitics
     - +34.4
     - +11.7
     - 3,127
   * - routing, global-route parasitics
     - +33.7
     - +16.6
     - 1,322
   * - routed design before repair, extracted
     - +49.7
     - +9.9
     -
   * - after the ECO stage, extracted (``make final``)
     - +49.7
     - +17.3
     - 631

The figures are the worst over the six modes and corners of the flow. Detailed routing and the ECO's
routing ended with no violation. The clock trees' insertion and skew, the hold-buffer share and the
sign-off's own timing are in the run record of the first sign-off run.
