Release 2.0: the 1.2 GHz core_clk grade
=======================================

Release 2.0 is a grade of the engine with ``core_clk`` at 833.3 ps (1.2 GHz), laid out in full from the RTL
of release 1.2 on the same outline, with the same macros, pins, reserved M7 tracks and supply grid. Every
other clock, port budget, derate and bar is that of release 1.2 (``signoff/cme_engine_1200.limits.toml``).
The RTL and the bench are release 1.2's; no RTL change was made. Release 1.2 stays as it is and is built
by ``make layout PART=1.2`` and signed off by ``make signoff-1.2``.

.. image:: ../doc/layout_1200.png
   :alt: floorplan of the routed layout of release 2.0

The routed layout of run 3, drawn by ``make picture`` from its DEF: the twelve macros, the standard-cell
density, the 84 spare clusters (green) and the revision tie cells (black).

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

Synthesis at 833.3 ps (``make synth``) gave 48,432 cells by its own count (48,420 by the sign-off's), 18,950 of them registers; its own estimate of the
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
allow (specification, section Spacing of the 1.2 GHz grade). Run 2 is the same flow with the grade's spacing (commit 3c30c63), and is the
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

Run 3 (commit 82d104c, layout of commit 8ed7fe5) gives the hold repair of the routing and ECO stages ``-hold_missed_only``: it mends every
end that misses the margin and pads none that meets it. The clock trees and the placement are those of
run 2; only routing, the ECO stage and extraction ran again.

Run 3 is the layout of this release. Its stages reported, at func SS and by the flow's own timer:

.. list-table::
   :header-rows: 1

   * - stage
     - setup slack (ps)
     - hold slack (ps)
   * - placement and clock trees
     - as run 2: +55.0, +31.5
     - +10.1 after the clock trees
   * - global routes, before and after repair
     - +19.1, +14.3
     - -0.6, +8.1
   * - extracted wires, before and after the ECO stage
     - +27.7, +27.7
     - -1.8, +6.6

The routing stage added 6 hold buffers and padded no end. ``make metrics`` on run 3 (before the sign-off,
2026-12-23): 2,902 hold buffers, 235.9 um2, 2.10 % of the standard-cell area; utilization 50.19 %; SLVT
7.48 % of the cells. The worst hold slack of the hold table is +5.5 ps, at FF in shift and capture, on an
SI pin. Path classes of run 3 at the end (``make path-classes PATH_STAGE=final``):

.. list-table::
   :header-rows: 1

   * - class
     - paths of the 100
     - worst slack (ps)
     - cells on the worst path (deepest in class)
     - worst path
   * - tracker eligibility
     - 12
     - +27.7
     - 15 (17)
     - ``u_tracker.outstanding[23][0]`` to ``u_tracker.eligible_two_q[23]``
   * - tracker grant to candidate
     - 5
     - +49.6
     - 23 (23)
     - ``u_tracker.grant_q[9]`` to ``u_tracker.candidate_index_q[1][1]``
   * - other
     - 2
     - +51.9
     - 17 (17)
     - ``u_bank_ctrl.read_ptr_q[2]`` to ``u_bank_ctrl.count_q[3]``
   * - scatter sequence check
     - 3
     - +58.8
     - 23 (23)
     - ``u_scatter.epoch[0]`` to ``u_scatter.epoch[31]``
   * - tracker, other
     - 3
     - +61.1
     - 17 (17)
     - ``u_tracker.low_index_q[1][0]`` to ``u_tracker.tag_has_slot[3]``
   * - packer reserve
     - 75
     - +64.8
     - 17 (17)
     - ``u_tracker.count[17][1]`` to ``u_packer.g_bank[5].data_q[36]``

The worst macro read has +297.3 ps and the worst macro write +159.6 ps of setup slack at func SS.

Macro clock lead
----------------

The flow still asks the tree builder for a lead of 30 ps at the macro clock pins. ``make macro-slack`` on run
3 gives what the lead must buy, at func SS and FF:

.. list-table::
   :header-rows: 1

   * - path
     - SS (ps)
     - FF (ps)
   * - into the macros, setup
     - +159.6
     - +444.6
   * - into the macros, hold
     - +69.1
     - +7.8 (``u_packer.g_bank[6].data_q[8]`` to bank 6 ``wd_in[8]``)
   * - out of the macros, setup
     - +297.3
     - +424.0
   * - out of the macros, hold
     - +167.4
     - +170.6

A lead moves slack from the reads' setup to the writes' hold. The reads keep nearly 300 ps of setup at SS,
so the lead costs nothing that binds; the writes' hold is met with the hold buffers that repair placed
(macro-input class of the hold breakdown). Less than 30 ps therefore suffices at the grade, and the lead
was not rebuilt. The lead that the tree builder reached is given in section Sign-off of run 3.

Synchronizer resolution time
----------------------------

Each two-flop synchronizer into ``core_clk`` gives its first stage the period less the first flop's clock-to-
output, the cells and wire to the second flop and the second flop's setup, with the two flops' clock
arrivals as laid out. ``make sync-resolution`` (``scripts/sync_resolution.tcl``) measures it at SS in func
mode on the extracted layout, as the setup slack of the path between the stages with the constraints'
uncertainty added back. On run 3 and on release 1.2 (``make sync-resolution PART=1.2``), both on
2026-12-23:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (941.1 ps)
     - release 2.0 (833.3 ps)
   * - synchronizer stages into ``core_clk`` (reset synchronizers included)
     - 23
     - 23
   * - least resolution time
     - 674.3 ps, ``u_stop.u_ack_sync``
     - 643.2 ps, ``u_stop.u_ack_sync``
   * - greatest resolution time
     - 815.2 ps
     - 706.2 ps
   * - mean clock-to-output of the first stage, mean cells and wire between the stages
     - 95.4 ps, 30.6 ps
     - 95.8 ps, 25.0 ps

The least figure of the grade, 643.2 ps, is 110.9 ps of clock-to-output, 29.5 ps through one gate to the
second stage (the reset gating of its D input) and 49.7 ps of setup less the later clock of the second flop.
The ASAP7 kit gives no metastability data for its flops (no resolution time constant or window in its
Liberty or documents), so no MTBF figure is given; the item is listed in the README. The grade leaves each
synchronizer at least 643 ps, 95 % of what release 1.2 leaves its least one.

Routing repeated from one clock-tree database
---------------------------------------------

Release 1.2's base once routed one region differently in a clean clone, with the same inputs by its
stamp (README, open items). ``make route-repeat PART=1.2`` copied the base's ``cts.odb`` (release 1.1's flow,
built on this machine by ``make base`` on 2026-12-23) into two folders and ran the base's routing stage in
both at once, each with its pinned 8 threads, 16 threads on 15 cores, beside a run of the grade's flow on 4
more. Both ``route.def`` files equal the base's own (SHA-256 e8e49067...), and the two logs differ only in
run times and folder names. So the stage repeats under load and in another folder, and the difference of the
earlier clean clone was not reproduced. What that run had that these did not (another machine of the same
kind, another order of stages in the clean clone) was not tried; the item stays listed. The same repeat was not run on the grade's
routing stage; its clean-clone rebuild, equal to the committed ``final.def``, is the grade's evidence
(section Reproducibility).

