Release 2.0: the 1.2 GHz core_clk grade
=======================================

Release 2.0 is a grade of the engine with ``core_clk`` at 833.3 ps (1.2 GHz), laid out in full from the RTL
of release 1.2 on the same outline, with the same macros, pins, reserved M7 tracks and supply grid. Every
other clock, port budget, derate and bar is that of release 1.2 (``signoff/cme_engine_1200.limits.toml``).
The RTL and the bench are release 1.2's; no RTL change was made. Release 1.2 stays as it is and is built
by ``make layout PART=1.2`` and signed off by ``make signoff-1.2``.

Constraints
-----------

The three modes' SDC take the ``core_clk`` period from ``CORE_PERIOD_PS`` (Implementation flow, section
Constraints). For the grade it is 833.3, set by the modes of ``signoff/cme_engine_1200.toml`` and by the
Makefile (``PART=2.0``, the default). The bounds that follow the period follow it:

.. list-table::
   :header-rows: 1

   * - bound
     - release 1.2
     - release 2.0
   * - ``core_clk`` period, setup uncertainty
     - 941.1 ps, 28.3 ps
     - 833.3 ps, 25.0 ps
   * - crossings into and out of ``core_clk`` (``set_max_delay -ignore_clock_latency``)
     - 941.1 ps
     - 833.3 ps
   * - spread of the raw resets to their synchronizers
     - 941.1 ps
     - 833.3 ps
   * - ``stop_ack`` to its two synchronizers
     - 2,041.1 ps
     - 1,933.3 ps

Derates (5 %, 10 % on the macros), hold uncertainty, port budgets, drivers, loads and the fanout limit of 32
are unchanged. Synthesis stops if the variable is missing, and the synthesis stage fails on any constraint
line that synthesis could not run (``make synth-log-check-fails`` shows the check failing on a log excerpt
with one such line). With the grade's constraints release 1.2's metal-only ECO gave the same ``final.def``
as before (SHA-256 c1a04142..., ``make layout PART=1.2`` on 2026-12-23).

Placement at the grade's period: path classes
---------------------------------------------

Synthesis at 833.3 ps (``make synth``) gave 48,432 cells, 18,950 of them registers; its own estimate of the
layout missed the clock by 26 ps, on the ``stop_ack`` input path, whose bound is one period of wire in the
layout. The first placement (run 1) ended at +38.5 ps of setup slack at func SS with ideal clocks, 54,470
cells, 8.5 % of them SLVT.

``make path-classes PATH_STAGE=place`` times the placed database at func SS with parasitics estimated from
placement, takes the 100 worst setup paths to ``core_clk`` over all path groups, one for each end pin (the D
and SI pins of a scan flop count apart), and groups them by class (``scripts/path_classes.py``). The depth
is the number of cells on the data path; the cell delay includes the load of the wires, and the wire
column holds the pin-to-pin delay of the nets alone.

Run 1, placement (ideal clocks):

.. list-table::
   :header-rows: 1

   * - class
     - paths of the 100
     - worst slack (ps)
     - cells on the worst path (deepest in class)
     - cell, wire delay of the worst path (ps)
     - worst path
   * - host FIFO pointers
     - 2
     - +38.5
     - 12 (12)
     - 653.8, 0.8
     - ``u_host_if.u_outbound.u_rd_gray_sync.settle[5]`` to ``u_host_if.u_outbound.wr_ready``
   * - tracker grant to candidate
     - 11
     - +63.8
     - 23 (23)
     - 662.0, 6.7
     - ``u_tracker.grant_q[11]`` to ``u_tracker.candidate_index_q[1][1]``
   * - tracker eligibility
     - 41
     - +64.6
     - 16 (18)
     - 625.4, 1.4
     - ``u_tracker.outstanding[0][0]`` to ``u_tracker.eligible_two_q[0]``
   * - packer reserve
     - 31
     - +76.6
     - 21 (21)
     - 637.2, 14.0
     - ``u_packer.lane_q[0][75]`` to ``u_packer.g_bank[0].data_q[8]``
   * - scatter sequence check
     - 7
     - +91.2
     - 23 (23)
     - 624.5, 1.5
     - ``u_scatter.epoch[0]`` to ``u_scatter.epoch[31]``
   * - tracker, other
     - 8
     - +92.7
     - 9 (16)
     - 558.0, 12.3
     - ``u_tracker.head[18][0]`` to ``u_tracker.release_q_descriptor[19]``

No macro read is among the 100 worst. Every class met the period at placement, and the deepest paths are
cell delay, not wire: the worst path of every class spends under 3 % of its delay on nets.

