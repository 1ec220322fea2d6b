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

The measurements read the signed-off layout: ``build/layout/final.odb`` for the timing sessions,
``build/layout/final.def`` for the cell counts, and one SPEF, ``build/layout/final.spef``, for all corners,
which differ by Liberty alone. Make variables name other files. Each session reads the SPEF before the
constraints, so that the port budgets take their reference register from the wired mean clock arrival
(run record Output hold at rp0_data[31]: hold table and sign-off).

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

Hold buffers by path class
--------------------------

Hold repair leaves 6,968 buffers in the routed layout of release 1.0, 544.2 um2 or 4.81 % of the
standard-cell area (section Hold). They are placed by the repair of the clock tree stage on
placement parasitics, of the routing stage on global routes, both with a margin of 10 ps, and of the ECO
stage on the extracted wires with a margin of 5 ps. ``make hold-breakdown`` sorts them by the class of path
that each one fixes and by the corner and mode that need it, and writes ``build/metrics/hold_breakdown.txt``.

Sessions
~~~~~~~~

The target runs nine sessions of the router's timer, SS, TT and FF in func, shift and capture, two at a time
with four threads each. Each session is set up as the metrics sessions are, with the Liberty of its corner
alone, the mode's constraints, ``final.odb`` and ``final.spef`` (``METRICS_ODB``, ``METRICS_SPEF``), and
clock trees traced from the clock muxes. The trace gives every register, latch, clock gate and macro clock
pin its functional domain, whatever the mode.

Each session follows every instance named ``hold`` and a number (as in section Hold) from its
output through further hold buffers, and through any other logic, to the register, latch and macro inputs,
output ports and gating checks that it serves. It then times the worst hold path through the buffer's output
and the worst hold path through any hold buffer to each endpoint served. The delay of the hold buffers on a
path is the sum of their input-to-output arcs, and the path's slack less this delay estimates its slack
without them.

A buffer is given the session in which the worst hold path through it has the smallest slack. Slacks are
compared at 0.01 ps, and a tie goes to the first session in the order of the hold table, SS before TT and
FF, and func before shift and capture within a corner. The buffer's class is that of its worst path in that
session:

.. list-table::
   :header-rows: 1

   * - class
     - worst path through the buffer
   * - scan shift
     - ends at the SI pin of a scan flop (``SDF`` cells)
   * - macro input
     - ends at an input pin of a macro
   * - capture-mode path between former domains
     - ends at a data pin and starts at a register of another functional domain
   * - functional path inside one domain
     - ends at a data pin and starts at a register of the same domain
   * - input port, test-mode input delay
     - ends at a data pin and starts at an input port
   * - output port
     - ends at an output port
   * - reset pin
     - ends at an asynchronous reset pin (removal check)
   * - other
     - ends at a scan enable or a gating check on a clock tree, or no hold path passes the buffer

Paths between two functional domains have no hold check in func mode, so they are timed for hold in shift
and capture alone, where every domain runs on ``scan_clk``. Paths from input ports form a class of their own
because the test modes give every input other than the clocks a minimum delay of 0 ps at the mean
``scan_clk`` arrival, against 100 ps on the call-site inputs and 40 ps on the host inputs in func mode.

The summary compares the buffers of the sessions with the hold buffers of ``final.def`` (``METRICS_DEF``)
by name and cell, and fails unless they agree and the classes add up to their number. It also fails on a
missing or stopped session, a line that does not parse, an endpoint without a timing row or a ranking that
is not complete. It reads the stage that added each buffer from the first of ``place.def``, ``cts.def`` and
``route.def`` beside ``final.def`` that holds its name. ``make hold-breakdown-fails`` runs the summary on
small sessions in ``tests/cases/hold_breakdown`` and must see it pass on a consistent input and fail on a
DEF with a hold buffer that the sessions do not trace, on eight sessions, on a line that does not parse and
on a session that stops for want of parasitics.

Results
~~~~~~~

The figures come from ``make hold-breakdown`` on the release 1.0 layout, rebuilt from commit c0fed8b by
``make final gds views``, with ``final.odb``, ``final.spef`` and ``final.def`` of that build. The rebuild
has the 6,968 hold buffers and the worst hold slack of every corner and mode given in section
section Results. The nine sessions took 20 s, 4 to 6 s each, and the whole target 34 s.

Hold buffers by class, with the buffers whose worst path would be within 10 ps without its hold buffers
(estimate):

