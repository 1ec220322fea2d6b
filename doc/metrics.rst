Layout metrics
==============

The engine's layout is judged by the sign-off command and by four measurements of the project's own, which
cover targets of the specification that the sign-off does not measure: the clock trees, hold slack and the
share of hold buffers, the share of SLVT cells, and utilization. Each is a make target that prints a small
table, writes it to ``build/metrics``, and exits with a nonzero code when a limit is missed or when the
measurement cannot be made.

.. list-table::
   :header-rows: 1

   * - target
     - measures
     - table
   * - ``make metrics-clock``
     - insertion delay and skew of every clock at SS, TT and FF, the macro clock pins, and ``scan_clk`` in
       capture mode
     - ``clock_tree.txt``
   * - ``make metrics-hold``
     - worst hold slack at every corner and mode, and the area share of the hold buffers
     - ``hold.txt``
   * - ``make metrics-slvt``
     - the share of SLVT cells
     - ``slvt.txt``
   * - ``make metrics-utilization``
     - utilization of the placed design
     - ``utilization.txt``
   * - ``make metrics``
     - all four
     -
   * - ``make metrics-fails``
     - each measurement on a bad input, which must fail for the reason expected
     - ``bad/``

The limits are those of the specification (Engine specification, sections Test and clocks, Sign-off and
Floorplan):

.. list-table::
   :header-rows: 1

   * - measurement
     - limit
   * - insertion delay, latest register of each functional clock at SS
     - 350 ps (target about 250 ps at TT, reported only)
   * - skew of ``core_clk``, ``host_clk`` and ``dut_clk`` at every corner
     - 80 ps
   * - hold slack, every corner and mode
     - 0 ps or more
   * - hold-buffer area over standard-cell area
     - 8 %
   * - SLVT cells over standard cells
     - 25 %
   * - standard cells, taps and macros over the core
     - 45 % to 60 %, target 50 %

Inputs
------

The measurements read the routed design: ``build/flow/final.odb`` for the timing sessions,
``build/flow/final.def`` for the cell counts, and one SPEF, ``build/flow/final.spef``, for all corners,
which differ by Liberty alone. Make variables name other files.

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``METRICS_ODB``
     - ``$(FLOW_DIR)/final.odb``
   * - ``METRICS_DEF``
     - ``$(FLOW_DIR)/final.def``
   * - ``METRICS_SPEF``
     - ``$(FLOW_DIR)/final.spef``
   * - ``METRICS_DIR``
     - ``$(BUILD)/metrics``

A missing SPEF stops every timing session. ``METRICS_SPEF=estimate`` is a switch for development on a
database without extraction, such as the placed or clock-tree database: the sessions then estimate wire
parasitics from placement, and the tables print "parasitics estimated from placement (development only)"
in their first line.

Timing sessions
---------------

Clock and hold figures come from the router's timing engine, one session per corner and mode, with the
Liberty of that corner alone (the SS, TT and FF views of the LVT, RVT and SLVT cells; the macros have one
typical view, which serves every corner). A session reads the database, the mode's constraints from
``constraints/`` and the parasitics, and writes its figures to a text file that the table script checks
line by line. With a SPEF, the first line of each table also gives the number of drivers that the SPEF
leaves without parasitics, in whole or in part. A line that does not parse, a missing header field, a missing session or a session that
stopped makes the table fail with that reason, and a stopped session's own error is quoted.

Before the constraints are read, the session traces each clock from its port. A functional clock port must
reach exactly one cell with more than one input through buffers and inverters, which is its clock mux
(``cme_clock_mux``, flattened by synthesis), and ``scan_clk`` must reach all four muxes. From each mux
output the trace passes buffers, inverters and clock gates and collects the clock pins of flip-flops,
latches and macros as that domain's sinks. A clock pin reached at any other cell is reported as a fault.
When the trace passes any buffer or inverter the database has clock trees, and ``::clock_tree_built`` is
set so that the constraints propagate the clocks; otherwise the clocks stay ideal and the tables say so.

Clock trees
-----------

