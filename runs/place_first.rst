First placement of the full design
==================================

The first placement of the full design used the outline of the plan's estimate, 162.0 um by 243.0 um of
core. With THREADS = 64 it met every clock at the slow corner and filled 51.4 % of the core. The top then
took THREADS = 32, and the same outline held only 44.4 %, outside the floorplan target of 50 % within 5
points. A core of 152.82 um by 229.23 um gave 49.8 % after placement. The outline is now sized so that
synthesis, the growth of the scan swap, taps and macros fill 50 % at the floorplan: 150.66 um by
225.99 um, 49.9 % at the floorplan and 51.4 % after placement. The macro, pin and grid scripts placed
everything again by query with no other change.

.. list-table::
   :header-rows: 1

   * - THREADS, core (um)
     - placed cells
     - utilization
     - worst slack (ps)
     - TNS (ps)
     - SLVT share
   * - 64, 162.0 x 243.0
     - 68,670
     - 51.4 %
     - +73.7
     - 0
     - 8.2 %
   * - 32, 162.0 x 243.0
     - 53,686
     - 44.4 %
     - +60.4
     - 0
     - 4.7 %
   * - 32, 152.82 x 229.23
     - 53,242
     - 49.8 %
     - +66.7
     - 0
     - 2.9 %
   * - 32, 150.66 x 225.99
     - 53,394
     - 51.4 %
     - +46.0
     - 0
     - 2.8 %
   * - 32, 150.66 x 225.99, flush flag registered in the RTL
     - 54,154
     - 51.5 %
     - +70.4
     - 0
     - 4.0 %

The slacks are setup at SS with ideal clocks, scan flops, clock gates, 5 % OCV (10 % on the macros) and
the specification's uncertainty, on placement parasitics. The worst path of each clock in the fourth run, the first in the final outline:

.. list-table::
   :header-rows: 1

   * - clock
     - slack (ps)
     - levels
     - startpoint
     - endpoint
   * - ``core_clk``
     - +46.0
     - 19
     - ``u_tracker.grant_q[4]``
     - ``u_tracker.candidate_index_q[0][2]``
   * - ``host_clk``
     - +152.0
     - 20
     - ``u_host_if.u_outbound.rd_ptr[2]``
     - ``u_host_if.u_outbound.rd_valid``
   * - ``dut_clk``
     - +269.8
     - 11
     - ``cs3_valid``
     - ``u_ingress.u_fifo.wr_ready``
   * - ``apb_clk``
     - +3,739.3
     - 48
     - ``apb_paddr[9]``
     - ``u_apb_regs.calls_dropped[31]``

The levels count buffers too (5 of the 19 on the worst core_clk path). The core_clk paths within 15 ps of
the worst all start at the tracker's release grant (``grant_q``) and end in its candidate registers. In the
152.82 um core the worst core_clk path was the scatter's sequence check (``fourth_tag_q`` to
``event_sequence_error``, +66.7 ps). After the RTL registered the scatter's flush flag, synthesis and placement
drew the cells again; the worst core_clk path then ran from the tracker's ``grant_q`` to the packer's
``reserve_thread`` (16 levels, 8 of them buffers, +70.4 ps). Every run was ``make place`` followed by
``make check-floorplan``; the last two also passed ``make equivalence``. Hold, the clock trees and routing
are not yet built, so the slack shrinks by the skew and the wires still to come.
