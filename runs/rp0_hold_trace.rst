Output hold at rp0_data[31]: hold table and sign-off
====================================================

In shift and capture every output port carries the tester's budget, a minimum output delay of 0 ps on
``scan_clk`` counted from the mean register clock arrival (Integration notes, section Port budgets). The
constraints express that mean by a reference register, which ``at_mean_arrival`` chooses as the register
whose clock arrival, midway between early and late, lies nearest the mean when the constraints are read. On
release 1.1 the hold table (``make metrics``, run ``signoff_1_1``) gives 14.4 ps at FF in shift and capture
at ``rp0_data[31]``, and the sign-off's timing gives its worst output hold in the same mode and corner as
55.6 ps at ``rp2_data[13]``. The sign-off does time ``rp0_data[31]``, at 56.0 ps, and the table's session
times ``rp2_data[13]`` at 14.8 ps, so both see the same ports 41.6 ps apart.

The difference was traced on 2026-12-23 with ``make hold-port-trace`` (run ``hold_trace_rp0``) on the
layout of run ``rebuild_1a1ca86``, whose ``final.def`` equals that of ``signoff_1_1``, and with the SPEF at
FF and the constraints as read in shift and capture at FF from the sign-off run of ``signoff_1_1``. The
target times the port once for each setup, in the router's timer by default. The same six setups were run
in OpenROAD's timer, the sign-off's, with ``HOLD_TRACE_TIMER``, ``HOLD_TRACE_DB`` (the DEF) and
``HOLD_TRACE_SEQ_DIR`` (the sign-off run's sequential Liberty).

The two paths
-------------

The data path is the same in both. The launching flop ``u_return_port.g_site[0].head_value[31]`` and the
reference register lie in different branches of the ``scan_clk`` tree, each behind its own clock mux. The
capture side is where the two reports part:

.. list-table::
   :header-rows: 1

   * - line of the report (ps)
     - hold table, router's timer
     - sign-off, OpenROAD's timer
   * - parasitics, order
     - ``final.spef``, constraints read before it
     - sign-off SPEF at FF, read before the constraints
   * - launch clock at ``head_value[31]/CLK``
     - 207.02
     - 207.36
   * - data arrival at ``rp0_data[31]``
     - 271.33
     - 270.83
   * - reference register
     - ``u_tracker.g_thread[11].g_entry[3].stored[0]``
     - ``u_host_if.m_axis_call_tdata[34]``
   * - its clock arrival, early and late
     - 205.99, 254.17
     - 204.79, 244.41
   * - arrival taken by the check
     - 254.17 (late)
     - 204.79 (early)
   * - uncertainty, pessimism removal
     - 10.00, -7.26
     - 10.00, 0.00
   * - required
     - 256.91
     - 214.79
   * - slack
     - 14.42
     - 56.04

.. code-block:: text

   router's timer, setup of the hold table
                  14.66  251.49 ^ u_tracker.g_thread[11].g_entry[3].u_entry_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_SL)
                   2.68  254.17 ^ u_tracker.g_thread[11].g_entry[3].stored[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                  10.00  264.17   clock uncertainty
                  -7.26  256.91   clock reconvergence pessimism
                          14.42   slack (MET)

   OpenROAD's timer, setup of the sign-off
                  11.54  204.29 ^ clkbuf_leaf_1__19976_/Y (BUFx12f_ASAP7_75t_SL)
                   0.50  204.79 ^ u_host_if.m_axis_call_tdata[34]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                  10.00  214.79   clock uncertainty
                   0.00  214.79   clock reconvergence pessimism
                          56.04   slack (MET)

Swaps
-----

Each row changes one input of the table's setup towards the sign-off's. The reference register is the one
that ``at_mean_arrival`` chose in that setup. The last column is the slack against the mean itself, the
data arrival less the mean register arrival and the 10 ps uncertainty.

.. list-table::
   :header-rows: 1

   * - setup (``make hold-port-trace``)
     - parasitics, order, constraints
     - router's timer: slack, reference arrival, removal
     - OpenROAD's timer: slack, reference arrival
     - slack at the mean, router's and OpenROAD's
   * - ``table``
     - ``final.spef``, constraints first, the project's
     - 14.42, 254.17, 7.26
     - 55.24, 206.01
     - 36.6, 37.8
   * - ``parasitics_first``
     - ``final.spef``, parasitics first, the project's
     - 42.09, 244.92, 25.68
     - 56.61, 204.64
     - 36.6, 37.8
   * - ``signoff_spef``
     - sign-off SPEF, constraints first, the project's
     - 12.57, 255.67, 7.33
     - 53.49, 207.34
     - 35.2, 36.2
   * - ``signoff_spef_parasitics_first``
     - sign-off SPEF, parasitics first, the project's
     - 21.26, 246.99, 7.33
     - 56.04, 204.79
     - 35.2, 36.2
   * - ``signoff_constraints``
     - ``final.spef``, the sign-off's as read (``m_axis_call_tdata[34]``)
     - 25.05, 245.63, 9.35
     - 57.47, 203.79
     - 36.6, 37.8
   * - ``signoff_all``
     - sign-off SPEF, the sign-off's as read
     - 23.11, 247.23, 9.42
     - 56.04, 204.79
     - 35.2, 36.2

The reference registers were ``u_tracker.g_thread[11].g_entry[3].stored[0]`` with the constraints read
first, whichever the parasitics and timer, and on the parasitics ``u_ingress.u_fifo.g_entry[2].value[228]``
(router, ``final.spef``), ``u_ingress.u_fifo.g_entry[0].value[35]`` (OpenROAD, ``final.spef``) and
``u_tracker.next_sequence[21][7]`` (router, sign-off SPEF). Capture mode gives the same figures as shift in
the router's timer, and the sign-off's own report gives 56.04 ps at ``rp0_data[31]`` in both modes.

With every input of the sign-off, OpenROAD's timer gives 56.04 ps at ``rp0_data[31]`` and its worst output
hold as 55.57 ps at ``rp2_data[13]``, the sign-off's figures to the hundredth. The router's timer on the
same inputs also puts the worst output at ``rp2_data[13]``, at 22.61 ps. Going from the table to the
sign-off one input at a time:

.. list-table::
   :header-rows: 1

   * - step
     - slack at ``rp0_data[31]`` (ps)
     - change
   * - the hold table
     - 14.42
     -
   * - the sign-off's reference register (constraints as read)
     - 25.05
     - +10.63
   * - the sign-off's SPEF
     - 23.11
     - -1.94
   * - OpenROAD's timer
     - 56.04
     - +32.93

Cause
-----

The 41.6 ps has two causes, and the parasitics add little. The sign-off's SPEF is one file for all three
corners, since the kit has one RC set, and differs from ``final.spef`` by the via resistances and the
extractor. It moves the data arrival by 0.4 ps and the reference arrival by 1.6 ps. The derates and the
uncertainty are the same in both setups, both timers run on-chip variation, and neither adds a clock
latency of its own to the budget.

The first and larger one is how the two timers read an output delay that names a reference pin. For a hold
check OpenROAD's timer takes the reference register's clock arrival on the same side as the data, the early
one, so the check needs no pessimism removal. The router's timer takes the late arrival, as for any capture
clock, and removes the pessimism of the tree that the reference register shares with the launching flop.
The spread between the two arrivals is large here: each clock mux (``OA222x2``) takes ``scan_clk`` on two
inputs from different leaf buffers, with arcs of different delay, so the early and the late arrival part
before the mux, where no pessimism can be removed, and differ by 40 to 48 ps at the registers at FF. On the
sign-off's inputs this gives 32.9 ps. It also makes the router's figure depend on where the reference
register lies: at two registers that both sit at the mean, the figure is 25.1 ps where the reference shares
only the first leaf buffers with the launching flop and 42.1 ps where it shares the launching flop's mux.
OpenROAD's figure stays between 53.5 and 57.5 ps whatever register is chosen.

The second is a fault of the table's session, which reads the constraints before the SPEF, while the flow
(``flow/modes.tcl``) and the sign-off read the parasitics first. ``at_mean_arrival`` then picks its register
on timing without wires. With the wires that register lies 5.3 ps after the mean (205.99 and 254.17 ps
against a mean of 224.77 ps), behind the ``core_clk`` mux, and shares so little tree with the launching flop
that only 7.3 ps of pessimism is removed. This accounts for the 10.6 ps of the first step above. With the
parasitics read first the router's timer chooses another register and gives 42.1 ps.

A scratch copy of the metrics session with the SPEF read before the constraints gave the hold table at FF
as 17.5 ps in shift and capture, at ``u_apb_regs.g_dropped[2].u_count.u_sync.settle[5]$_SDFF_PP0_/SI``
(the func row's endpoint), with the worst output at ``m_axis_call_tdata[12]`` (26.2 ps). The removal
figures also moved, because the reset inputs' budgets count from the same register: 72.6, 40.3 and 27.8 ps
at SS, TT and FF against 72.0, 44.5 and 29.2 ps. The other rows were unchanged. The metrics session itself
was not changed.

Which figure to trust
---------------------

Neither figure is the port's margin against its budget. The sign-off's 55.6 ps takes the reference register
at its early arrival, about 20 ps ahead of the mean that the budget names, so it overstates the margin of
every output in the test modes by that much. The table's 14.4 ps takes it late and on a register chosen
without wires, so it understates the margin. The mode's hand-off constraints at FF, written by
``scripts/handoff_sdc.py --corner FF`` with the budgets as plain numbers against the ``scan_clk`` port (mean
224.77 ps), give the margin directly: 36.56 ps at ``rp0_data[31]`` in the router's timer on ``final.spef``,
the worst output, and 36.06 ps there in OpenROAD's timer on the sign-off's SPEF, whose worst output is
``rp2_data[13]`` at 35.59 ps. The sign-off stays the verdict for the hand-off, since hold is met at every
output in every reading. A margin quoted to the top is taken at the mean, and where only the two raw figures
are at hand, the table's, which never overstates it.

Not checked
-----------

- Only FF was traced. The router's timer ran every setup in shift and in capture, OpenROAD's in shift
  alone, and the sign-off's own report gives the same figures in both modes.
- OpenROAD's timer needs the sign-off run's sequential Liberty, in which the clock gates' arcs carry no
  ``when`` condition. With the kit's files it finds no hold path to the port at all, and the trace stops
  (``no hold path to rp0_data[31] in shift at FF``). With ``final.spef`` it leaves 1,148 drivers without
  parasitics against the router's 1,055, because the reset synchronizers' nets carry a ``/`` in their
  names. Neither touches the traced path.
- The fix of the metrics session's reading order is not made. Which convention the top's timer follows at
  a reference pin is for the integrator to check. ``make hold-port-trace-fails`` shows the trace stopping on
  a port that no hold path reaches (``scan_out[0]`` in func) and on a missing SPEF.
