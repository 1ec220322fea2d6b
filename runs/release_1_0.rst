Release 1.0
===========

Release 1.0 is the layout of commit 212f68b on the frozen outline, with its hand-off views, at commit
8c5d5e2. The release run was made in a clean clone of commit b244646, with an empty build folder: ``make
final gds views`` built the layout from the RTL (its DEF equal to that of the working build, dates aside),
and ``signoff run signoff/cme_engine.toml --release`` then ran every check, the faults included. Commit
8c5d5e2 differs from b244646 only in the design check's bad input (``tests/cases/check_design_macros.tcl``),
which the sign-off does not read. That input had moved a context macro a fixed 19.008 um east, which no
longer crosses the 20.1 um east strip of the frozen outline, so the CI run of b244646 failed on
``check-design-fails``. The move is now taken from the core's edge, and CI passed on 8c5d5e2.

Results
-------

The release run ended with SIGNOFF PASS: 29 checks passed, among them the 11 faults (ten review findings
and the stop-request rule, each caught by its named bench item or command, 150 s) and the record check
(20 of 20 figures within tolerance of runs/signoff.csv), and lock, frozen, antenna, rebuilt and levels
not applicable. The check lines, as the command printed them, are in ``runs/release_1_0_report.txt`` (the not-applicable lock line left out). In
the same clean clone the project's own checks that ``make signoff`` runs after the sign-off passed
(``make -k metrics scan-chains scan-flush reset-check reset-check-netlist check-abstract
check-abstract-route check-models``): the metrics tables, the scan trace and flush of 16 chains, the
reset check on the RTL and on ``final.v``, the abstract's 833 reserved tracks, the routed top across the
abstract, and 66 port-group slacks of the nine models. ``.ci/run`` passed in a clean clone of 8c5d5e2 with
an empty HOME in 500 s.

Figures
-------

The release run's figures lie within the record check's tolerance of runs/signoff.csv, which run
``signoff_outline_3`` recorded on the same layout.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS
     - +31.8 ps
   * - hold slack, FF
     - +18.2 ps
   * - static IR drop
     - 2.09 % (14.7 mV)
   * - power of the workload
     - 74.8 mW
   * - placed cells, utilization
     - 61,142, 50.4 %
   * - die area
     - 38,375.0 um2 (goal 38,300 to 38,450)
   * - mutants, default draw
     - 28 of 30, control 20 of 20
   * - coverage
     - lines 100 %, branches 100 %

Integration figures
-------------------

Until release 2.1 the integration notes gave the figures below, of the layout of commit 212f68b built by
``make final gds views`` and signed off by ``make signoff`` in run ``signoff_outline_3``. The notes now give
the figures of the parts handed off, and keep the rules, sizes and budgets that do not change with the
layout. Release 1.1's figures of ECO readiness are in its own run record (Release 1.1, section Integration
figures).

Outline and pins
~~~~~~~~~~~~~~~~

The die of ``final.def`` is 159.948 x 239.922 um, and its rows make a core of 155.628 x 233.55 um with its
lower left corner at (2.16, 3.24). In the same DEF the pins stand 0.336 um to 0.384 um apart on the west
edge, 0.864 um to 0.912 um on the east edge, 1.632 um to 1.68 um on the south edge and 4.32 um to 4.368 um
on the north edge. The steps beside the pins at mid-height differ (0.624 um and 0.72 um on the west edge,
0.528 um to 1.2 um on the east edge). The centre of ``core_clk`` is at y = 119.964 um, that of
``host_clk`` at y = 120.204 um.

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

The DEF holds 833 M7 blockages, one on each reserved track, 833 of 2,499 tracks. The LEF abstract
(``build/flow/views/cme_engine.lef``, written by ``scripts/abstract_lef.py`` in ``make views``) leaves
each of the 833 reserved tracks open over 0.096 um from the south to the north edge, and holds the pin
shapes of VDD and VSS on M8 and M9 (19,229 and 20,886 rectangles) and the 1,059 signal pins of the DEF.
The script found no shape of the block inside an open track and no signal shape above M7. The floorplan
check that ``make check-abstract`` runs passed with 833 of 833 reserved tracks free from edge to edge and
1,059 of 1,059 signal pins in place, and ``make check-abstract-route`` routed its two crossings on the
reserved tracks at x = 53.584 um and 106.768 um with no violation.

Supply
~~~~~~

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - straps
   * - VSS
     - M9
     - 15
   * - VDD
     - M9
     - 14
   * - VSS
     - M8
     - 21
   * - VDD
     - M8
     - 20

The sign-off's static drop analysis (run ``signoff_outline_3``) held every M9 pin shape at the ideal supply
(42 of VDD, 45 of VSS), with the power of the bench's workload, 74.8 mW, which the sign-off computes at TT.

