Release 3.0: compact derivative of release 2.1
===============================================

Release 3.0 is release 2.1's design, the 1.2 GHz grade (``core_clk`` at 833.3 ps) with gated macro clocks,
laid out on a die of 142.992 um by 214.488 um (30,670 um2) in place of the 159.948 um by 239.922 um (38,375
um2) fixed at RTL freeze. RTL, THREADS 32, the twelve macros, the constraints of the three modes and the
grade's limits stay. The limits come from ``signoff/cme_engine_compact.limits.toml``, locked, which holds the
grade's limits without the outline goal of RTL freeze, and are included unchanged by
``signoff/cme_engine_3_0.toml`` with the fault entries. The floorplan is derived in the plan's section
Compact derivative.

.. image:: ../doc/layout_3_0.png
   :alt: floorplan of the routed layout of release 3.0

The routed layout of run 2, drawn by ``make picture`` from its DEF.

Outline
-------

The target is a die of at most 30,700 um2, 80 % of the frozen outline. The outline kept 3:2 with the long
edges west and east, since the west edge carries 668 of the 1,059 signal pins and every interface keeps its
side and its pin order. Its core of 138.672 um by 208.44 um holds release 2.1's 18,300 um2 of cells, taps and
macros at 63 %. The strips between the macro columns were sized from release 2.1's placed standard-cell
area, strip by strip, and the macros keep the sides that the data flow gives them (plan, section Compact
derivative). One outline was tried, and it met the target at the first global route, so no second or third
attempt was needed.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - result
   * - 1
     - 9d8ef2a
     - first floorplan: west column at x = 65.664 um (clear of the tap columns at x = 77.004 um, which
       left the band's spare cluster no place at x = 69.12 um), east column at x = 105.408 um
     - placement +39.3 ps; global route 14 gcell edges over the adjusted capacity by 14 tracks, all with
       free tracks, +33.7 ps; detailed route left 375 faults (250 end-of-line keep-out, 125 minimum area),
       all on VSS M2 rails at x = 123.17 to 123.23 um; stopped before the ECO stage
   * - 2
     - 75567e7
     - east column at x = 103.68 um
     - placement +54.1 ps, clock trees +28.4 / +10.5 ps, global route 9 edges over the adjusted capacity
       by 9 tracks, all with free tracks; 0 router violations; ECO 3 hold buffers; +35.4 / +10.2 ps on the
       flow's timer

The faults of run 1 lay where the rows east of the east bank column begin, at the column's halo edge
(x = 123.208 um), 0.02 um from the centre of a VSS M9 strap. Each strap reaches the rails through a single
via column at its centre, and a rail that begins under that column is left a stub that the rules reject.
Release 2.1's columns had been placed clear of the strap centres for the same reason. Run 2 moved the east
column one macro grid step west and the channel back to 21.3 um, so that every halo edge lies at least 0.5 um
from a strap centre.

Global route
------------

The global route of run 2 (``build/r30/flow/global_route.odb``), after its repair, measured by
``make congestion-map`` from the router's guides. Use is the wires over the busier edge of a gcell against its
free tracks less the flow's adjustment of 25 %:

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - mean use
     - 99th percentile
     - gcells over 100 %
   * - M2
     - horizontal
     - 13.6 %
     - 51.3 %
     - 0
   * - M3
     - vertical
     - 35.3 %
     - 91.7 %
     - 3
   * - M4
     - horizontal
     - 30.8 %
     - 77.8 %
     - 0
   * - M5
     - vertical
     - 28.4 %
     - 88.9 %
     - 0
   * - M6
     - horizontal
     - 26.3 %
     - 88.9 %
     - 5
   * - M7
     - vertical
     - 10.3 %
     - 80.0 %
     - 0

M3 is the most used layer (release 2.1: M3, 27.3 % mean, by the same target on its own global route). The
router reported 9 gcell edges over the adjusted capacity, by 9 tracks, every one with free tracks, so there
was no overflow; the map's own capacity model counts 8 gcells over 100 %. The picture shows M3 and M5
busiest along the bank channel and the return-buffer column, and M6 over the upper two west banks, where
the routes from the packer in the centre reach the channel.

.. image:: ../doc/congestion_3_0.png
   :alt: congestion by layer at global route, release 3.0

Sign-off
--------

``make signoff RECORD=1`` on the layout of run 2 (commit 75567e7, ``final.def`` eed4866f..., committed in
``eco/release_3_0_final_def.sha256``) ended with SIGNOFF PASS: 29 checks passed, with frozen, antenna,
rebuilt, levels and record not applicable (run ``signoff_3_0``, excerpt ``runs/release_3_0_report.txt``). The
lock check compared the two locked items and the faults check passed. The die figure is 30,670 um2 against
the target of 30,700 um2. The project's own checks were run by ``make signoff-own`` beside the sign-off's
last checks, on the same layout, and passed but for the coupling estimate (below): ``final.def`` against its
SHA-256, the metrics, the hold breakdown, the spare check, scan trace and flush, the reset check on the RTL
and on ``final.v``, ID and STATUS reads on ``final.v``, the placed netlist EQUIVALENT, the abstract's reserved
tracks, a small top routed across the abstract (ABSTRACT ROUTE PASS) and the timing models against flat
timing (66 slacks, MODEL CHECK PASS).

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 3.0
     - bar
   * - die (um2)
     - 38,375
     - 30,670
     - at most 30,700
   * - utilization (``make metrics``)
     - 50.35 %
     - 62.99 %
     - near 63 %
   * - wire length (um)
     - 567,835
     - 550,190
     -
   * - placed cells
     - 59,861
     - 58,939
     -
   * - setup, func SS (ps)
     - +45.2
     - +41.7
     - at least 0
   * - hold, FF (ps)
     - +10.9
     - +10.4
     - at least +4.6
   * - power of the workload (mW)
     - 45.48
     - 46.14
     - not above 45.48
   * - idle power (mW)
     - 33.42
     - 34.13
     -
   * - static drop VDD / VSS
     - 1.27 % / 1.82 %
     - 2.36 % / 1.22 %
     - 3 %
   * - hold buffers (``make metrics``)
     - 3,420, 2.49 %
     - 3,152, 2.29 %
     - 8 %
   * - SLVT cells
     - 3.71 %
     - 4.69 %
     - 25 %
   * - skew core / host / dut at SS (ps)
     - 33.1 / 33.6 / 25.5
     - 43.0 / 24.1 / 18.7
     - 80
   * - insertion, latest at SS / core_clk mean at TT (ps)
     - 295.8 / 219.9
     - 299.9 / 215.6
     - 350 / about 250
   * - macro clock lead at SS (ps)
     - 18.9 to 37.4
     - 8.7 to 34.3
     - about 30
   * - spares
     - 84 clusters, 186.2 um2 (1.65 %), farthest 21.8 um
     - 68 clusters, 150.7 um2 (1.34 %), farthest 19.6 um
     - 1 to 2 %, 22 um
   * - global route
     - 16 edges over the adjusted capacity by 18 tracks, all free; M3 most used (27.3 %)
     - 9 edges by 9 tracks, all free; M3 most used (35.3 %)
     - no overflow

The release 2.1 column is run ``signoff_2_1`` and its record; the release 3.0 column is run ``signoff_3_0``,
``make metrics`` of ``make signoff-own`` and ``make congestion-map``. The tables below were written by
``make compare-parts`` from the two sign-off run folders and by ``make power-breakdown POWER_RELEASE=3.0``
(``runs/power_3_0_*.csv``).

Power
-----

The workload's power is 46.14 mW, 0.66 mW (1.5 %) above release 2.1's 45.48 mW, so the bar is not met and
the figure is listed. ``make power-breakdown`` puts the difference in the clock tree: 992 clock buffers
against 892, 6.69 mW against 6.04 mW, which is 0.65 of the 0.66 mW. Register and macro clock pins, logic,
hold buffers and macros are within 0.04 mW of release 2.1's. The tree builder made 100 more buffers on the
denser core; why it needed them, and whether a larger cluster size or leaf buffer would recover them, was
not traced. Leakage at TT is 1.668 mW against 1.659 mW. Idle power is 34.13 mW (33.42 mW), from the same
zero-delay simulation of ``final.v``.

Coupling on hold
----------------

``make coupling-hold`` now estimates every hold end of every mode. On release 3.0 it failed: 186 ends are
short of their estimated coupling delta, the worst
``u_return_port.g_site[0].g_record[13].value[10]$_DFF_P_/SI`` in shift with 11.82 ps of slack against a
delta of 28.10 ps, most of them scan-shift SI ends and ``u_ingress`` FIFO entries. The estimate is an upper
bound (every aggressor switching at once against the victim, no timing windows), and the sign-off, which has
no crosstalk analysis, passes hold everywhere at +10.4 ps. The ECO stage's guard list
(``flow/coupling_guard.tcl``) is release 2.1's three ends, since one file serves both parts. A guard list of
release 3.0's own and a new ECO stage, then a full sign-off, are needed to close this; there was no time for
it in this session, so it is listed open. Release 2.1 itself has one end short by up to 0.79 ps on the same
estimate (run record Coupling on hold at every end of release 2.1).

DRC windows
-----------

The sign-off's default draw covers 66 of the die's 330 windows. ``make drc-draws-until`` drew the default
draw again (``build/r30/drc_draws/default``, PASS) and then stopped in its count: the window boxes of the
smaller die do not fall on one 10 um tile each (window 0 spans 83.521 to 95.925 um in x), so the count's
tiling rule, which fitted release 2.1's die of 384 windows, does not fit release 3.0's of 330. No seeded draw
of release 3.0 was made. Both are listed open.

Not done
--------

- The release run (``--release`` from a clean clone beside the locked files) was not run, nor the clean
  clone's rebuild of ``final.def``: the session's time went to the layout and this sign-off.
- ``.ci/run`` was not run on the commits of release 3.0.
- The hand-off views were written by ``make signoff-own``'s dependencies (``build/r30/flow/views``);
  ``make handoff`` was not run.
- Only one outline was tried; it met the die target at the first global route.

Comparison tables
-----------------

Setup and hold slack (ps) by mode and corner

.. list-table::
   :header-rows: 1

   * - mode, corner
     - release 2.1: setup / hold
     - release 3.0: setup / hold
   * - func SS
     - +45.2 / +34.0
     - +41.7 / +30.7
   * - func TT
     - +219.4 / +20.9
     - +269.7 / +17.3
   * - func FF
     - +303.0 / +10.9
     - +332.4 / +10.4
   * - shift SS
     - +3327.9 / +34.0
     - +3301.2 / +30.7
   * - shift TT
     - +3448.7 / +20.9
     - +3436.6 / +17.3
   * - shift FF
     - +3508.8 / +10.9
     - +3511.0 / +10.4
   * - capture SS
     - +3327.7 / +34.0
     - +3301.2 / +30.7
   * - capture TT
     - +3448.6 / +20.9
     - +3436.6 / +17.3
   * - capture FF
     - +3508.7 / +10.9
     - +3511.0 / +10.4

Layout figures of the sign-off, as recorded in the figures file

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 3.0
   * - wire length (um)
     - 567,835
     - 550,190
   * - power of the workload (mW)
     - 45.48
     - 46.14
   * - standard-cell area (um2)
     - 11,301.1
     - 11,235.2
   * - cells after synthesis
     - 48,612
     - 48,612

Worst setup path of each path group at func SS

.. list-table::
   :header-rows: 1

   * - path group
     - release 2.1
     - release 3.0
   * - apb_clk
     - +1507.8 ps, ``apb_penable`` to ``apb_pready``
     - +1523.9 ps, ``apb_penable`` to ``apb_pready``
   * - core_clk
     - +45.2 ps, ``u_apb_regs.config_outstanding_limit[0]$_DFFE_PP_`` to ``u_tracker.eligible_two_q[1]$_SDFF_PP0_``
     - +41.7 ps, ``u_tracker.grant_q[28]$_SDFF_PP0_`` to ``u_tracker.candidate_index_q[3][1]$_SDFF_PP0_``
   * - dut_clk
     - +50.5 ps, ``cs0_header[1]`` to ``u_ingress.site_ready[0]$_SDFF_PP0_``
     - +114.7 ps, ``cs0_header[0]`` to ``u_ingress.site_ready[0]$_SDFF_PP0_``
   * - host_clk
     - +52.8 ps, ``s_axis_ret_tdata[66]`` to ``u_host_if.u_return.g_entry[3].value[66]$_DFF_P_``
     - +149.7 ps, ``m_axis_call_tready`` to ``u_host_if.u_outbound.rd_valid$_DFF_P_``
   * - path delay
     - +104.2 ps, ``dut_rst_n`` to ``u_core_power_on_reset/u_bypass/A2``
     - +256.2 ps, ``u_host_if.u_outbound.g_entry[15].value[128]$_DFF_P_`` to ``u_host_if.u_outbound.rd_valid$_DFF_P_``

Power of the workload by group (mW)

.. list-table::
   :header-rows: 1

   * - group
     - release 2.1
     - release 3.0
   * - clock buffers and muxes
     - 6.040
     - 6.691
   * - clock gates
     - 0.486
     - 0.494
   * - register clock pins
     - 5.644
     - 5.679
   * - macro clock pins
     - 5.993
     - 5.993
   * - clock network, sum of the four above
     - 18.162
     - 18.857
   * - registers apart from clock pins
     - 2.244
     - 2.236
   * - combinational logic
     - 2.430
     - 2.391
   * - hold buffers
     - 0.530
     - 0.540
   * - spare and tie cells
     - 0.000
     - 0.000
   * - macros apart from clock pins
     - 1.712
     - 1.714
   * - locked macro adder
     - 20.400
     - 20.400
   * - total
     - 45.478
     - 46.138

Power of the workload by kind (mW)

.. list-table::
   :header-rows: 1

   * - kind
     - release 2.1
     - release 3.0
   * - internal
     - 17.758
     - 18.327
   * - switching
     - 5.661
     - 5.742
   * - leakage
     - 1.659
     - 1.668
   * - locked macro adder
     - 20.400
     - 20.400
   * - total
     - 45.478
     - 46.138

Power of the workload by unit (mW)

.. list-table::
   :header-rows: 1

   * - unit
     - release 2.1
     - release 3.0
   * - u_ingress
     - 1.111
     - 1.150
   * - u_packer
     - 1.747
     - 1.752
   * - u_tracker
     - 7.548
     - 8.048
   * - u_bank_ctrl
     - 7.042
     - 6.970
   * - u_scatter
     - 2.127
     - 2.384
   * - u_host_if
     - 3.311
     - 3.225
   * - u_return_port
     - 1.416
     - 1.399
   * - u_apb_regs
     - 0.367
     - 0.383
   * - u_stop
     - 0.017
     - 0.018
   * - other
     - 0.049
     - 0.030
   * - shared
     - 0.343
     - 0.380
   * - adder
     - 20.400
     - 20.400
   * - total
     - 45.478
     - 46.138

Idle power by group (mW)

.. list-table::
   :header-rows: 1

   * - group
     - release 2.1
     - release 3.0
   * - clock buffers and muxes
     - 5.792
     - 6.446
   * - clock gates
     - 0.428
     - 0.433
   * - combinational logic
     - 0.018
     - 0.024
   * - hold buffers
     - 0.001
     - 0.001
   * - macros
     - 1.547
     - 1.547
   * - registers
     - 5.238
     - 5.274
   * - spare and tie cells
     - 0.000
     - 0.000
   * - locked macro adder
     - 20.400
     - 20.400
   * - total
     - 33.424
     - 34.125
   * - of which internal, switching, leakage
     - 8.282 3.079 1.663
     - 8.904 3.148 1.674

Leakage at TT by threshold voltage (mW)

.. list-table::
   :header-rows: 1

   * - threshold voltage
     - release 2.1
     - release 3.0
   * - RVT
     - 0.0091
     - 0.0089
   * - LVT
     - 0.0036
     - 0.0041
   * - SLVT
     - 0.0993
     - 0.1086
   * - macros
     - 1.5468
     - 1.5468
   * - total
     - 1.6588
     - 1.6684

Leakage at FF by threshold voltage (mW)

.. list-table::
   :header-rows: 1

   * - threshold voltage
     - release 2.1
     - release 3.0
   * - RVT
     - 0.0062
     - 0.0061
   * - LVT
     - 0.0020
     - 0.0022
   * - SLVT
     - 0.0618
     - 0.0677
   * - macros
     - 1.5468
     - 1.5468
   * - total
     - 1.6168
     - 1.6228

