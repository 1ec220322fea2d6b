Release 2.1: power recovery on the 1.2 GHz grade
=================================================

Release 2.1 is release 2.0's grade (``core_clk`` at 833.3 ps) with the workload's power brought from 80.52 mW
to 45.48 mW, under the 76.43 mW of the 1.0625 GHz part, so that the grade fits that part's power budget.
Function, period, outline, macros, pins, reserved M7 tracks, supply grid, spare clusters and constraints
are release 2.0's, and the grade's locked limits (``signoff/cme_engine_1200.limits.toml``) are included
unchanged by a configuration of its own, ``signoff/cme_engine_2_1.toml``. The bench is locked and was not
changed. Releases 2.0 and 1.2 are built from their own commit (09ff593).

.. image:: ../doc/layout_2_1.png
   :alt: floorplan of the routed layout of release 2.1

The routed layout of run 5, drawn by ``make picture`` from its DEF.

Breakdown and ranking
---------------------

The breakdown of release 2.0's power was made first, from the sign-off's own power run of release 2.0 (run
``signoff_2_0``, commit 8ed7fe5), before any change (run record Power breakdown of release 2.0). Its per
instance table and the locked macro adder of 20.40 mW make 80.516 mW, the sign-off's figure. Ranked by the
milliwatts that a lever could remove:

.. list-table::
   :header-rows: 1

   * - cause
     - mW on release 2.0
     - lever
   * - macro clock pins toggling in cycles with the macro's enable low
     - 34.91 of 40.90
     - a clock gate in front of each macro clock pin, enabled by its port's access (RTL)
   * - free-running clock buffers and muxes
     - 5.77 of 6.17
     - held banks behind gates nearer the root, fewer and smaller leaf buffers
   * - clock pins of ungated registers in cycles that keep their value
     - 5.03 of 5.23
     - gates on the held banks of ``u_tracker`` and ``u_scatter``
   * - macro leakage
     - 1.55
     - none in the design
   * - hold buffers
     - 0.48
     - fewer buffers; the largest class, input ports under the test-mode input delay, stays
   * - SLVT leakage at TT
     - 0.12
     - LVT or RVT where the slack allows

The first cause lies in the RTL: the memory wrappers tied each macro clock pin to the free-running clock, and
the macros' views charge 1.345 pJ for every clock edge whatever the enable, while the enables are high in
only 2 % to 19 % of the workload's cycles. Release 2.1 gates each macro clock (run record RTL change after
freeze: macro clock gates). That one fix took the power to 45.37 mW on the first layout, 31 mW under the
target, so the next causes were not acted on: each is a further RTL change after freeze or a trade of slack
for microwatts that the target does not ask for. No threshold-voltage recovery was made, so no slack was
spent on it. The largest class of hold buffers, input ports under the test-mode input delay of the limits,
stays, because the specification does not state when the tester forces the inputs.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result (flow's timer at func SS, then the sign-off's)
   * - 1 (commit 6953309)
     - the macro clock gates; the flow as in release 2.0
     - placement +71.3 ps, clock trees +23.1 / +12.0 ps, final +31.3 / +7.6 ps; ``signoff run --only
       power,slack,electrical`` (``r21_quick``): 45.37 mW, 69 of 69 slack items, setup +40.2 ps, hold
       +11.1 ps, electrical failed
   * - 2 (commit 3de315a)
     - a lockup latch takes the leaf buffer's input where the leaf already drives 32 pins
     - clock trees +28.6 / +12.0 ps, final +36.7 / +10.6 ps; ``r21_quick2``: 45.48 mW, setup +45.2 ps, hold
       +10.9 ps, electrical 28 of 28
   * - 3
     - coupling guard given as the shortfall alone
     - no end missed the ECO margin with it; ``final.def`` equal to run 2's
   * - 4
     - coupling guard measured per end and mode
     - stopped: a pin's uncertainty holds in every mode, so the second mode measured the first one's guard
   * - 5 (commits 9ebe654, f3aa063)
     - coupling guard per clock pin, measured before any guard is set
     - three hold buffers added; final +36.7 / +10.6 ps; the layout of the release

Run 1 failed the sign-off's fanout check in every mode and corner: ``clkbuf_leaf_0__19738_/Y 33 (at most
32)``. The tree builder had filled a leaf of the host return entry's gated clock with 32 flops, and the
stitching put a lockup latch on that leaf's net. From run 2 a latch whose launching flop's leaf already drives
32 pins takes the leaf buffer's input, one buffer earlier on the same branch, which closes it sooner and so
costs no hold (Implementation flow, Scan chains). The macro clock lead came out at 24 to 35 ps at SS after the
clock trees, nearer the planned 30 ps than release 2.0's 11 to 32 ps, since the tree builder now builds it at
the gates, which stand next to the macro pins.

