Power grid: M8 straps between the rails
=======================================

The first grid drew the M8 straps like the M9 straps, 1.6 um wide at the M9 pitch, across the rows. The grid
generator then found bands of rails that no via stack reached: each band lay beside an M8 strap, where a
stack from a rail to M9 would have passed through or beside an M8 strap of the other net. It reported 138
such bands, each about 4.3 um high across the row width, and stopped without a grid.

An M8 strap over a rail blocks every stack from that rail, whatever its net, so the rail can reach M9 only
along the row. The fix puts the M8 straps midway between two rails, 0.12 um wide, with the VDD and VSS
straps 5.67 um apart, an odd number of rows, so that no strap covers a rail. Every rail then keeps a stack
at every M9 strap of its net, and the M8 straps still join the M9 straps at every crossing.

.. list-table::
   :header-rows: 1

   * - M8 straps
     - rail bands without a via
     - result
   * - 1.6 um wide over the rows, 10.752 um pitch
     - 138
     - no grid
   * - 0.12 um wide between rails, 11.34 um pitch
     - 0
     - every shape of VDD and VSS connected

Both runs were ``make floorplan`` on the synthesized full design in the 162.0 um core, the first with the M8
straps of ``flow/grid.tcl`` set to the width, pitch and offset of the M9 straps. The drop of the grid is not
analysed yet: the M8 straps are thin, and whether the mesh holds the 3 % limit is judged by the sign-off's
drop analysis after routing.
