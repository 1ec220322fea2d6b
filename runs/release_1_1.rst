Release 1.1
===========

Release 1.1 is the release 1.0 design made ready for metal-only ECOs, on the frozen outline. Its layout is
built from commit 760d68c. Against release 1.0 it adds the spare clusters and the revision tie cells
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

The clock trees are about 20 ps later at SS than on release 1.0 and within the 350 ps limit; the tree builder
saw a different placement around the fixed spare clusters. Hold buffers fell by 2,451. The hold breakdown
of release 1.0 (Layout metrics, section Hold buffers by path class) put 3,163 of its buffers on scan-shift
paths, most of them added by the routing stage's repair on global routes; this layout's chains and routes
needed fewer. Synthesis chose more LVT and SLVT cells for the same RTL, which moved SLVT from 2.69 % to
5.05 %. The 1.6 mW more of workload power lies in the standard cells; it was not broken down further.
