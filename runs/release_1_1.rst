Release 1.1
===========

Release 1.1 is the release 1.0 design made ready for metal-only ECOs, on the frozen outline. It is commit
1a1ca86, whose layout equals that of commit 760d68c, which was signed off first. Against release 1.0 it adds the spare clusters and the revision tie cells
(Engine specification, section Spare cells), the RTL change that the revision cells need (run record RTL
change after freeze: revision tie cells), the spare check, the metal-only ECO stage with its base-layer
check, and two fixes that the sign-off runs of this release found: supply stacks rebuilt at the macro
keep-outs, and slew repair on the ``test_mode`` tree.

Sign-off runs
-------------

Three full runs of ``make signoff RECORD=1`` decided the layout, each on a layout rebuilt from the RTL.

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - verdict
     - cause and fix
   * - ``signoff_1_1_first``
     - spares and revision cells in, grid of release 1.0
     - SIGNOFF FAIL, ``ir``
     - VDD dropped 3.24 % (22.7 mV) at a clock leaf buffer at (139.86, 181.71), the west end of an east-strip
       row. The row's rail was fed only by the stack at x = 150.06 um: the stack on the strap at 139.31 um
       lands partly on the strap beside the bank's keep-out and was removed with the other crowded stacks
       before the M7 tracks were reserved. Each removed stack is now rebuilt on its strap's centre, as a copy
       of the row's nearest full stack moved by whole strap pitches (132 stacks).
   * - ``signoff_1_1_second``
     - with the rebuilt stacks
     - SIGNOFF FAIL, ``electrical``
     - IR passed at 1.91 %. Nine pins of the inverted ``test_mode`` net of the reset synchronizers were at
       up to 339 ps of slew against 320 ps at SS. Case analysis holds ``test_mode`` in every mode, so the
       flow never timed that net's slew, as with ``scan_en`` on release 1.0. The ECO stage now frees
       ``test_mode`` with ``scan_en`` for its slew repair.
   * - ``signoff_1_1``
     - with the ECO stage's slew repair
     - SIGNOFF PASS, 29 passed, lock compared
     - every project check of ``make signoff`` passed; figures recorded in runs/signoff.csv

The first run's own checks did not run, and the second run's were stopped, since the layout was already
known to change. The report lines of the failing items, as the sign-off printed them:

.. code-block:: text

   signoff_1_1_first
   FAIL  ir           1 of 2 items passed, 989 s
           fail drop/VDD: 3.2407 % (at most 3), 22.7 mV at clkbuf_leaf_3__20062_ (139.86, 181.71)
   SIGNOFF FAIL cme_engine (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, record

   signoff_1_1_second
   FAIL  electrical   25 of 28 items passed, 461 s
           fail slew/func/SS: 9 pins over; worst u_core_dut_reset/u_bypass/A1 0.3386 ns (at most 0.32), _49769_/B1 0.3385 ns (at most 0.32)
   PASS  ir           2 of 2 items passed, 923 s
   SIGNOFF FAIL cme_engine (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, record

   signoff_1_1
   PASS  electrical   28 of 28 items passed, 562 s
   PASS  slack        69 of 69 items passed, 568 s
   PASS  ir           2 of 2 items passed, 974 s
   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS cme_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

A first try at the rebuilt stacks copied the stack's vias within 0.25 um of its centre only, which left out
the M8 to M9 via array that spans the 1.6 um strap. The copies were then unfed, and a trial run of the flow
dropped 3.44 % at the same place; the copy now takes every via of the stack's centre as well.

Release 1.0 against release 1.1
-------------------------------

Release 1.0 figures are those of its run ``signoff_outline_3``, its run record and the slack items of
``signoff run --only slack`` on release 1.0 rebuilt from commit c0fed8b (which reproduced its setup and hold
slack to the picosecond). Release 1.1 figures are those of ``signoff_1_1`` and the ``make metrics`` and
``make check-spares`` of the same run. Slack in ps, from ``scripts/slack_table.py`` on the two reports; TNS
is 0 wherever the worst slack is positive, which it is in every mode and corner of both.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup WNS, func at SS, TT, FF
     - 31.8, 229.4, 298.9
     - 70.7, 251.6, 306.5
   * - setup WNS, shift and capture at SS, TT, FF
     - 3376.5, 3478.5, 3530.7
     - 3259.7, 3404.4, 3483.7
   * - setup TNS, every mode and corner
     - 0
     - 0
   * - hold WNS, every mode, at SS, TT, FF
     - 51.4, 32.9, 18.2
     - 45.7, 27.9, 17.2
   * - hold buffers, share of standard-cell area
     - 6,968, 4.81 %
     - 4,517, 3.15 %
   * - placed cells (without taps and fill)
     - 61,142
     - 60,459, of them 1,088 spares and 8 revision twins
   * - cells after synthesis
     - 48,339
     - 48,367
   * - spares
     - none
     - 64 clusters, 1,088 cells, 141.8 um2 (1.24 % of the standard-cell area)
   * - utilization (cells, taps and macros over the core)
     - 50.41 %
     - 50.64 %, 50.25 % without the spares
   * - ``core_clk`` insertion, latest at SS, mean at TT; skew at SS
     - 285.9, 209.3; 32.1
     - 307.0, 224.0; 38.2
   * - ``host_clk`` latest at SS; skew at SS
     - 257.4; 32.2
     - 286.7; 32.1
   * - ``dut_clk`` latest at SS; skew at SS
     - 272.0; 17.2
     - 297.3; 23.2
   * - ``apb_clk`` latest at SS; skew at SS
     - 214.4; 7.1
     - 243.6; 10.1
   * - macro clock lead at SS (at TT)
     - 10.6 to 36.5 (from 4.9)
     - 17.0 to 40.5 (11.8 to 32.0)
   * - SLVT share
     - 2.69 %
     - 5.05 %
   * - wire length
     - 567,008 um
     - 555,932 um
   * - global-route edges over adjusted capacity, before and after repair (all with free tracks)
     - 12 and 12 (13 tracks)
     - 15 and 19 (21 tracks)
   * - static IR drop, VDD
     - 2.09 % (14.7 mV)
     - 1.91 % (13.4 mV)
   * - power of the workload (of it in the macros)
     - 74.8 mW (58.6)
     - 76.4 mW (58.6)

The clock trees are 20 to 30 ps later at SS than on release 1.0, within the 350 ps limit. Hold buffers fell
by 2,451. ``make hold-breakdown`` on both layouts (Layout metrics, section Hold buffers by path class) puts
the fall on scan-shift paths: 1,149 buffers against 3,163, of which the routing stage's repair on global
routes added 481 against 2,988. Input ports under the test-mode input delay took 1,822 against 2,306, macro
inputs 512 against 391 and output ports 190 against 19. Why the routing stage needed fewer scan-shift
buffers on this layout was not traced. Synthesis chose more LVT and SLVT cells for the RTL with the revision
cells, which moved SLVT from 2.69 % to 5.05 %. The 1.6 mW more of workload power lies in the standard cells,
7.7 mW of it in the clock network against 6.6 mW in the first run of this release; it was not broken down
further.

Metal-only trial
----------------

The stage was tried on a scratch build of the release layout with ``make eco-trial``, which changes the
revision from 0x01 to 0x02 by ``eco/revision_0x02.txt``: bit 0 moves from its tie-high cell to the tie-low
twin, and bit 1 from its tie-low cell to the tie-high twin. The trial is not part of the release, whose
layout keeps revision 0x01.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``make metal-eco ECO=eco/revision_0x02.txt``
     - 4 edits, nets ``revision_0`` and ``revision_1`` each with one driver (the twin) and one load; 2 nets
       routed again and no other, 0 router violations; 647,641 instances as in the base
   * - the stage's timing on its own extraction (ps)
     - setup 61.1 (func slow), 308.3 (func fast); hold 46.2 (slow), 17.5 (fast); TNS 0 in every mode, as the
       base
   * - ``make check-base-layers``
     - BASE LAYERS PASS: all 27 compared layers and datatypes equal, below V1, M1, V7, M8, V8 and M9
   * - ID read on ``eco.v`` with ``+revision=02`` (``make eco-trial-id-read``)
     - BENCH PASS, 16,473 checks, 0 errors: ID reads 0x434D4502
   * - ``signoff run signoff/cme_engine_eco.toml --only frozen,rtl,lvs,slack,electrical,routing``
     - ``rtl`` 6 of 6 against the RTL with revision 0x02, ``lvs`` 7 of 7, ``slack`` 69 of 69, ``electrical``
       28 of 28, ``routing`` 6 of 6; ``frozen`` failed on M1 (below)
   * - ``signoff run signoff/cme_engine_eco.toml --only frozen``, M1 left out of the frozen layers
     - ``frozen`` 7 of 7: base layers, pins, outline and the wires of V7, M8, V8 and M9 unchanged; figures
       cells_added 2, cells_removed 2, cells_resized 0, cells_moved 0, nets_rerouted 2

The sign-off's slack of the ECO layout equals that of the base in every mode and corner (setup +70.7,
+251.6 and +306.5 ps in func at SS, TT and FF, hold +45.7, +27.9 and +17.2 ps), because the changed nets
are constant. The frozen check first listed M1 among the frozen layers. It then reported the two new V1
vias that land the rerouted nets on the twins' M1 pins as changes on M1:

.. code-block:: text

   FAIL  frozen       6 of 7 items passed, 236 s
           fail layer/M1: 2 changes: revision_0 (VIA12 new at 54.513 12.375), revision_1 (VIA12 new at 69.363 16.821)

A metal-only change always lands on a cell's M1 pin through V1, so M1 was taken out of the configuration's
frozen layers, with that reason written in it. The M1 shapes themselves are held by the base-layer check,
which compares M1 of the two GDS files and found them equal. The frozen check's figures give
``cells_added`` and ``cells_removed`` of 2 each beside ``base_layers`` with 0 changes; they are reported
here as printed, and the stage's own comparison found the same 647,641 instances with the same masters,
places and orientations as the base.

The equivalence checker was also run on the ECO netlist against the RTL with revision 0x02 (``make
eco-trial-equivalence``), first on the same change made to the layout built before the rebuilt stacks got
their top vias, whose logic equals this layout's, with its 1,200 s budget, and again with the four resets
named and 2,400 s, then on the ECO netlist of the release layout with 1,200 s. All three
gave no answer: the checker found no relation between the registers within its budget, and left the three
lockup latches of the scan chains and the 192 spare flops without a partner (its verdict lines are in
``tools/logs/eqcheck_revision_trial.txt``). No answer is not a pass; the trial's
equivalence verdict is the sign-off's ``rtl`` check above. The checker proves the placed netlist, before
the chains are stitched, in ``make equivalence``.

Release run
-----------

The release run was made in a clean clone of commit 760d68c, placed beside the locked limits so that the
lock check compares them, with an empty build folder: ``make final gds views`` built the layout from the
RTL, and ``signoff run signoff/cme_engine.toml --release`` then ran every check, the faults included. It
ended with SIGNOFF PASS: 30 checks passed, among them ``lock`` (2 of 2, the project's copies equal to the
locked files), the 11 faults (the ten review findings and the stop-request rule, 200 s) and ``record``
(20 of 20 figures within tolerance of runs/signoff.csv, which ``signoff_1_1`` recorded on the same
commit), with frozen, antenna, rebuilt and levels not applicable. Its check lines are not kept; those of
the second release run below, on the same layout, are. The clone's ``final.def`` equals that of the working build of
``signoff_1_1``, dates aside. In the same clone the project's own checks that ``make signoff`` runs after the
sign-off passed (``make -k metrics check-spares scan-chains scan-flush reset-check reset-check-netlist
check-abstract check-abstract-route check-models``, exit 0): the metrics tables, equal to those of
``signoff_1_1``, the spare check, the scan trace and flush of 16 chains, the reset check on the RTL and on
``final.v``, the abstract's reserved tracks, the routed top across the abstract, and 66 port-group slacks
of the nine models. The later commits change only documents and the trial's configuration, which the
release run does not read.

The hand-off folder of release 1.1 (``make handoff`` on the layout of ``signoff_1_1``) holds the GDS, the
abstract, the netlist, the SPEF, the nine timing models and the three stand-alone SDC files, with their
sizes and hashes in ``files.txt``.

CI and the placed layout
------------------------

``.ci/run`` in a clean clone of commit f1b5953 with an empty HOME failed on ``check-design`` (495 s), on the
placed layout that CI builds:

.. code-block:: text

   FAIL  timing setup (func): 192 unclocked register/latch pins: spare_bankeast_y038_flop_0/CLK; ...
   FAIL  supply pins: 61503 instances, 2192 supply pins off VDD or VSS: spare_west_y015_tielo_0/VDD is unconnected; ...

The spares and the revision twins are created after the floorplan connected the supplies, and their supply
pins stayed off VDD and VSS until the routing stage connected them again after the fill. The place stage
now connects them as soon as they are placed. The spare flops' clocks are tied low by design, so the design
check notes them and leaves them to the spare check. Commit 1a1ca86 holds both changes. Its layout, rebuilt
from the floorplan of ``signoff_1_1`` (``make final gds views``), has a ``final.def`` and a ``final.v`` equal
to those of ``signoff_1_1``, dates aside; the placed DEF differs only in listing the supply connections.
``.ci/run`` then passed in a clean clone of 1a1ca86 with an empty HOME in 513 s.

Release run of commit 1a1ca86
-----------------------------

The release run was made again in a clean clone of commit 1a1ca86, placed beside the locked limits, with
an empty build folder, by ``make final gds views`` and ``signoff run signoff/cme_engine.toml --release``.
The clone's ``final.def`` equals that of ``signoff_1_1``, dates aside. It ended with SIGNOFF PASS: 30 checks
passed, among them ``lock`` (2 of 2), the 11 faults (167 s) and ``record`` (20 of 20), with frozen,
antenna, rebuilt and levels not applicable. The check lines, as the command printed them, are in
``runs/release_1_1_report.txt``. In the same clone the project's own checks of ``make signoff``
passed (exit 0): the metrics, the spare check, the scan trace and flush, the reset check on the RTL and on
``final.v``, the abstract's reserved tracks, the routed top across the abstract and the model check.

Integration figures
-------------------

Until release 2.1 the integration notes gave the figures below for release 1.1 (layout of commit 760d68c,
run ``signoff_1_1``). It keeps the outline, the macros, the pins, the reserved M7 tracks, the straps and the
constraints of release 1.0, adds the spare clusters and the revision tie cells, and rebuilds 132 supply
stacks at the macro keep-outs. Its figures that differ from release 1.0's (run record Release 1.0, section
Integration figures):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - static drop, VDD
     - 2.09 % (14.7 mV)
     - 1.91 % (13.4 mV)
   * - power of the workload
     - 74.8 mW
     - 76.4 mW
   * - ``core_clk`` latest register at SS, mean at TT
     - 285.9 ps, 209.3 ps
     - 307.0 ps, 224.0 ps
   * - mean ``scan_clk`` arrival in capture at SS (core, host, dut, apb)
     - 338.5 ps over every register
     - 352.9, 355.9, 358.9, 338.5 ps
   * - setup and hold slack (sign-off)
     - +31.8 ps (func SS), +18.2 ps (FF)
     - +70.7 ps (func SS), +17.2 ps (FF)
   * - timing models against flat timing
     - 66 port-group slacks within 4.83 ps
     - 66 port-group slacks within 5.75 ps (apb_clk, limit 100 ps)