Hold buffers by path class
--------------------------

``make hold-breakdown`` on run 3 and ``make hold-breakdown PART=1.2`` on release 1.2's layout, both on
2026-12-23, each from the worst hold path through each buffer in the session that needs it:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.2: buffers, area (um2)
     - release 2.0: buffers, area (um2)
   * - scan shift (SI pin)
     - 1,149, 85.9
     - 175, 13.5
   * - macro input
     - 512, 42.9
     - 592, 51.4
   * - capture-mode path between former domains
     - 794, 62.8
     - 405, 30.3
   * - functional path inside one domain
     - 42, 3.4
     - 28, 2.1
   * - input port, test-mode input delay
     - 1,822, 149.8
     - 1,695, 138.0
   * - output port
     - 190, 14.1
     - 0, 0.0
   * - reset pin (removal)
     - 8, 0.6
     - 7, 0.5
   * - all
     - 4,517, 359.5 (3.15 % of the standard-cell area)
     - 2,902, 235.9 (2.10 %)

Release 1.2's routing and ECO stages added 2,028 of its buffers, among them the padding of 748 ends that
met the margin (37 and 711 in the router's log of the base). The grade's routing and ECO stages added 8, so its hold buffers are almost all those of the clock
tree stage, where the macro-input class grows by 80 with the smaller macro lead. The grade's ends therefore
keep less than release 1.2's beyond the 10 ps margin: the hold table's worst is +5.5 ps at FF against
+17.5 ps.

Sign-off of run 3
-----------------

``make signoff RECORD=1`` on commit 8ed7fe5 (run ``signoff_2_0``, 2026-12-23 and 24) ended with SIGNOFF PASS:
29 checks passed; frozen, antenna, rebuilt, levels and record not applicable (the record was written). The
check lines and the verdict lines of the project's own checks are in ``runs/release_2_0_report.txt``. Every
own check passed: the committed ``final.def`` SHA-256, the clock, hold, SLVT and utilization metrics, the hold
breakdown, the spare check, the trace and flush of the 16 chains (18,928 flops), the reset check on the RTL
and on ``final.v``, the ID read and the STATUS read with its bit 3 checks on ``final.v``, the placed netlist
against the RTL (EQUIVALENT), the abstract with its 833 reserved M7 tracks open, the small top routed across
it, and the nine new timing models against flat timing (66 port-group slacks within 2.59 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0, run 3
   * - setup, hold (sign-off)
     - +36.0 ps (func SS), +4.6 ps (FF, shift and capture)
   * - hold buffers (``make metrics``)
     - 2,902, 235.9 um2, 2.10 % of the standard-cell area
   * - SLVT
     - 7.48 % of 58,819 standard cells
   * - utilization
     - 50.19 %
   * - ``core_clk`` insertion: latest at SS, mean at TT; skew at SS in core, host, dut
     - 292.9 ps, 210.4 ps; 41.0, 21.8, 18.9 ps
   * - macro clock lead at SS, FF
     - 11.2 to 32.1 ps, 4.6 to 23.3 ps
   * - power of the workload (TT, run ``workload``), static drop
     - 80.52 mW; 2.12 % VDD (14.8 mV), 2.08 % VSS
   * - mutants, default draw
     - 27 of 30 (90 %), 20 of 20 in control logic (Verification plan, Mutants)
   * - spares
     - 84 clusters, 1,428 cells, 186.2 um2 (1.66 %), farthest point 21.8 um

The workload's power at 1.2 GHz is 80.52 mW against release 1.2's 76.43 mW, 5.3 % more for 12.9 % more
``core_clk`` cycles; the macros and the ``dut_clk`` and ``host_clk`` domains keep their rates. The static drop
stays under the 3 % bar.

Release 1.2 against release 2.0
-------------------------------

``make compare-parts COMPARE_BEFORE=build/signoff/r12_slack`` (``scripts/compare_parts.py``) on 2026-12-24
took release 1.2's slack from ``signoff run signoff/cme_engine.toml --only slack --out build/signoff/r12_slack``
on its layout with the constraints of this release (setup +70.7 ps and hold +17.2 ps, as signed off), the
grade's from run ``signoff_2_0``, and the layout figures from runs/signoff.csv. The other rows come from
``make metrics`` and ``make hold-breakdown`` of each part on 2026-12-23.

Setup and hold slack (ps) by mode and corner:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - release 1.2: setup / hold
     - release 2.0: setup / hold
   * - func SS
     - +70.7 / +45.7
     - +36.0 / +27.7
   * - func TT
     - +251.6 / +27.9
     - +242.7 / +17.1
   * - func FF
     - +306.5 / +17.2
     - +311.8 / +5.7
   * - shift SS
     - +3259.7 / +45.7
     - +3292.2 / +23.9
   * - shift TT
     - +3404.4 / +27.9
     - +3420.7 / +16.2
   * - shift FF
     - +3483.7 / +17.2
     - +3492.2 / +4.6
   * - capture SS
     - +3259.7 / +45.7
     - +3292.1 / +23.9
   * - capture TT
     - +3404.4 / +27.9
     - +3420.6 / +16.3
   * - capture FF
     - +3483.7 / +17.2
     - +3492.1 / +4.6

Layout figures of the sign-off, as recorded in runs/signoff.csv:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 2.0
   * - wire length (um)
     - 556,114
     - 552,039
   * - power of the workload (mW)
     - 76.43
     - 80.52
   * - standard-cell area (um2)
     - 11,406.6
     - 11,244.0
   * - cells after synthesis
     - 48,428
     - 48,420

Worst setup path of each path group at func SS:

.. list-table::
   :header-rows: 1

   * - path group
     - release 1.2
     - release 2.0
   * - apb_clk
     - +1475.9 ps, ``apb_penable`` to ``apb_pready``
     - +1551.1 ps, ``apb_penable`` to ``apb_pready``
   * - core_clk
     - +100.9 ps, ``u_scatter.epoch[1]$_DFFE_PP_`` to ``u_scatter.epoch[31]$_DFFE_PP_``
     - +36.0 ps, ``u_tracker.outstanding[23][0]$_SDFF_PP0_`` to ``u_tracker.eligible_two_q[23]$_SDFF_PP0_``
   * - dut_clk
     - +70.7 ps, ``cs2_header[1]`` to ``u_ingress.site_ready[2]$_SDFF_PP0_``
     - +120.8 ps, ``cs3_header[14]`` to ``u_ingress.site_ready[3]$_SDFF_PP0_``
   * - host_clk
     - +122.7 ps, ``m_axis_call_tready`` to ``u_host_if.u_outbound.rd_valid$_DFF_P_``
     - +115.5 ps, ``s_axis_ret_tdata[44]`` to ``u_host_if.u_return.g_entry[7].value[44]$_DFF_P_``
   * - path delay
     - +302.6 ps, ``u_host_if.u_outbound.g_entry[0].value[128]$_DFF_P_`` to ``u_host_if.u_outbound.rd_valid$_DFF_P_``
     - +219.1 ps, ``u_host_if.u_outbound.g_entry[10].value[128]$_DFF_P_`` to ``u_host_if.u_outbound.rd_valid$_DFF_P_``

Metrics of the layouts:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 2.0
   * - hold buffers, area share
     - 4,517, 3.15 %
     - 2,902, 2.10 %
   * - SLVT share of cells
     - 5.05 %
     - 7.48 %
   * - placed cells without taps and fill (spares)
     - 60,459 (1,088)
     - 58,819 (1,428)
   * - static drop, VDD
     - 1.91 % (13.4 mV)
     - 2.12 % (14.8 mV)
   * - ``core_clk`` latest at SS, mean at TT
     - 307.0 ps, 224.0 ps
     - 292.9 ps, 210.4 ps
   * - skew at SS, core, host, dut
     - 38.2, 32.1, 23.2 ps
     - 41.0, 21.8, 18.9 ps
   * - macro clock lead at SS, least at FF
     - 17.0 to 40.5 ps, 9.0 ps
     - 11.2 to 32.1 ps, 4.6 ps
   * - least synchronizer resolution time at SS
     - 674.3 ps
     - 643.2 ps

DRC on the new layout
---------------------

The sign-off's DRC checks 77 of the die's 384 windows of 10 um a draw. Besides the default draw of run
``signoff_2_0``, ``make drc-draws`` ran ``signoff run signoff/cme_engine_1200.toml --only drc --seed N
--out build/g1200/drc_draws/seedN`` for N = 1 to 4 on the same layout. Every draw passed, with no marker
beyond the stock classes. ``make drc-windows`` (``scripts/drc_windows.py``, which places each window by the
median centre of its layers and fails on a run without windows, as ``make drc-windows-fails`` shows) counted
77, 53, 31, 23 and 24 new windows in turn: 208 of the 384 windows together, 54 % of the die. A fifth draw of
an earlier layout (run 2) was stopped when that layout was replaced.

Reproducibility
---------------

The ``final.def`` of run 3 has SHA-256 c4257897ccfa82a2... (``eco/grade_1200_final_def.sha256``), the base of
any later metal change to the grade. A clean clone of commit 8ed7fe5 beside the locked files, built by ``make
synth layout views`` at the pinned thread counts while other runs loaded the machine, gave the same
``final.def`` (``make check-final-def``).

Release run
-----------

``signoff run signoff/cme_engine_1200.toml --release`` in a clean clone of commit 2847455 beside the locked
files (run ``release_2_0``, 2026-12-24), after ``make synth layout views`` there, ended with SIGNOFF PASS: 30
checks passed, the lock compared (3 of 3), the 11 faults of release 1.2 caught, the record within
tolerance (20 of 20); frozen, antenna, rebuilt and levels not applicable. Its figures equal those of
``signoff_2_0`` (setup +36.0 ps, hold +4.6 ps, 80.52 mW, mutants 27 of 30 and 20 of 20). ``make
signoff-own`` in the same clone passed every project check, the committed ``final.def`` SHA-256 among them.
The check lines are in ``runs/release_2_0_release_report.txt``. ``.ci/run`` passed in a clean clone of
commit 5635f77 with an empty HOME, in 1222 s.

Release 1.2 after this release
------------------------------

Release 1.2's inputs changed in form: the constraints read ``CORE_PERIOD_PS`` (941.1 ps for it), its
configuration's modes and faults moved into files of their own, and ``flow/setup.tcl`` reads the settings
file that the Makefile names. Its RTL, bench and synthesised netlist are unchanged (48,428 cells), and the
metal-only ECO stage on release 1.1's base gave the same ``final.def`` (c1a04142...). ``make signoff-own
PART=1.2`` passed every project check on 2026-12-24: base ``final.def``, base layers, masks V1, M2, V2 and M3,
spares with the change list, metrics, chains in release 1.1's order, flush, reset check, ID and STATUS reads,
both equivalence jobs on the ECO netlist, the abstract and the routed top, and the models (66 slacks).
The full sign-off ``signoff run signoff/cme_engine.toml`` on commit 5635f77 (run ``signoff_1_2c``,
2026-12-24), with those inputs, ended with SIGNOFF PASS (31 passed; not applicable: antenna, rebuilt, levels; setup +70.7 ps, hold +17.2 ps). Its record compared the figures of runs/signoff.csv.

Integration figures
-------------------

Until release 2.1 the integration notes gave release 2.0 (``make rebuild-2.0``, run ``signoff_2_0``, layout
of commit 8ed7fe5 in the releases' tree's ``build/g1200/flow``) as the 1.2 GHz grade: the same RTL, outline,
macros, pins, reserved M7 tracks, supply straps, port budgets and functions as release 1.2, laid out anew
with ``core_clk`` at 833.3 ps. For the top:

- At SS in func the flat layout leaves 336.8 ps of slack on ``stop_ack`` to the ``core_clk`` synchronizer
  and 359.8 ps to the ``apb_clk`` one, and 231.4 ps on the raw resets. The top bounds ``stop_ack`` to the
  block's edge with that figure (Integration notes, section Port budgets).
- The hand-off views are the grade's (``make handoff`` in the releases' tree, into its
  ``build/g1200/handoff``). Their 66 port-group slacks lie within 2.59 ps of flat timing (``make
  check-models``).
- The abstract, the pins and the reserved tracks are those of release 1.2. The abstract's reserved tracks
  are open and a small top routes across it (``make check-abstract check-abstract-route``).
- The grade has 84 spare clusters (release 1.2: 64), so its metal-only changes find a spare within 22 um.

Its figures against release 1.2's (run record Release 1.2, section Integration figures):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 2.0
   * - setup and hold slack (sign-off)
     - +70.7 ps (func SS), +17.2 ps (FF)
     - +36.0 ps (func SS), +4.6 ps (FF)
   * - power of the workload
     - 76.4 mW
     - 80.5 mW
   * - static drop, VDD and VSS
     - 1.91 % (13.4 mV)
     - 2.12 % (14.8 mV), 2.08 % (14.6 mV)
   * - wire length
     - 556,114 um
     - 552,039 um
   * - ``core_clk`` latest register at SS, mean at TT
     - 307.0 ps, 224.0 ps
     - 292.9 ps, 210.4 ps
   * - mean register clock arrival at SS, TT, FF, the reference of the port budgets
     - run record Release 1.0, section Integration figures
     - ``core_clk`` 261.4, 202.7, 171.8 ps; ``host_clk`` 224.6, 173.1, 146.2 ps; ``dut_clk`` 248.1, 191.9,
       162.3 ps; ``apb_clk`` 224.3, 174.0, 147.3 ps
   * - macro clock lead over the mean register, at SS and FF
     - 17.0 to 40.5 ps, 9.0 ps at the least
     - 11.2 to 32.1 ps, 4.6 to 23.3 ps
   * - timing models against flat timing
     - 66 port-group slacks within 5.75 ps
     - 66 port-group slacks within 2.59 ps

The notes also compared it with release 2.1 (run ``signoff_2_1``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - setup and hold slack (sign-off)
     - +36.0 ps (func SS), +4.6 ps (FF)
     - +45.2 ps (func SS), +10.9 ps (FF)
   * - power of the workload, idle power
     - 80.52 mW, 75.09 mW
     - 45.48 mW, 33.42 mW
   * - leakage at TT, at FF
     - 1.68 mW, 1.63 mW
     - 1.66 mW, 1.62 mW
   * - static drop, VDD and VSS
     - 2.12 %, 2.08 %
     - 1.27 % (8.9 mV), 1.82 % (12.7 mV)
   * - wire length
     - 552,039 um
     - 567,835 um
   * - ``core_clk`` latest register at SS, mean at TT
     - 292.9 ps, 210.4 ps
     - 295.8 ps, 219.9 ps
   * - mean register clock arrival at SS, TT, FF, the reference of the port budgets
     - ``core_clk`` 261.4, 202.7, 171.8 ps
     - ``core_clk`` 269.8, 209.6, 177.9 ps; ``host_clk`` 223.7, 171.6, 143.9 ps; ``dut_clk`` 246.0, 190.5,
       161.3 ps; ``apb_clk`` 234.6, 181.7, 153.3 ps
   * - macro clock lead over the mean register, at SS and FF
     - 11.2 to 32.1 ps, 4.6 to 23.3 ps
     - 18.9 to 37.4 ps, 12.8 to 27.4 ps
   * - timing models against flat timing
     - 66 port-group slacks within 2.59 ps
     - 66 port-group slacks within 2.56 ps

A top that integrates the grade takes its timing from the grade's models and keeps its ``core_clk`` tree
for 833.3 ps.