Closure
-------

Run 1 took this placement through the flow unchanged (clock trees with the 30 ps macro lead, routing, the
ECO stage, extraction). Its stages reported, at func SS:

.. list-table::
   :header-rows: 1

   * - stage
     - setup slack (ps)
     - hold slack (ps)
     - worst class at func SS (``make path-classes``)
   * - placement, ideal clocks
     - +38.5
     -
     - host FIFO pointers +38.5, tracker grant to candidate +63.8
   * - clock trees, estimated wires
     - +20.3
     - +11.1
     - host FIFO pointers +20.3, tracker eligibility +24.1, packer reserve +26.0, grant to candidate +27.7
   * - final, extracted
     - +25.6
     - +14.0
     - host FIFO pointers +25.6, tracker eligibility +26.3, grant to candidate +37.7

The sign-off's timing of run 1 (``signoff run signoff/cme_engine_1200.toml --only slack,electrical``, run
``g1200_slack``) passed all 69 slack items and 28 electrical items: setup +28.1 ps at func SS, hold +12.8 ps
at FF.

The first attempt therefore met 833.3 ps in every mode and corner. No class needed a fix, and none of the
closure steps was applied: the placement of the tracker's grant and candidate logic, sizing and threshold
voltage beyond what repair chose, useful skew and a rebuilt macro clock lead were each held back, since
no path missed and each changes a layout that met. The SLVT share, the skew and the macro lead that the
flow chose are measured below against their bars.

Run 1 was not kept, because its spare clusters are release 1.2's spacing, which the grade's reach does not
allow (section Spare cells). Run 2 is the same flow with the grade's spacing (commit 3c30c63), and is the
layout of this release:

.. list-table::
   :header-rows: 1

   * - stage
     - setup slack (ps)
     - hold slack (ps)
     - worst class at func SS (``make path-classes``)
   * - placement, ideal clocks
     - +55.0
     -
     - scatter sequence check +55.0, other (bank read pointer to count) +60.1, grant to candidate +62.8
   * - clock trees, estimated wires
     - +31.5
     - +10.1
     - scatter sequence check +31.5, grant to candidate +33.9, tracker eligibility +35.1, packer
       reserve +38.9
   * - final, extracted
     - +34.9
     - +19.6
     - grant to candidate +34.9, other +37.0, tracker eligibility +58.6, scatter +59.1, packer +63.9

Run 2's placement had 54,444 cells, 6.8 % of them SLVT. Between the runs only the spare clusters moved, and
the worst class changed from run to run by up to 20 ps, which is the spread of placement between two draws
of the same netlist. The path classes of both runs at each stage are excerpted in
``runs/release_2_0_paths.txt``.

Hold buffers and utilization of run 2
-------------------------------------

``make signoff RECORD=1`` on run 2 (commit ce0e7a2) ended with SIGNOFF PASS (29 checks passed; setup
+41.5 ps at func SS, hold +19.3 ps at FF), but two of the project's own checks failed (``make metrics``):

- the hold buffers took 8.37 % of the standard-cell area (13,092 buffers, 1,005.1 um2), over the 8 % bar;
- utilization, standard cells, taps and macros over the core, was 52.30 %, outside 49 to 51 %.

Release 1.2 has 4,517 hold buffers (359.5 um2, ``make hold-breakdown PART=1.2`` on 2026-12-23). By
``make hold-breakdown`` on run 2 the difference lay almost wholly on scan-shift paths (the SI pins): 8,417
buffers against 1,149, of which 3,537 came with the routing stage and 4,709 with the ECO stage, and only 217
of the 8,417 sat on paths that would be within 10 ps of hold without them. The router's log tells why: its
hold repair on global routes found 3 ends that missed, then padded "ends that meet hold too narrowly for
coupling and variation", 3,631 of them on global routes and 5,358 on the extracted wires, in every mode in
turn, each pass up to 0.6 % of the area. On release 1.1's base the same repair padded 37 and 711 ends. The
padding is the repair's own guard for crosstalk, beyond the flow's 10 ps margin (5 ps in the ECO stage) and
the constraints' 10 ps of hold uncertainty; no check of this project and no bar of the specification
measures crosstalk. Why the grade has so many more ends near the margin was not traced.

Run 3 (commit TBD) gives the hold repair of the routing and ECO stages ``-hold_missed_only``: it mends every
end that misses the margin and pads none that meets it. The clock trees and the placement are those of
run 2; only routing, the ECO stage and extraction ran again.