The ECO readiness of the notes was that of release 1.1. 64 clusters of 17 cells stood over the
standard-cell area, 1,088 cells and 141.8 um2 in all, and every point of the standard-cell area lay within
25 um of a complete cluster, an eighth of the 941.1 ps ``core_clk`` period at SS.

.. list-table::
   :header-rows: 1

   * - strip
     - x of the strip (um)
     - clusters
     - farthest point (um)
   * - ``west``, beside the call-site and return ports
     - 2.16 to 16.2
     - 10
     - 18.5
   * - ``buffers``, the return-buffer column
     - 16.2 to 26.72
     - 8
     - 16.8
   * - ``centre1``, ``centre2``
     - 26.72 to 78.408
     - 20
     - 24.5
   * - ``bankwest``, below the west bank column
     - 78.408 to 97.288
     - 3
     - 20.9
   * - ``channel``, the bank channel
     - 97.288 to 119.88
     - 10
     - 22.8
   * - ``bankeast``, below the east bank column
     - 119.88 to 138.76
     - 3
     - 20.6
   * - ``east``, beside the host streams
     - 138.76 to 157.788
     - 10
     - 21.0

The revision in the low byte of ID was 0x01 up to release 1.1, from these tie cells:

.. list-table::
   :header-rows: 1

   * - bit
     - net
     - tie cell
     - twin
     - place (um)
   * - 0
     - ``revision_0``
     - ``u_apb_regs.g_revision[0].u_tie/_1_`` (TIEHIx1)
     - ``revision_twin_0`` (TIELOx1)
     - (54.216, 12.15)
   * - 1 to 7
     - ``revision_1`` to ``revision_7``
     - ``u_apb_regs.g_revision[N].u_tie/_1_`` (TIELOx1)
     - ``revision_twin_1`` to ``_7`` (TIEHIx1)
     - x 68.256 to 74.466, y 14.58 to 16.74

The trial list ``eco/revision_0x02.txt`` moves bits 0 and 1 to their twins, which gives 0x02, and release
1.2's change list starts with the same four lines:

.. code-block:: text

   disconnect u_apb_regs.g_revision\[0\].u_tie/_1_ H
   connect revision_twin_0 L revision_0
   disconnect u_apb_regs.g_revision\[1\].u_tie/_1_ L
   connect revision_twin_1 H revision_1
