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

Not checked
-----------

The lock check found no lock in the clean clone and was not applicable there; it passed in the working
build. The DRC deck ran on its default 77 windows in this run; five further draws ran on the working build
(run record Layout on the frozen outline).
