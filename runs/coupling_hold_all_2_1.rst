Coupling on hold over every end of release 2.1
==============================================

``make coupling-hold`` bounds the crosstalk delay that each hold end must absorb and compares it with the
end's sign-off hold slack at FF. Release 2.1 was signed off with the estimate on the 400 worst ends of each
mode (run record Release 2.1, section Coupling on hold). The ends left out all had more slack than the
largest delta seen, 14.36 ps, but their own deltas were never estimated, so an end with 20 ps of slack on
a long coupled wire was not covered. The estimate now covers every hold end of every mode by default
(``COUPLING_COUNT=all``). A number in ``COUPLING_COUNT`` still limits it to the worst ends of each mode.

The figures below are from run ``coupling_hold_all``, made on 2026-12-24 by
``make coupling-hold PART=2.1 COUPLING_DIR=build/r21/coupling_hold_all`` on the outputs of release 2.1's
sign-off run ``signoff_2_1``: its ``final.odb``, its SPEF at FF (1,829,002 coupling entries) and its per-end
hold slacks at FF in func, shift and capture. The same make variables run the target on release 3.0's
sign-off once it exists (``COUPLING_SIGNOFF``).

Estimate
--------

The bound is unchanged (run record Hold margin of the 1.2 GHz grade, section Coupling on hold). For every
net on an end's launch clock, data and capture clock paths, the drive resistance of its driver at FF is
multiplied by the net's total coupling capacitance, at a Miller swing of 1, and the products are summed.
Drivers common to both clock paths are left out. Every end is estimated with this bound, so no coarser
screening bound is used.

The timing session of each mode used to search the worst hold path of each end in turn. It now takes the
worst hold path of every end from one search and keeps, for an end captured by two clocks, the path with
less slack. Its slack agreed with the sign-off's to within 0.005 ps on every end of every mode. The table
fails (exit 1, a ``FAIL`` line) when any end's delta exceeds its slack, and stops as unable to run (exit 2)
when an end of the sign-off's hold slacks has no path from the session, when the session left no output
and when the SPEF has no coupling entries.

Results
-------

.. list-table:: Estimated coupling delta against sign-off hold slack at FF, every end, run ``coupling_hold_all``
   :header-rows: 1

   * - mode
     - ends
     - slack (ps)
     - delta, median and largest (ps)
     - ends short
     - least left (ps)
     - ends left under 2 ps, under 5 ps
   * - func
     - 39,484
     - 10.91 to 500.48
     - 4.14, 46.02
     - 1
     - -0.36
     - 2, 17
   * - shift
     - 39,542
     - 10.91 to 4,088.79
     - 5.66, 47.08
     - 1
     - -0.79
     - 5, 50
   * - capture
     - 39,526
     - 10.91 to 4,088.79
     - 5.65, 47.08
     - 1
     - -0.79
     - 5, 50

The least margin of every mode is at the same end, ``u_tracker.g_thread[20].g_entry[1].stored[14]$_DFF_P_/SI``,
and the check fails::

    FAIL  3 ends whose estimated coupling delta exceeds their hold slack, worst
    u_tracker.g_thread[20].g_entry[1].stored[14]$_DFF_P_/SI in shift: 27.30 ps slack, 28.10 ps delta

This SI end has 27.30 ps of sign-off slack and ranks 15,351st of 39,484 in func, far beyond the 400 worst.
It is launched by ``u_tracker.g_thread[18].g_entry[1].stored[5]$_DFF_P_``, whose ``QN`` net ``_03722_``
carries 5.17 fF of coupling out of 6.62 fF in total. Behind the 4.98 kOhm drive of SDFHx1 RVT that is
25.75 ps of the delta. The next margins are 1.97 ps in func at
``u_host_if.u_outbound.g_entry[31].value[36]$_DFF_P_/SI`` (rank 15,337, also an SI end with 27.29 ps of
slack) and 0.67 ps in shift and capture at ``u_return_port.g_site[1].u_commit_sync.capture[5]$_DFF_P_/D``,
the least margin the 400-end estimate had found. The largest deltas are on ends with ample slack:
46.02 ps at ``u_bank_ctrl.outbound_data[108]$_DFF_P_/D`` (145.58 ps) and 47.08 ps at the output
``m_axis_call_tdata[50]`` (109.32 ps).

