Layout on the frozen outline
============================

The block was signed off first on a die of 154.98 um by 232.47 um (commit ff7b905), 53.3 % used. The
specification fixes the outline at RTL freeze for 50 % of the frozen design, 18,154.8 um2 of cells, taps
and macros, which gives a core of 155.628 um by 233.55 um and a die of 159.948 um by 239.922 um (Engine
specification, Floorplan). The locked limits carry that outline as a goal on the die area (38,300 to
38,450 um2). The layout was moved to it by changing only the core size in the settings. The macros, pins,
straps and reserved tracks are placed by the same queries from the core's edges, and the RTL is unchanged.
Two changes came with the move: a fanout limit of 32 loads in every mode's constraints, and, after the
first sign-off run, repair of the scan-enable tree in the ECO stage.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - layout
     - verdict
   * - ``signoff_outline_1``
     - a04c05c
     - frozen outline, bank columns at x 82.944 and 124.416 um, ECO without scan-enable repair
     - SIGNOFF FAIL: electrical (40 scan enables at 328 ps against 320 ps at SS), record (expected after
       the move); the outline goal met
   * - ``signoff_outline_2``
     - 71e2451
     - as run 1, ECO with scan-enable repair
     - SIGNOFF PASS, 29 passed; own checks pass; IR drop 2.97 % of the 3 % limit
   * - ``signoff_outline_b``
     - 212f68b without the scan-out repair
     - bank columns back at x 79.488 and 120.96 um, east strip 20.1 um
     - stopped after the IR and electrical checks: IR drop 2.09 %, one scan-out buffer at 324.1 ps at SS
   * - ``signoff_outline_3``
     - 212f68b
     - as ``signoff_outline_b``, with the scan-out port buffers open to the ECO stage's slew repair
     - SIGNOFF PASS, 29 passed, recorded; own checks pass; IR drop 2.09 %

Findings and fixes by class
---------------------------

Slew. The sign-off found 40 scan-enable pins at 328 ps at SS, over the 320 ps limit, in every mode. The
flow's own report showed none. ``scan_en`` is held by case analysis in every mode (0 in func and capture,
1 in shift), so the timer propagates no transition on its tree, and neither repair at placement nor the
ECO stage saw the slew. The sign-off times slew regardless of case analysis. With ``scan_en`` left free in
a scratch session on the routed layout, the flow found exactly the 40 pins. The ECO stage now frees
``scan_en`` for one ``repair_design`` with a 10 % margin on the extracted wires and holds it again before
timing repair. It resized 7 cells and added 4 buffers, and the sign-off's electrical check then passed
28 of 28 items.

Fanout. Neither the kit's Liberty nor the specification limits fanout. Every mode now sets 32 loads, from
the drive of ``BUFx4`` at SS (Implementation flow, Constraints). On the layout of ff7b905, 194 nets had
more than 32 loads, up to 64, among them clock leaves of 64 sinks. The tree builder honours the limit
(its log: "drive 32 pin(s) at most (set_max_fanout)"), and the tree grew from 861 to 972 cells.

Setup and hold. No class needed work. On the final layout setup at func SS is +31.8 ps (+56.9 ps on the
old one) and the worst hold slack +18.2 ps at FF (+17.2 ps), by the sign-off. Hold repair placed 6,968
buffers, 4.81 % of the standard-cell area. No corner ends within 5 ps of zero hold. Some macro clock pins
lead the flops by only 10.6 ps at SS (4.9 ps at TT), against the planned 30 ps; hold at the macro inputs is
met in every corner, so the lead was not rebuilt.

Routing and DRC. The router finished with 0 violations. Global routing reported 56 gcell edges over the
adjusted capacity by 62 tracks, all with free tracks, at the west edge of the bank channel beside the
west bank column (x 97 to 99 um, y 137 to 165 um), on the first layout, and 12 edges by 13 tracks on the
final one. The sign-off's DRC found no marker beyond the stock classes in its default draw of windows, nor
in five further draws (DRC draws below).

