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

The figures below are those of the routed layout on the frozen outline, measured by ``make signoff`` at
commit 212f68b (run ``signoff_outline_3``) on ``final.odb``, ``final.def`` and ``final.spef``, with the
clocks propagated. The run record Layout on the frozen outline (``runs/outline_move.rst``) compares them
with the layout of commit ff7b905 on the earlier outline. Paths through the macros rest on their
typical-only views and are estimates.

Worst hold slack by corner and mode, with the failing endpoints and the worst endpoint (ps):

.. list-table::
   :header-rows: 1

   * - corner
     - mode
     - worst hold slack
     - failing endpoints
     - worst endpoint (clock)
   * - SS
     - func
     - 52.8
     - 0
     - ``u_dut_power_on_reset/settle$_DFF_PN0_/D`` (dut_clk)
   * - SS
     - shift
     - 52.8
     - 0
     - ``u_dut_power_on_reset/settle$_DFF_PN0_/D`` (scan_clk)
   * - SS
     - capture
     - 52.8
     - 0
     - ``u_dut_power_on_reset/settle$_DFF_PN0_/D`` (scan_clk)
   * - TT
     - func
     - 33.1
     - 0
     - ``u_host_if.u_outbound.u_publish_sync.capture[3]$_DFF_P_/SI`` (host_clk)
   * - TT
     - shift
     - 33.1
     - 0
     - ``u_host_if.u_outbound.u_publish_sync.capture[3]$_DFF_P_/SI`` (scan_clk)
   * - TT
     - capture
     - 33.1
     - 0
     - ``u_host_if.u_outbound.u_publish_sync.capture[3]$_DFF_P_/SI`` (scan_clk)
   * - FF
     - func
     - 18.9
     - 0
     - ``u_ingress.u_fifo.g_entry[5].value[156]$_DFF_P_/SI`` (dut_clk)
   * - FF
     - shift
     - 18.9
     - 0
     - ``u_ingress.u_fifo.g_entry[5].value[156]$_DFF_P_/SI`` (scan_clk)
   * - FF
     - capture
     - 18.9
     - 0
     - ``u_ingress.u_fifo.g_entry[5].value[156]$_DFF_P_/SI`` (scan_clk)

Hold repair left 6,968 buffers, 4.81 % of the standard-cell area, against the limit of
8 %. The worst hold slack in shift and capture equals that in func, because the same paths are worst,
each timed from its own clock. No corner ends within 5 ps of zero.

Clock trees in functional mode, at the flop and latch clock pins (ps):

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
     - 285.9
     - 209.3
     - 224.5
     - 32.1
     - 29.2
     - 28.2
   * - ``host_clk``
     - 1,028
     - 257.4
     - 195.2
     - 200.0
     - 32.2
     - 25.5
     - 22.1
   * - ``dut_clk``
     - 5,468
     - 272.0
     - 203.9
     - 210.8
     - 17.2
     - 15.7
     - 16.4
   * - ``apb_clk``
     - 540
     - 214.4
     - 165.0
     - 166.8
     - 7.1
     - 5.3
     - 4.3

The registers include three lockup latches. The twelve macro clock pins of ``core_clk`` arrive
10.6 to 36.5 ps before the mean register arrival at SS and 4.9 to 28.8 ps before it at TT, and
the two ``rclk`` pins 33.9 to 34.7 ps before that of ``dut_clk`` at SS. In capture mode the mean ``scan_clk``
arrival per domain spreads by 20.0 ps at SS, 13.8 ps at TT and 10.9 ps at FF.

SLVT cells are 2.69 % of the standard cells, against the limit of 25 %. Cells, taps and macros fill
50.41 % of the core, within the 49 to 51 % that the fixed outline allows.