.. list-table::
   :header-rows: 1

   * - net
     - worst static drop
     - where
     - left to the top of the 3 %
   * - VDD
     - 2.09 % (14.7 mV)
     - the ``core_clk`` leaf buffer ``clkbuf_leaf_3__20063_`` at the west end of the rows of the bank
       channel, at (98.01, 93.15) um
     - 0.91 % (6.3 mV)
   * - VSS
     - 1.65 % (11.6 mV)
     - return buffer 0 (``u_return_port.g_buffer[0].u_buffer.u_ram``), at (21.46, 156.48) um
     - 1.35 % (9.4 mV)

VDD was the tighter rail, so the top had about 0.9 % of the 3 % for its own grid.

Clocks
~~~~~~

The insertion delays are nominal tree delays, without the derates of the constraints, on ``final.odb`` and
``final.spef``, from run ``insertion_212f68b`` of the run table (``scripts/clock_insertion.tcl`` in the
router's shell, one session for each corner and mode). The four functional clocks and the macro leads are
the same, to 0.1 ps, as the clock figures of ``make metrics`` on that layout at all three corners.

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - corner
     - earliest (ps)
     - mean (ps)
     - latest (ps)
   * - ``core_clk``
     - 11,915
     - SS, TT, FF
     - 253.8, 195.3, 164.6
     - 270.0, 209.3, 177.5
     - 285.9, 224.5, 192.8
   * - ``host_clk``
     - 1,028
     - SS, TT, FF
     - 225.2, 174.5, 148.1
     - 251.4, 195.2, 165.8
     - 257.4, 200.0, 170.2
   * - ``dut_clk``
     - 5,468
     - SS, TT, FF
     - 254.8, 195.1, 163.7
     - 264.1, 203.9, 172.6
     - 272.0, 210.8, 180.1
   * - ``apb_clk``
     - 540
     - SS, TT, FF
     - 207.2, 161.5, 137.8
     - 212.7, 165.0, 140.3
     - 214.4, 166.8, 142.2
   * - ``scan_clk`` (capture)
     - 18,951
     - SS, TT, FF
     - 316.4, 244.9, 207.3
     - 338.5, 263.0, 223.4
     - 358.7, 278.3, 237.2

.. list-table::
   :header-rows: 1

   * - clock
     - macro clock pins
     - lead at SS (ps)
     - lead at TT (ps)
     - lead at FF (ps)
   * - ``core_clk``
     - 12
     - 10.6 to 36.5
     - 4.9 to 28.8
     - 1.6 to 25.4
   * - ``dut_clk``
     - 2
     - 33.9 to 34.7
     - 26.7 to 27.0
     - 23.0 to 23.1

Port budgets and timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's clock check (run ``signoff_outline_3``) reported the mean clock arrival at the port
registers, the reference of the budgets:

.. list-table::
   :header-rows: 1

   * - clock
     - port registers
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``
     - 2
     - 259.0
     - 201.4
     - 171.4
   * - ``host_clk``
     - 1,001
     - 240.6
     - 187.1
     - 159.2
   * - ``dut_clk``
     - 3,216
     - 252.1
     - 195.0
     - 165.3
   * - ``apb_clk``
     - 301
     - 204.1
     - 159.3
     - 135.9
   * - ``scan_clk`` (shift)
     - 7,008
     - 323.8
     - 252.1
     - 214.4

The flat slack of ``stop_ack`` to its synchronizer under the 2,041.1 ps bound was 428.4 ps at SS in func on
the layout of commit 71e2451 and was not measured again on the layout of commit 212f68b, whose final timing
report (``make final``) gives the path at FF only, with 655.6 ps of slack in func. The 66 port-group slacks
of the nine timing models lay within 4.83 ps of the flat layout's (``make check-models``).

Clock stop and scan
~~~~~~~~~~~~~~~~~~~

The bench's stop run measured a ``stop_req`` latency of two ``dut_clk`` cycles in the sign-off run
``signoff_outline_3``. The chains of the routed netlist, from the scan trace of ``make scan-chains``, were:

.. list-table::
   :header-rows: 1

   * - chains
     - flops each
     - lockup latches
     - output against input
   * - 0, 8
     - 1,182
     - none
     - same polarity
   * - 1 to 7, 9, 11 to 14
     - 1,183
     - none
     - inverted
   * - 10
     - 1,183
     - 2
     - inverted
   * - 15
     - 1,183
     - 1
     - inverted

The chains held 18,926 flops, and every chain shifted 1,439 bits unchanged in the zero-delay flush of ``make
scan-flush`` on the same netlist. Lengths and lockup latches were the same as on the layouts of commits
ff7b905 and 71e2451.

Estimates
~~~~~~~~~

The power of the macros was 58.6 mW of the 74.8 mW of the bench's workload in run ``signoff_outline_3``, and
the static drop that rests on it was largest on VDD at the west end of the rows of the bank channel.

Not checked
-----------

The lock check found no lock in the clean clone and was not applicable there; it passed in the working
build. The DRC deck ran on its default 77 windows in this run; five further draws ran on the working build
(run record Layout on the frozen outline).