.. list-table::
   :header-rows: 1

   * - class
     - buffers
     - share
     - area (um2)
     - area share
     - within 10 ps without
   * - scan shift
     - 3,163
     - 45.39 %
     - 232.4
     - 42.72 %
     - 141
   * - macro input
     - 391
     - 5.61 %
     - 30.1
     - 5.54 %
     - 156
   * - capture-mode path between former domains
     - 1,040
     - 14.93 %
     - 87.7
     - 16.12 %
     - 472
   * - functional path inside one domain
     - 45
     - 0.65 %
     - 3.6
     - 0.66 %
     - 7
   * - input port, test-mode input delay
     - 2,306
     - 33.09 %
     - 188.6
     - 34.66 %
     - 2,215
   * - output port
     - 19
     - 0.27 %
     - 1.4
     - 0.25 %
     - 0
   * - reset pin
     - 4
     - 0.06 %
     - 0.3
     - 0.06 %
     - 3
   * - other
     - 0
     - 0.00 %
     - 0.0
     - 0.00 %
     - 0
   * - all
     - 6,968
     - 100.00 %
     - 544.2
     - 100.00 %
     - 2,994

37 buffers serve endpoints of more than one class and are counted under the class of their worst path. 313
buffers reach their endpoints through logic other than buffers.

Hold buffers by the stage that added them:

.. list-table::
   :header-rows: 1

   * - class
     - clock tree
     - routing
     - ECO
   * - scan shift
     - 159
     - 2,988
     - 16
   * - macro input
     - 326
     - 65
     - 0
   * - capture-mode path between former domains
     - 666
     - 365
     - 9
   * - functional path inside one domain
     - 14
     - 31
     - 0
   * - input port, test-mode input delay
     - 2,247
     - 17
     - 42
   * - output port
     - 0
     - 10
     - 9
   * - reset pin
     - 3
     - 1
     - 0
   * - all
     - 3,415
     - 3,477
     - 76

Hold buffers by the session that needs them, and the endpoints served by hold buffers in each session with
those that would be within the 10 ps and 5 ps margins without their hold buffers (estimate). No buffered
endpoint is within 10 ps as built in any session.

.. list-table::
   :header-rows: 1

   * - corner
     - mode
     - buffers
     - buffered endpoints
     - worst slack (ps)
     - within 10 ps without
     - within 5 ps without
   * - SS
     - func
     - 0
     - 8,243
     - 54.1
     - 0
     - 0
   * - SS
     - shift
     - 0
     - 8,311
     - 54.1
     - 2,422
     - 2,280
   * - SS
     - capture
     - 0
     - 8,311
     - 54.1
     - 2,422
     - 2,280
   * - TT
     - func
     - 0
     - 8,243
     - 33.8
     - 11
     - 3
   * - TT
     - shift
     - 0
     - 8,311
     - 33.8
     - 2,812
     - 2,570
   * - TT
     - capture
     - 0
     - 8,311
     - 33.8
     - 2,812
     - 2,570
   * - FF
     - func
     - 3,556
     - 8,243
     - 20.6
     - 203
     - 77
   * - FF
     - shift
     - 3,408
     - 8,311
     - 20.6
     - 3,639
     - 3,185
   * - FF
     - capture
     - 4
     - 8,311
     - 20.6
     - 3,639
     - 3,185

Every buffer is needed at FF. The smallest slack of 3,554 buffers is the same in all three modes, that of
3,408 buffers is the same in shift and capture, and 2 buffers in func and 4 in capture have it in that mode
alone. The table's order therefore puts most scan-shift buffers (3,120), the macro inputs and the paths
inside one domain at func, and the paths between domains, from input ports and to output ports at shift.

SI pins among the 100 worst hold endpoints of each session, whether buffered or not, and the worst endpoint:

.. list-table::
   :header-rows: 1

   * - corner
     - mode
     - SI share
     - worst slack (ps)
     - worst endpoint (clock)
   * - SS
     - func
     - 93 %
     - 52.8
     - ``u_dut_power_on_reset/settle$_DFF_PN0_/D`` (dut_clk)
   * - SS
     - shift
     - 93 %
     - 52.8
     - ``u_dut_power_on_reset/settle$_DFF_PN0_/D`` (scan_clk)
   * - SS
     - capture
     - 93 %
     - 52.8
     - ``u_dut_power_on_reset/settle$_DFF_PN0_/D`` (scan_clk)
   * - TT
     - func
     - 98 %
     - 33.1
     - ``u_host_if.u_outbound.u_publish_sync.capture[3]$_DFF_P_/SI`` (host_clk)
   * - TT
     - shift
     - 98 %
     - 33.1
     - ``u_host_if.u_outbound.u_publish_sync.capture[3]$_DFF_P_/SI`` (scan_clk)
   * - TT
     - capture
     - 98 %
     - 33.1
     - ``u_host_if.u_outbound.u_publish_sync.capture[3]$_DFF_P_/SI`` (scan_clk)
   * - FF
     - func
     - 98 %
     - 18.9
     - ``u_ingress.u_fifo.g_entry[5].value[156]$_DFF_P_/SI`` (dut_clk)
   * - FF
     - shift
     - 98 %
     - 18.9
     - ``u_ingress.u_fifo.g_entry[5].value[156]$_DFF_P_/SI`` (scan_clk)
   * - FF
     - capture
     - 98 %
     - 18.9
     - ``u_ingress.u_fifo.g_entry[5].value[156]$_DFF_P_/SI`` (scan_clk)