Each register's arrival is the late arrival of the rising clock edge at its clock pin, from the clock
port, with the mode's derates and the source latency of ``scan_clk`` removed, so that the figures are
nominal tree delays. Insertion delay is the latest register arrival of a domain, and skew is the
difference between its latest and earliest register arrival over all its flop and latch clock pins,
whether or not a path joins them. This is stricter than the skew that the timer reports between launching
and capturing registers.

Clock gates are passed and not counted. The macros' clock pins are reported apart, as their arrival less
the mean register arrival of the same clock, since the specification takes them about 30 ps ahead of the
flip-flops. The return buffers have two clock pins, ``wclk`` in the ``core_clk`` tree and ``rclk`` in the
``dut_clk`` tree. No limit applies to the macro figures.

In capture mode every domain runs on ``scan_clk``. The table gives the mean ``scan_clk`` arrival at the
registers of each domain, measured from the ``scan_clk`` port through the domain's mux, and the spread
between the latest and the earliest domain.

The clock table fails when the database has no clock tree, because ideal clocks give zero insertion and
skew that no tree has earned.

Hold
----

The hold table gives the worst hold slack of each corner and mode in three kinds of check: data checks at
register, latch and macro pins and at ports, removal checks at the resets, and the clock gating checks that
the timer infers on logic cells where a clock meets another signal. Each row also gives the number of
failing endpoints and the worst endpoint. Any negative slack fails.

Hold repair names every buffer that it inserts ``hold`` followed by a number, whatever cell it chooses.
This was seen in the placement log, where setup repair called hold repair and 17 buffers named
``hold10340`` to ``hold10356`` appeared in ``place.def`` (``BUFx2`` and ``BUFx4``), and in a trial hold
repair on ``place.odb``, whose 79 new instances were all named ``hold`` and a number (``HB1xp67``). The
table counts the DEF components whose whole name is ``hold`` and digits, so registers such as
``u_host_if.hold_count`` are not counted, and a hold buffer that a later step resized is still counted.
The share is their area over the area of all standard cells other than taps, fillers and decaps.

SLVT share and utilization
--------------------------

Both are counted from the DEF with cell sizes and classes from the kit's LEF. Cells of LEF class
``CORE WELLTAP`` (taps and row ends) and ``CORE SPACER`` (fillers and decaps) are physical only and left
out of the cell counts, and so are antenna cells and macros. Tie cells are counted as standard cells. The
flavour is read from the end of the cell name (``_L``, ``_R``, ``_SL``), and a cell without one makes the
count fail.

Utilization is counted as the Floorplan section of the specification sizes the core: standard cells, taps
and macros over the core, which is the bounding box of the rows. Fillers and decaps are left out, since
they fill the rows after routing. The table also gives the standard cells and taps over the core less the
macros and their halos (1.08 um on every side, read from the DEF), for comparison only.

Bad inputs
----------

``make metrics-fails`` runs each measurement on inputs in ``tests/cases`` that break it, and passes only
if each fails and names the reason expected.

.. list-table::
   :header-rows: 1

   * - input
     - reasons expected
   * - ``metrics_clock/``, six session files
     - insertion at SS, skew of ``host_clk`` at TT, a clock reaching a data pin
   * - ``metrics_hold/``, nine session files, with ``metrics_bad.def``
     - hold slack at FF in func, hold-buffer share
   * - ``metrics_bad.def``
     - SLVT share, utilization
   * - a session file with a line cut short
     - unparsed line
   * - ``metrics_bad.def`` cut inside its components
     - no whole COMPONENTS section
   * - a hold session given a SPEF that does not exist
     - no parasitics, quoted from the stopped session

Results
-------

Three databases have been measured, all with ``METRICS_SPEF=estimate``, since none is routed. Run
``place`` is ``place.odb`` and ``place.def`` from ``make place`` at commit 78dbd17, with ideal clocks.
Runs ``cts-1`` and ``cts-2`` are ``cts.odb`` and ``cts.def`` of the clock-tree stage in the shared build
folder, each copied into this build when it appeared; ``cts-2`` followed a second run of placement and
clock-tree synthesis there. Placement parasitics and typical-only macro views make every timing figure
below an estimate.