Coupling on hold
----------------

The review of release 2.0 asked why the grade had some 9,000 ends within the router's coupling guard against
about 750 on release 1.1's base, and what covers coupling on hold. The run record Hold margin of the 1.2 GHz
grade answers the first: after the clock trees and on global routes the grade has 1.0 to 1.4 times the base's
ends near the margin, with the same chain order, clock leaves and SI wires, and both parts carry a dense band
of same-leaf SI ends at 20 to 25 ps set by the scan flops' clock-to-output delay at FF. The twelvefold count
was what the router's first padding pass, capped in area, left on the grade. The cause lies neither in the
chain order nor in the trees, so neither was changed.

For the second, ``make coupling-hold`` estimates the coupling delay of each hold end from the sign-off's
extraction: for every net on the launch clock, data and capture clock paths, the driver's drive resistance
at FF times the net's coupling capacitance, summed, and compares it with the end's sign-off hold slack. It is
an upper bound (every aggressor switching at once, no timing windows). On release 2.0 14 of the 50 worst ends
of each mode were short, by up to 12.1 ps. On release 2.1's second layout, over the 400 worst ends of each
mode (1,200 rows, slack up to 19 ps), the deltas had a median of 1.42 ps and a largest of 19.34 ps, and three
ends were short::

    FAIL  7 ends whose estimated coupling delta exceeds their hold slack, worst
    u_return_port.g_site[2].u_commit_sync.capture[5]$_DFF_P_/D in shift: 15.73 ps slack, 19.34 ps delta

A uniform guard sized by the largest delta (20 ps of sign-off slack) would have padded 1,220 ends. The ECO
stage guards only the three, by the shortfall and 2 ps more (``flow/coupling_guard.tcl``, written by ``make
coupling-guard``). The router's timer read these ends 1.6 ps below the sign-off, with the 5 ps ECO margin met,
so a guard of the shortfall alone padded nothing (run 3). From run 5 each end's register clock pin gets a hold
uncertainty of the constraints' 10 ps, plus the end's own slack above the margin, plus the shortfall, and the
repair added three hold buffers. On the sign-off's extraction of run 5 (run ``signoff_2_1``, ``make coupling-hold`` in ``make signoff``) the
check passes over the 400 worst ends of each mode::

    estimated delta: median 1.41 ps, largest 14.36 ps over 1200 ends
    PASS  the hold slack of every end covers its estimated coupling delta, least left 0.67 ps at
    u_return_port.g_site[1].u_commit_sync.capture[5]$_DFF_P_/D in shift

The guard cost three hold buffers. Ends beyond the 400 worst of each mode, whose sign-off slack is above
about 19 ps, were not estimated; the largest delta of the 1,200 is 14.36 ps.

Sign-off
--------