Reading
~~~~~~~

Scan shift is the largest class, with 3,163 buffers and 42.7 % of the hold-buffer area. The timer checks an
SI pin alike in every mode, although the pin is only selected in shift, so these buffers fall to func by the
table's order. Most of them, 2,988, were added by the routing stage's repair on global routes. On the
extracted wires only 141 of them lie on paths that would come within 10 ps without their hold buffers. The
median worst path through a scan-shift buffer has 34.0 ps of slack at FF and would keep 18.6 ps without
its hold buffers. The SI pins also make 93 to 98 % of the 100 worst hold endpoints in every session, so the
scan paths are the closest hold checks of the layout.

The input ports take 2,306 buffers and 34.7 % of the area, almost all added at the clock tree stage. They
serve the call-site data and headers (1,316 buffers), the return stream's data (752) and the APB write
data and strobes (151), and 2,215 of them would be within 10 ps without their hold buffers. They are needed
only because the test modes take a minimum input delay of 0 ps. The paths between former domains take 1,040
buffers, mostly from ``dut_clk`` into ``core_clk`` (558) and from ``core_clk`` into ``host_clk`` (221).
Functional paths inside one domain need only 45 buffers, and the macro inputs 391 for the 50 ps hold of the
macros.

For a later power and area job, the scan-shift buffers from the routing stage are the largest group that
the estimate finds unneeded on the extracted layout, and the input-port buffers would go if the tester's
input timing allowed a minimum delay closer to that of func mode. Nothing is to be recovered now. The
layout is released and signed off with these buffers, and any removal must be timed again in every mode
and corner with a new extraction and signed off.

Not measured
~~~~~~~~~~~~

- No buffer was removed for these figures. The columns "within 10 ps without" and "within 5 ps without"
  subtract the buffers' arc delays from the slack, which leaves out the change of load and slew at the
  driver. A trial that removed 40 single SI buffers in a scratch session at FF func, with part of the wire
  parasitics lost by the removal, timed their endpoints 0.1 to 4.8 ps better than the estimate.
- The class of a buffer rests on its worst path in one session. A buffer in a chain counts with its chain,
  and the 313 buffers that reach their endpoints through other logic take the class of the worst path
  through them.
- The sign-off was not run on the rebuild. The slacks are the router timer's, as in the metrics, and paths
  to and from the macros rest on their typical views. The SPEF leaves 153 drivers without parasitics.

Release 2.0
~~~~~~~~~~~

``make signoff`` on the grade's layout (run ``signoff_2_0``, commit 8ed7fe5) ran every metric on
``build/g1200/flow`` into ``build/g1200/metrics``, and all passed: 2,902 hold buffers (235.9 um2, 2.10 %),
utilization 50.19 %, SLVT 7.48 % of 58,819 cells, ``core_clk`` latest register 292.9 ps at SS and mean
210.4 ps at TT, skew 41.0, 21.8 and 18.9 ps at SS in the core, host and dut domains, and a macro clock lead of
11.2 to 32.1 ps at SS and 4.6 to 23.3 ps at FF. The worst hold slack of the table is +5.5 ps, at FF in shift
and capture. The hold breakdown against release 1.2's, by class, is in the run record Release 2.0, section
Hold buffers by path class.

Release 2.1
~~~~~~~~~~~

``make signoff`` on release 2.1's layout (run ``signoff_2_1``, commit f3aa063) ran every metric on
``build/r21/flow`` into ``build/r21/metrics``, and all passed: 3,420 hold buffers (281.0 um2, 2.49 %),
utilization 50.35 %, SLVT 3.71 % of 59,861 cells, ``core_clk`` latest register 295.8 ps at SS and mean
219.9 ps at TT, skew 33.1, 33.6 and 25.5 ps at SS in the core, host and dut domains, and a macro clock lead
of 18.9 to 37.4 ps at SS and 12.8 to 27.4 ps at FF. The worst hold slack of the table is +10.6 ps, at FF in
shift and capture. The same run's coupling estimate (``make coupling-hold``) found every one of the 400 worst
hold ends of each mode covering its estimated coupling delay, the least by 0.67 ps.