.. list-table::
   :header-rows: 1

   * - measurement
     - run ``place``
     - run ``cts-1``
     - run ``cts-2``
   * - clock trees
     - none, ideal clocks: fails
     - ``core_clk`` latest 403.9 ps at SS, skew up to 106.1 ps: fails
     - ``core_clk`` latest 359.5 ps at SS, skew 82.8 ps at SS: fails
   * - hold, func (SS, TT, FF)
     - 41.3, 7.6, -11.7 ps: fails
     - 38.5, 21.6, 10.5 ps: passes
     - 33.5, 17.9, 10.0 ps: passes
   * - hold, shift and capture, data checks (SS, TT, FF)
     - 7.5, 1.2, -11.7 ps
     - -47.8, -29.7, -24.2 ps
     - 30.4, 1.2, -16.7 ps
   * - hold, shift and capture, all checks
     - about -6,000 ps at a clock gating check on the ``core_clk`` mux: fails
     - about -5,900 ps at the same check: fails
     - about -5,900 ps at the same check: fails
   * - hold buffers
     - 17, 0.01 %: passes
     - 12,116, 963.4 of 11,735.9 um2, 8.21 %: fails
     - 3,550, 295.4 of 11,112.0 um2, 2.66 %: passes
   * - SLVT share
     - 2,308 of 54,309 cells, 4.25 %: passes
     - 2,360 of 66,176, 3.57 %: passes
     - 1,539 of 57,785, 2.66 %: passes
   * - utilization (beside macros and halos)
     - 51.33 % (41.28 %): passes
     - 55.01 % (46.13 %): passes
     - 53.18 % (43.71 %): passes

Clock trees of run ``cts-2``, late arrival at the flop and latch clock pins in functional mode (ps):

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - latest at SS
     - mean at TT
     - latest at TT
     - skew at SS
     - skew at TT
     - skew at FF
   * - ``core_clk``
     - 11,915
     - 359.5
     - 230.6
     - 293.4
     - 82.8
     - 79.0
     - 79.7
   * - ``host_clk``
     - 1,028
     - 256.9
     - 191.8
     - 200.3
     - 22.1
     - 17.0
     - 16.7
   * - ``dut_clk``
     - 5,468
     - 308.2
     - 227.1
     - 245.0
     - 47.7
     - 39.1
     - 38.0
   * - ``apb_clk``
     - 540
     - 213.8
     - 162.3
     - 167.2
     - 7.0
     - 6.9
     - 7.5

The registers include three lockup latches. In run ``cts-2`` the twelve macro clock pins of ``core_clk``
arrive between 31.0 ps before and 16.8 ps after the mean register arrival at TT, and the two ``rclk`` pins
26 to 45 ps before that of ``dut_clk``. In capture mode the mean ``scan_clk`` arrival per domain at TT is
282.3 ps (core), 288.0 ps (host), 298.8 ps (dut) and 281.7 ps (apb), a spread of 17.0 ps; the spread is
21.9 ps at SS and 16.1 ps at FF. In run ``cts-1`` the macro pins of ``core_clk`` lay between 78.1 ps before
and 33.4 ps after the mean at TT, and the capture spread was 32.6 to 38.4 ps.

The router's tree report in the log of run ``cts-1`` gives 424.1 ps for the latest ``core_clk`` register
at SS with the late derate, which is 403.9 ps times 1.05. Hold repair reported 12,122 hold buffers over
placement and the clock-tree stage of that run, and 12,116 instances named ``hold`` and a number remain in
its DEF, all ``BUFx2`` or ``BUFx4``; in run ``cts-2`` 3,573 were reported and 3,550 remain. The difference
is buffers that later repair removed.

In shift and capture the functional clock ports are not clocks, so the test constraints give them the
tester's input delays against ``scan_clk``. The timer then infers a clock gating check at each clock mux,
where the functional clock port meets ``scan_clk``, and times it against the falling edge of ``scan_clk``
with its 1 ns source latency. This miss of about 6 ns belongs to the test constraints, not to the layout,
but it hides the test-mode figures behind it in the worst column. The data and removal columns give those.

Not run yet: every measurement on the routed database and its extracted SPEF. The SPEF branch of the
timing sessions was run once on a SPEF written from placement estimates of a trial tree, which gave the
same figures as the estimates themselves.