``make signoff RECORD=1`` on commit f3aa063 (run ``signoff_2_1``, 2026-12-24) ended with SIGNOFF PASS: 29
checks passed; frozen, antenna, rebuilt, levels and record not applicable (the record was written, under
``cme_engine_2_1`` in runs/signoff.csv, so release 2.0's rows stay). The check lines and the verdict lines of
the project's own checks are in ``runs/release_2_1_report.txt``. Every own check passed: the committed ``final.def`` SHA-256, the clock, hold, SLVT and utilization metrics, the
hold breakdown, the coupling estimate (Coupling on hold), the spare check (84 clusters, farthest point 21.8
um of 22 um), the trace and flush of the 16 chains (18,928 flops, 3 lockup latches), the reset check on the
RTL and on ``final.v``, the ID read and the STATUS read with its 61 bit 3 checks on ``final.v``, the placed
netlist against the changed RTL (EQUIVALENT), the abstract with its reserved M7 tracks open, the small top
routed across it, and the nine timing models against flat timing (66 port-group slacks within 2.56 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1, run 5
   * - setup, hold (sign-off)
     - +45.2 ps (func SS), +10.9 ps (FF, all three modes)
   * - power of the workload (TT, run ``workload``), idle power
     - 45.48 mW, 33.42 mW
   * - static drop
     - 1.27 % VDD (8.9 mV), 1.82 % VSS (12.7 mV)
   * - hold buffers (``make metrics``)
     - 3,420, 281.0 um2, 2.49 % of the standard-cell area
   * - SLVT
     - 3.71 % of 59,861 standard cells
   * - utilization
     - 50.35 %
   * - ``core_clk`` insertion: latest at SS, mean at TT; skew at SS in core, host, dut
     - 295.8 ps, 219.9 ps; 33.1, 33.6, 25.5 ps
   * - macro clock lead at SS, FF
     - 18.9 to 37.4 ps, 12.8 to 27.4 ps
   * - mutants, default draw; coverage
     - 27 of 30 (90 %), 20 of 20 in control logic; lines and branches 100 %


Release 2.0 against release 2.1
-------------------------------

The tables of this section up to the power tables were written by ``make compare-parts`` from the folders
of runs ``signoff_2_0`` and ``signoff_2_1``, runs/signoff.csv and the power tables of ``make power-breakdown``
(``runs/power_2_0_*.csv`` from run ``signoff_2_0``, ``runs/power_2_1_*.csv`` from run ``signoff_2_1``; idle
power from the zero-delay idle simulation of each routed netlist). The layout table after them is from
``make metrics`` in the same runs.

Setup and hold slack (ps) by mode and corner

.. list-table::
   :header-rows: 1

   * - mode, corner
     - release 2.0: setup / hold
     - release 2.1: setup / hold
   * - func SS
     - +36.0 / +27.7
     - +45.2 / +34.0
   * - func TT
     - +242.7 / +17.1
     - +219.4 / +20.9
   * - func FF
     - +311.8 / +5.7
     - +303.0 / +10.9
   * - shift SS
     - +3292.2 / +23.9
     - +3327.9 / +34.0
   * - shift TT
     - +3420.7 / +16.2
     - +3448.7 / +20.9
   * - shift FF
     - +3492.2 / +4.6
     - +3508.8 / +10.9
   * - capture SS
     - +3292.1 / +23.9
     - +3327.7 / +34.0
   * - capture TT
     - +3420.6 / +16.3
     - +3448.6 / +20.9
   * - capture FF
     - +3492.1 / +4.6
     - +3508.7 / +10.9

Layout figures of the sign-off, as recorded in the figures file

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - wire length (um)
     - 552,039
     - 567,835
   * - power of the workload (mW)
     - 80.52
     - 45.48
   * - standard-cell area (um2)
     - 11,244.0
     - 11,301.1
   * - cells after synthesis
     - 48,420
     - 48,612

Worst setup path of each path group at func SS

.. list-table::
   :header-rows: 1

   * - path group
     - release 2.0
     - release 2.1
   * - apb_clk
     - +1551.1 ps, ``apb_penable`` to ``apb_pready``
     - +1507.8 ps, ``apb_penable`` to ``apb_pready``
   * - core_clk
     - +36.0 ps, ``u_tracker.outstanding[23][0]$_SDFF_PP0_`` to ``u_tracker.eligible_two_q[23]$_SDFF_PP0_``
     - +45.2 ps, ``u_apb_regs.config_outstanding_limit[0]$_DFFE_PP_`` to ``u_tracker.eligible_two_q[1]$_SDFF_PP0_``
   * - dut_clk
     - +120.8 ps, ``cs3_header[14]`` to ``u_ingress.site_ready[3]$_SDFF_PP0_``
     - +50.5 ps, ``cs0_header[1]`` to ``u_ingress.site_ready[0]$_SDFF_PP0_``
   * - host_clk
     - +115.5 ps, ``s_axis_ret_tdata[44]`` to ``u_host_if.u_return.g_entry[7].value[44]$_DFF_P_``
     - +52.8 ps, ``s_axis_ret_tdata[66]`` to ``u_host_if.u_return.g_entry[3].value[66]$_DFF_P_``
   * - path delay
     - +219.1 ps, ``u_host_if.u_outbound.g_entry[10].value[128]$_DFF_P_`` to ``u_host_if.u_outbound.rd_valid$_DFF_P_``
     - +104.2 ps, ``dut_rst_n`` to ``u_core_power_on_reset/u_bypass/A2``

Power of the workload by group (mW)

.. list-table::
   :header-rows: 1

   * - group
     - release 2.0
     - release 2.1
   * - clock buffers and muxes
     - 6.174
     - 6.040
   * - clock gates
     - 0.437
     - 0.486
   * - register clock pins
     - 5.706
     - 5.644
   * - macro clock pins
     - 40.902
     - 5.993
   * - clock network, sum of the four above
     - 53.218
     - 18.162
   * - registers apart from clock pins
     - 2.274
     - 2.244
   * - combinational logic
     - 2.434
     - 2.430
   * - hold buffers
     - 0.476
     - 0.530
   * - spare and tie cells
     - 0.000
     - 0.000
   * - macros apart from clock pins
     - 1.713
     - 1.712
   * - locked macro adder
     - 20.400
     - 20.400
   * - total
     - 80.516
     - 45.478

Power of the workload by kind (mW)

.. list-table::
   :header-rows: 1

   * - kind
     - release 2.0
     - release 2.1
   * - internal
     - 52.658
     - 17.758
   * - switching
     - 5.775
     - 5.661
   * - leakage
     - 1.683
     - 1.659
   * - locked macro adder
     - 20.400
     - 20.400
   * - total
     - 80.516
     - 45.478

Power of the workload by unit (mW)

.. list-table::
   :header-rows: 1

   * - unit
     - release 2.0
     - release 2.1
   * - u_ingress
     - 1.086
     - 1.111
   * - u_packer
     - 1.728
     - 1.747
   * - u_tracker
     - 13.019
     - 7.548
   * - u_bank_ctrl
     - 28.379
     - 7.042
   * - u_scatter
     - 2.153
     - 2.127
   * - u_host_if
     - 3.178
     - 3.311
   * - u_return_port
     - 9.841
     - 1.416
   * - u_apb_regs
     - 0.398
     - 0.367
   * - u_stop
     - 0.034
     - 0.017
   * - other
     - 0.033
     - 0.049
   * - shared
     - 0.267
     - 0.343
   * - adder
     - 20.400
     - 20.400
   * - total
     - 80.516
     - 45.478

Idle power by group (mW)

.. list-table::
   :header-rows: 1

   * - group
     - release 2.0
     - release 2.1
   * - clock buffers and muxes
     - 5.950
     - 5.792
   * - clock gates
     - 0.417
     - 0.428
   * - combinational logic
     - 0.051
     - 0.018
   * - hold buffers
     - 0.000
     - 0.001
   * - macros
     - 42.972
     - 1.547
   * - registers
     - 5.303
     - 5.238
   * - spare and tie cells
     - 0.000
     - 0.000
   * - locked macro adder
     - 20.400
     - 20.400
   * - total
     - 75.094
     - 33.424
   * - of which internal, switching, leakage
     - 49.747 3.252 1.696
     - 8.282 3.079 1.663

Leakage at TT by threshold voltage (mW)

.. list-table::
   :header-rows: 1

   * - threshold voltage
     - release 2.0
     - release 2.1
   * - RVT
     - 0.0087
     - 0.0091
   * - LVT
     - 0.0044
     - 0.0036
   * - SLVT
     - 0.1226
     - 0.0993
   * - macros
     - 1.5468
     - 1.5468
   * - total
     - 1.6825
     - 1.6588

Leakage at FF by threshold voltage (mW)

.. list-table::
   :header-rows: 1

   * - threshold voltage
     - release 2.0
     - release 2.1
   * - RVT
     - 0.0060
     - 0.0062
   * - LVT
     - 0.0023
     - 0.0020
   * - SLVT
     - 0.0768
     - 0.0618
   * - macros
     - 1.5468
     - 1.5468
   * - total
     - 1.6319
     - 1.6168

Layout figures (``make metrics`` and the sign-off's ``placement`` and ``ir``)

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - placed standard cells
     - 58,819
     - 59,861
   * - hold buffers
     - 2,902, 2.10 %
     - 3,420, 2.49 %
   * - SLVT
     - 7.48 %
     - 3.71 %
   * - utilization
     - 50.19 %
     - 50.35 %
   * - skew at SS, core, host, dut
     - 41.0, 21.8, 18.9 ps
     - 33.1, 33.6, 25.5 ps
   * - ``core_clk`` latest register at SS, mean at TT
     - 292.9 ps, 210.4 ps
     - 295.8 ps, 219.9 ps
   * - macro clock lead at SS, FF
     - 11.2 to 32.1 ps, 4.6 to 23.3 ps
     - 18.9 to 37.4 ps, 12.8 to 27.4 ps
   * - static drop, VDD and VSS
     - 2.12 %, 2.08 %
     - 1.27 %, 1.82 %

The macro clock pins went from 40.90 to 5.99 mW, and the units that hold the macros fell with them
(``u_bank_ctrl`` 28.38 to 7.04 mW, ``u_tracker`` 13.02 to 7.55 mW, ``u_return_port`` 9.84 to 1.42 mW). The
fourteen gates add 0.05 mW. Every other group moved by less than 0.15 mW, the spread of a new layout. In
idle the macros now draw their leakage alone (1.55 mW), and what is left is the free-running clock tree and
the registers' clock pins. The worst ``dut_clk`` and ``host_clk`` paths are input port paths, whose slack fell from 120.8 and 115.5 ps
to 50.5 and 52.8 ps; the port budgets count from the mean register arrival of the new trees, and where the
rest of the difference lies was not traced. Both meet with more than 50 ps.


DRC coverage
------------

The default draw of the sign-off and seeds 1 to 8 (``make drc-draws drc-windows``) passed with no marker
beyond the stock classes and covered 242 of the die's 384 windows (63 %), adding 77, 56, 33, 20, 22, 14, 10,
6 and 4 new windows in turn. Seeds 9 and 10 passed too but are not counted (run record DRC window coverage of
release 2.1). Neither the 90 % bar nor the rule of five poor draws in a row was reached before the
session's time ran out, so the item stays open. The 142 windows left out are listed by location in
``runs/drc_coverage_2_1_uncovered.txt`` (run record DRC window coverage of release 2.1): 73 of standard cells
and 69 over macros, most of them in the two bank columns.

Reproducibility and release run
-------------------------------

The ``final.def`` of run 5 has SHA-256 a39389d14d8bc059... (``eco/release_2_1_final_def.sha256``), the base
of any later metal change to release 2.1. A clean clone of commit f3aa063 beside the locked files
(``/var/cache/rel21/cme``), built by ``make synth layout views`` at the pinned thread counts while the full
sign-off and the DRC draws loaded the machine, gave the same ``final.def``.

``signoff run signoff/cme_engine_2_1.toml --release`` in a clean clone beside the locked files (run
``release_2_1``, 2026-12-24), built by ``make synth layout views`` on commit f3aa063 and brought to commit
099c08a (which adds runs/signoff.csv and runs/runs.csv only) before the run, ended with SIGNOFF PASS: 30
checks passed, the locked files compared (14 of 14 equal, no pending row off the locked list), the 11 faults
carried over caught, the record within tolerance (20 of 20); frozen, antenna, rebuilt and levels not
applicable. The lock check lists no item for limits of the configuration's own name, since the grade's
locked limits keep their name (``signoff/cme_engine_1200.limits.toml``), which the configuration includes and
which the file comparison found unchanged. Its figures equal those of ``signoff_2_1``. ``make signoff-own`` in
the same clone passed every project check, the committed ``final.def`` SHA-256 among them. The lines are in
``runs/release_2_1_release_report.txt``. ``.ci/run`` passed in a clean clone of commit f6b8857 beside the
locked files with an empty HOME, in 1283 s.

Releases 2.0 and 1.2
--------------------

Both are built from commit 09ff593 in a tree beside the project (``make rebuild-2.0``, ``make rebuild-1.2``)
and signed off there (``make signoff-2.0``, ``make signoff-1.2``). Their sources did not change, so their
full sign-offs were not run again; they stand on runs ``signoff_2_0``, ``release_2_0`` and ``signoff_1_2c``.

Neither rebuilt bit for bit on this machine. Release 2.0's rebuild gave the same synthesised netlist
(SHA-256 394261d4...), placement and clock trees, the same ``cts.def`` and ``global_route.odb``, and a detailed
route with one via more on M2, 23 lines of ``final.def`` (4a5cd184... against the committed c4257897...); cells
and placement are unchanged. A second rebuild in the same tree gave the same new route, and so did the route
stage run again in the clean clone of release 2.0's release run (``/var/cache/rel20/cme``), which had given
the signed-off route on 2026-12-23. Release 1.1's base in release 1.2's rebuild differs from its routing stage
on (261 lines of ``route.def``), and ``make check-base-def`` stops there. On one machine the routes repeat
(release 2.1's clean clone rebuilt its ``final.def`` equal), so the router's detailed route depends on
something outside its inputs and tool version that changed between the two sessions, most likely the
machine. This was not traced further, and it is listed in the README.

Not checked
-----------

- The power levers after the first were not tried (Breakdown and ranking).
- The coupling estimate covers the 400 worst hold ends of each mode; ends beyond them were not estimated.
- Releases 2.0 and 1.2 were not signed off again, and their rebuilds differ from their signed-off files as
  described above.