Grid and IR. The static drop rose from 1.96 % to 2.97 % (20.8 mV), within the limit but leaving the top
almost nothing of its 3 %. The worst point on both rails is at x 122.7 um, y 170 um, at the east end of
the channel's rows beside the east bank column, where the roots of the ``core_clk`` tree
(``clkbuf_0_*``) and a leaf buffer sit. The M9 straps stand at fixed places from the core's west edge, a
VDD strap every 10.752 um from x 4.912 um and a VSS strap midway. The move shifted both bank columns
3.456 um east, so the channel's rows now end 5.5 um from the nearest VDD strap (2.1 um before), and the
VSS strap at x 123.184 um falls on the row ends beside the macro's halo instead of inside the channel.
The columns were put back at their first places (x 79.488 and 120.96 um) by widening the east strip
setting from 15.0 to 20.1 um, so that the extra width goes to the east strip and the centre keeps its
first width (Engine specification, Floorplan). The drop then fell to 2.09 % (14.7 mV on VDD, at a leaf
buffer at the west end of the channel's rows) and 1.65 % on VSS (11.6 mV, at return buffer 0), which
leaves the top about 0.9 % of its 3 %.

Slew, once more. With the columns moved back, the scan-out port buffer of chain 10 drove its wire to the
north edge at 324.1 ps at SS. The port buffers are kept as stitched (dont_touch), so no repair could size
them. The ECO stage now opens them to the same slew repair as the scan-enable tree, which resized two
cells, and the electrical check passed 28 of 28 items.

Before and after
----------------

Old: the layout of commit ff7b905 (sign-off run ``signoff_run3`` and ``make metrics``). First: run
``signoff_outline_2`` at commit 71e2451, columns moved east. Final: run ``signoff_outline_3`` at commit
212f68b, columns at their first places. Each with the ``make metrics`` of the same ``make signoff``. Slack
in ps; TNS is 0 in every mode and corner of all three layouts, since no slack is negative.

.. list-table::
   :header-rows: 1

   * - figure
     - old
     - first
     - final
   * - setup WNS, func SS / TT / FF
     - 56.9 / 257.1 / 292.6
     - 46.4 / 239.4 / 313.3
     - 31.8 / 229.4 / 298.9
   * - setup WNS, shift SS / TT / FF
     - 3357.3 / 3466.4 / 3529.1
     - 3465.1 / 3530.3 / 3566.2
     - 3376.5 / 3478.5 / 3530.7
   * - setup WNS, capture SS / TT / FF
     - 3357.2 / 3466.3 / 3528.9
     - 3465.0 / 3530.2 / 3566.1
     - 3376.5 / 3478.5 / 3530.7
   * - hold WNS, every mode, SS / TT / FF
     - 44.8 / 30.8 / 17.2
     - 46.7 / 30.1 / 16.3
     - 51.4 / 32.9 / 18.2
   * - hold buffers, share of standard-cell area
     - 5,062, 3.64 %
     - 5,435, 3.93 %
     - 6,968, 4.81 %
   * - ``core_clk`` latest at SS, mean at TT, skew at SS
     - 311.1, 231.7, 30.7
     - 326.1, 236.2, 37.6
     - 285.9, 209.3, 32.1
   * - ``host_clk`` latest at SS, skew at SS
     - 244.2, 27.0
     - 255.3, 20.5
     - 257.4, 32.2
   * - ``dut_clk`` latest at SS, skew at SS
     - 287.6, 18.9
     - 298.5, 27.8
     - 272.0, 17.2
   * - ``apb_clk`` latest at SS, skew at SS
     - 227.7, 11.5
     - 237.6, 20.9
     - 214.4, 7.1
   * - capture-mode ``scan_clk`` spread at SS
     - 22.5
     - 27.5
     - 20.0
   * - wire length (um)
     - 532,420
     - 575,756
     - 567,008
   * - global-route edges over adjusted capacity (all with free tracks)
     - not recorded
     - 56 (77 after repair)
     - 12 (12 after repair)
   * - static IR drop
     - 1.96 % (13.7 mV)
     - 2.97 % (20.8 mV)
     - 2.09 % (14.7 mV)
   * - power of the workload
     - 74.5 mW
     - 75.2 mW
     - 74.8 mW
   * - utilization
     - 53.3 %
     - 50.2 %
     - 50.4 %
   * - placed cells
     - 58,861
     - 59,706
     - 61,142

DRC draws
---------

The sign-off's deck runs on 77 of the die's 384 windows a draw. On the final layout (commit 212f68b) the
default draw ran in ``signoff_outline_3`` and five further draws ran as ``signoff run
signoff/cme_engine.toml --only drc --seed N``, N = 1 to 5, each with its own ``--out``. Every draw
passed with no marker beyond the stock classes. Counted by the place of each window's smallest layer box,
the six draws covered 217 distinct windows, 57 % of the die. The same five seeds had also run on the first
layout (commit 71e2451), also with no marker beyond stock.

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - markers beyond stock
     - stock markers, not judged
   * - default
     - 77
     - 0
     - in the sign-off run
   * - ``--seed 1``
     - 77
     - 0
     - 39,402 in 16 rules
   * - ``--seed 2``
     - 77
     - 0
     - 37,938 in 15 rules
   * - ``--seed 3``
     - 77
     - 0
     - 38,354 in 16 rules
   * - ``--seed 4``
     - 77
     - 0
     - 36,436 in 16 rules
   * - ``--seed 5``
     - 77
     - 0
     - 38,133 in 15 rules

Not checked
-----------

The windows that no draw reached (167 of 384) were not checked. The drop is static, with the macros' power
from the specification's figures. The move was judged on full runs only, since each run took about 12
minutes to GDS and 30 minutes of sign-off.