.. list-table:: The 400 worst ends of each mode against every end, release 2.1 at FF
   :header-rows: 1

   * - figure
     - 400 worst of each mode (run ``signoff_2_1``)
     - every end (run ``coupling_hold_all``)
   * - rows
     - 1,200
     - 118,552
   * - delta, median and largest (ps)
     - 1.41, 14.36
     - 5.14, 47.08
   * - least left (ps)
     - 0.67
     - -0.79
   * - verdict
     - PASS
     - FAIL, 3 rows, 1 end
   * - run time
     - 12 min 14 s
     - 13 min 21 s

Release 2.1's layout, as signed off, therefore fails the coupling check once every end is counted, by
0.36 ps in func and 0.79 ps in shift and capture on one end. The layout was not changed.
``make coupling-guard`` on this run would list the end for the ECO stage's guard, which needs a new layout
and sign-off.

Run time
--------

With 4 threads the three timing sessions took 4 min 26 s (func), 3 min 43 s (shift) and 4 min 35 s
(capture), and the table 32 s, 13 min 21 s in all, while the machine ran other layout jobs (load average
7 to 11 on 15 cores). A first run of the target into the same folder, with the search count set from the
number of ends asked rather than from the timer's count of endpoints, gave the same figures by mode in
9 min 35 s. The run of the 400 worst ends in ``signoff_2_1``, with a search per end, took
12 min 14 s by the times of its files, so covering every end costs about the same time.

The single search returns the same paths as the search per end. Run ``coupling_hold_400check``
(``COUPLING_MODES=func COUPLING_COUNT=400``) gave func rows equal, figure for figure, to the 400 func rows
of ``signoff_2_1``.

Bad inputs
----------

``make coupling-hold-fails PART=2.1 COUPLING_DIR=build/r21/coupling_hold_all`` ended with "the coupling check
failed on every bad input for the reason expected" (65 s). It takes the paths and table of the run and
refuses a run that did not cover every end.

.. list-table:: Bad inputs of the coupling check, run ``coupling_hold_all``
   :header-rows: 1

   * - bad input
     - result
   * - the SPEF with every coupling entry taken out
     - ``FAIL  cannot run: ... no coupling capacitance entries``
   * - func's paths without the end of most slack, ``u_return_port.g_site[3].head_value[44]$_DFF_P_/SI``
     - ``FAIL  cannot run: func: 1 ends not timed``, naming that end
   * - that end's sign-off slack cut to -20 ps
     - ``FAIL``, worst that end: -20.00 ps slack, 11.49 ps delta
   * - the end of largest delta beyond the 400 worst of func, ``u_bank_ctrl.outbound_data[108]$_DFF_P_/D``,
       its slack cut from 145.58 ps to 32.60 ps, halfway between the 400th end's 19.18 ps and its delta
     - ``FAIL``, worst that end: 32.60 ps slack, 46.02 ps delta, -13.42 ps left

The last input was also given by hand to the table limited to the 400 worst ends (``--count 400``). It
passed, least left 2.73 ps, since the cut end stays outside the 400. The check of every end is what catches
it.

What was not run or not checked
-------------------------------

- Each end is estimated on its worst hold path only. Another path to the same end, with more slack but more
  coupling, is not estimated.
- Only ends with a hold slack in the sign-off's timing are estimated. Unconstrained ends are not.
- Only FF was estimated, as before. The limits of the bound itself (every aggressor at once, no timing
  windows, wire resistance left out, no glitches) are those of run record Hold margin of the 1.2 GHz grade.
- The short end was not guarded, and neither the layout nor the sign-off was run again.
- Release 3.0 was not run, since its sign-off does not exist yet.
