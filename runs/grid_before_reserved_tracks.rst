Power grid: built before the M7 tracks are reserved
===================================================

With the reserved M7 tracks laid first as routing blockages, the grid generator left out every via stack
whose M7 cut or landing came near a blockage. It reported 130 parts of VDD with 1,972 cells and 80 parts of
VSS with 1,436 cells cut off from the rest of their nets, mostly in the bank channel and in the strip east
of the banks.

The grid is now built first, and the tracks are reserved after it. The M9 strap centres and the macro straps
are placed so that the single cut column of each stack lies midway between two reserved tracks, on a 0.192
um period: the M9 straps at an offset of 2.752 um and a pitch of 10.752 um, the macro origins on a 1.728 um
grid and their M5 straps at 1.072 um and 2.304 um. Where an M9 strap meets a row end beside a macro's halo,
its stack lands on part of the strap and off that grid. The flow removes those stacks before it lays the
blockages, and then checks the grid; every rail keeps other stacks. In the 162.0 um core 1,083 shapes were
removed this way, in the final 150.66 um core 1,452.

.. list-table::
   :header-rows: 1

   * - order
     - VDD parts cut off
     - VSS parts cut off
     - supply vias near a reserved track
   * - blockages, then grid
     - 130 (1,972 cells)
     - 80 (1,436 cells)
     - 0
   * - grid, removal of off-grid stacks, then blockages
     - 0
     - 0
     - 0

Both runs were ``make floorplan`` on the synthesized full design in the 162.0 um core, the first with
``flow/reserve.tcl``'s blockages laid before ``flow/grid.tcl``; the last column is from ``make
check-floorplan``. The routing check of the sign-off has not yet seen the grid next to the blockages.
