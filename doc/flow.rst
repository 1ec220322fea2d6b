Implementation flow
===================

The engine is built flat, as the one level ``cme_engine``, from the RTL to GDS by the stages below. Each
stage is a make target. Synthesis leaves a netlist in ``build/r21/synth``; every later stage leaves a
database (``.odb``) and a DEF in ``build/r21/flow``. The stages are Tcl scripts in ``flow/`` that the router runs with
OpenROAD's commands and variables, and ``flow/settings.tcl`` holds their settings by stage. Which tool runs
each stage, and their command lines, are given in ``tools/README.rst``.

.. list-table::
   :header-rows: 1

   * - target
     - stage
     - result
   * - ``make synth``
     - synthesis of the RTL of ``design_1200.json`` at the slow corner
     - ``build/r21/synth/cme_engine.v``
   * - ``make floorplan``
     - outline, macros, rows and taps, pins, scan flops, power grid, reserved M7 tracks
     - ``floorplan.odb``
   * - ``make place``
     - spare clusters, timing-driven placement, revision tie cells and their twins, port buffers,
       electrical and setup repair
     - ``place.odb``, ``place.v``
   * - ``make cts``
     - clock trees with the macro clock lead, scan chains, the ``scan_clk`` branches, repair in every mode
     - ``cts.odb``, ``cts.v``
   * - ``make route``
     - global routing, repair, detailed routing, fill cells
     - ``route.odb``
   * - ``make eco``
     - repair on the extracted routed design, the coupling guard, the changed nets routed again
     - ``eco.odb``
   * - ``make final``
     - extraction and the final reports in every mode
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``, ``final_MODE.sdc``
   * - ``make gds``, ``make views``
     - the GDS, and the hand-off views: the abstract, a timing model for each mode and corner, each mode's
       constraints standing alone (Hand-off views)
     - ``final.gds``, ``views/cme_engine.lef``, ``views/cme_engine_MODE_CORNER.lib``,
       ``views/cme_engine_MODE.sdc``
   * - ``make handoff``
     - the layout and its views collected for the top level
     - ``build/r21/handoff``
   * - ``make signoff``
     - the full sign-off run, then the project's own checks (Checks)
     - ``build/signoff/cme_engine_2_1``, ``build/r21/metrics``, ``build/r21/sims``
   * - ``make metal-eco ECO=eco/NAME.txt``
     - a metal-only change on the routed layout, outside the flow (Metal-only ECO stage)
     - ``build/metal_eco/NAME``

From synthesis to the GDS the stages take about 14 minutes with 4 threads (8 for routing and later); the
sign-off run takes about 15 more.

A stage is redone when the content of one of its inputs changes. Each stage keeps a stamp in
``build/r21/stamps`` with the hashes of its inputs and the tools' versions, and the stamp is rewritten only when
these differ, so a new date on an unchanged file redoes nothing. Every tool runs with 4 threads, and the
routing, ECO and final stages with 8; a run repeats exactly at those thread counts.

Constraints
-----------

The constraints are written per mode in ``constraints/``, in ps and fF, arranged by clock and then by
interface. ``func`` times the four functional clocks. ``shift`` and ``capture`` share
``cme_engine_test.sdc``, in which ``scan_clk`` reaches every domain through the clock muxes, and differ
only in the value of ``scan_en``.

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - clocks
   * - ``func``
     - ``test_mode`` = 0, ``scan_clk`` = 0
     - ``core_clk``, ``host_clk``, ``dut_clk``, ``apb_clk``
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - ``scan_clk``
   * - ``capture``
     - ``test_mode`` = 1, ``scan_en`` = 0
     - ``scan_clk``

Periods, uncertainties and port budgets are the specification's. The ``core_clk`` period is the only figure
that differs between the two parts. ``cme_engine_func.sdc`` takes it, in ps, from the variable
``CORE_PERIOD_PS``: 941.1 for the 1.0625 GHz part (release 1.2) and 833.3 for the 1.2 GHz grade (release
2.0). Each sign-off configuration sets the variable in the ``vars`` of its modes, and the Makefile exports it
to synthesis and the router by ``PART`` (section Two parts). The file stops with an error when the variable
is missing. The bounds that follow the core period are derived from it in the file: the setup uncertainty
(3 % of the period, rounded up to 0.1 ps: 28.3 and 25.0 ps), the crossing bounds into and out of
``core_clk``, the reset spread (one period) and the ``stop_ack`` bound (1.1 ns plus one period: 2041.1 and
1933.3 ps). Derates, the hold uncertainty, port budgets, drivers, loads and the fanout limit are the same
for both parts. The port delays count from the mean clock
arrival at the port registers, through the sign-off's ``at_mean_arrival``, so the same files serve before
the clock tree and after it, once ``::clock_tree_built`` is set and the file is read again. Cells and nets
carry 5 % of early and late derate, and the three macros, which have a typical view only, 10 %. Inputs are
driven by ``BUFx4_ASAP7_75t_L`` and outputs load 4 fF.

Neither the kit's Liberty nor the specification limits fanout, so every mode sets a limit of 32 loads a
net. ``BUFx4``, the input driver above and the buffer size that repair uses most, reaches a transition of
about 100 ps at the slow corner (an eighth to a tenth of the ``core_clk`` period) at about 32 fF, and a load pin with its
share of wire is about 1 fF in this layout (0.5 to 0.6 fF of pin and some 0.4 fF of wire). Repair then
splits a larger net instead of leaning on a bigger driver, and the tree builder keeps its leaves to 32
sinks, since the limit holds on clock nets as well. On the layout of ff7b905, made without the limit, 194
nets had more than 32 loads (up to 64), most of them repair buffers and clock leaves. The falling edge of ``scan_clk`` has a source latency
of -1000 ps early and +1000 ps late, which covers its 40 % to 60 % duty range.

In functional mode a path between two asynchronous clocks is bounded by ``set_max_delay
-ignore_clock_latency`` at the shorter period of the pair, with its hold check removed, so that the bits of
a Gray pointer arrive within one cycle of each other:

.. list-table::
   :header-rows: 1

   * - clocks
     - crossings
     - bound (ps)
   * - ``dut_clk`` and ``core_clk``
     - input FIFO, clock-stop toggles and link flags, return commit pointers and error flags
     - the ``core_clk`` period: 941.1 or 833.3
   * - ``core_clk`` and ``host_clk``
     - outbound and return FIFOs, link flags
     - the ``core_clk`` period
   * - ``apb_clk`` and ``core_clk``
     - CONFIG, event counts
     - the ``core_clk`` period
   * - ``apb_clk`` and ``dut_clk``
     - attribute table, event counts
     - 2000

``host_clk`` and ``apb_clk`` have no path between them. The clear toggle of the clock-stop request reaches
``stop_req`` with a bound of one ``dut_clk`` period instead, since the pin's budget already takes most of
the ``core_clk`` period. ``stop_ack`` and the four raw resets have no clock and are bounded by one
``core_clk`` period, except ``stop_ack``, whose bound adds its own 1.1 ns budget on ``dut_clk``, since the
specification gives it one. Without a tester ``scan_clk``, ``scan_en`` and ``scan_in`` are held low by case
analysis in functional mode, and ``scan_out`` is read only in the test modes, so its path in functional mode
is false. In the test modes the tester holds the functional clock ports low, so that the clock muxes see no
gating input move.

The sign-off's crossing check names every crossing in ``signoff/cme_engine.toml``: the Gray pointers,
Gray event counts, toggles and link flags as synchronizers, the FIFO words, error flags and configuration
data as qualified by them, ``stop_req`` as the glitch-free gate of its toggles, and the raw resets as
resets in functional mode and as data in the test modes, where the synchronizers are bypassed. The
synchronizers at the ends of the host and dut crossings are cleared by the link state, which their entries
name.

Synthesis
---------

Synthesis maps the RTL to the LVT, RVT and SLVT cells of the slow corner (SS, 0.63 V, 100 C) and places the
three macros by their Liberty views. It keeps every register of the RTL with its name and polarity, because
the sign-off's register-by-register comparison and the equivalence check pair registers by name. The
instantiated clock gates and the cells of ``cme_stop_merge`` stay as written. Flip-flops without a scan twin
(``DFFHQx4``, ``DFFLQx4``) are barred, so that every flop maps to ``DFFHQNx1`` to ``DFFHQNx3`` (or the
falling-edge ``DFFLQN``) and can be swapped later. The small ``xp`` and ``x1p`` cells are barred as in the
platform, since their pins crowd M1. The reset synchronizer is kept as a module of its own, and synthesis
writes the list of its instances for the scan swap.

Synthesis takes the leakage of each flavour into its choice, so RVT cells fill most of the design and SLVT
cells only the latest paths: after placement 4.0 % of the cells are SLVT, against the specification's 25 %.
Synthesis times functional mode and leaves the raw resets out. It holds a case-analysis constant only at
the pin where it is set, so it would otherwise time each raw reset through the test bypass of its
synchronizers, which ``test_mode`` closes in functional mode.

Floorplan
---------

Outline
~~~~~~~

The outline is a 3:2 rectangle with its long edges west and east, fixed at RTL freeze (Engine
specification, Floorplan). The core is 155.628 um wide and 233.55 um high, a whole number of sites
(0.054 um) and rows (0.27 um). The die adds 2.16 um on the west and east, 3.24 um on the south and
3.132 um on the north, which makes it 159.948 um by 239.922 um. The west and south margins are whole numbers
of sites and rows from the die's origin, so the kit's track pattern fits every row.

The first synthesis of the full design, with THREADS = 32, set the core area of the first layout (150.66 um
by 225.99 um): synthesis, the growth of the scan swap, taps and macros filled 50 % of that core at the
floorplan, counted as the sign-off counts them:

.. list-table::
   :header-rows: 1

   * - part
     - area (um2)
   * - standard cells after synthesis (48,270 cells, 18,946 flops)
     - 8,661
   * - scan flops, 0.073 um2 more than each of 18,924 plain flops
     - 1,380
   * - 6,370 taps and row end cells
     - 186
   * - eight banks, two context macros, two return buffers
     - 6,808
   * - at the floorplan (50.0 %)
     - 17,035
   * - after placement, with port buffers and repair (51.5 %)
     - 17,539
   * - core
     - 34,048

Placement adds 504 um2, chiefly port buffers and the buffers of electrical repair. The placed cells grow by about
2,800 um2 for every 32 threads more (136 flops and 465 cells a thread): THREADS = 64 filled 51.4 % of a
core of 162.0 um by 243.0 um.

Macros
~~~~~~

Every macro has its pins on the west edge of its LEF view, on M4. A mirrored (``MY``, ``FN`` in DEF) macro
therefore faces east and an upright one faces west. Macro origins lie on a 1.728 um grid in x and a 2.16 um
grid in y. Both are whole numbers of sites and rows, the y grid puts every macro pin on an M4 track, and the
x grid puts the via stacks of the macro's power straps between the reserved M7 tracks. The script finds
the macros by their cell and orders each kind by instance name.

.. list-table::
   :header-rows: 1

   * - macro
     - place (lower left, um)
     - orientation
     - why
   * - banks 0, 2, 4, 6
     - x 79.488, y 192.24, 149.04, 105.84, 62.64
     - mirrored
     - west column of the east half, facing the bank channel
   * - banks 1, 3, 5, 7
     - x 120.96, same rows
     - upright
     - east column, facing the bank channel; bank pair p (banks 2p and 2p + 1) shares a row
   * - context macro 0
     - 79.488, 4.32
     - mirrored
     - foot of the west column, beside the return stream pins
   * - context macro 1
     - 120.96, 4.32
     - upright
     - foot of the east column
   * - return buffers 0 and 1
     - x 17.28, y 142.56 and 69.12
     - mirrored
     - west strip, facing the core logic, one each side of the ``core_clk`` entry

The bank channel is 24.75 um wide and 171.6 um long. It holds the bank controller, the drain datapath and
the hold buffers of the bank inputs: each bank has 74 inputs, and up to five hold buffers an input for the
50 ps hold of the macros take about 260 um2 over the eight banks. The 20.1 um strip between the east column
and the east edge holds the host ends of both host FIFOs, whose 5,200 flops take about 1,900 um2 as scan
flops. The return buffers stand 15.1 um inside the west edge of the core, which leaves a lane for the
call-site capture registers beside the 668 west pins, and 45.4 um apart, so that ``core_clk`` and the logic
of the middle sites pass between them. The centre between the return buffers and the west bank column is
53.85 um wide. The columns stand where the M9 straps reach the ends of the channel's rows (Engine
specification, Floorplan). Between the context macros and the lowest bank row a 36.7 um band carries the return path
from the south-east to the west strip. The banks' top row ends 2.55 um below the core's north edge.

Every macro keeps a halo of 1.08 um on all sides. Rows are cut around macro and halo, so that no cell is
placed there, and each row piece gets a tap within 25 um and an end cell at each end.

Pins
~~~~

Pins are placed by script, side by side, from lists of ports found by name. West and east pins are on M4,
north and south pins on M5, each centred on a track of its layer, spread evenly along a span that keeps
4 um from the corners.

.. list-table::
   :header-rows: 1

   * - side
     - ports, in order
     - pins
   * - west
     - north half: sites 0 and 1 (``csN_`` then ``rpN_``), ``dut_clk``, ``dut_rst_n``; ``core_clk`` at
       mid-height; south half: ``core_rst_n``, sites 2 and 3
     - 668
   * - east
     - north half: ``m_axis_call_``; middle: ``host_clk``, ``host_rst_n``; south half: ``s_axis_ret_``
     - 264
   * - south
     - ``stop_req``, ``stop_ack``, ``apb_clk``, ``apb_rst_n``, then the APB port
     - 92
   * - north
     - ``scan_in``, ``scan_en``, ``test_mode``, ``scan_clk``, ``scan_out``
     - 35

Scan flops
~~~~~~~~~~

After the floorplan every flip-flop becomes the scan flop of the same size and clock edge (``SDFHx1`` to
``SDFHx3``, or ``SDFL``), under the same name and on the same nets, with ``scan_en`` on its test enable. The
reset synchronizers keep their plain flops with asynchronous reset, since no ASAP7 scan flop has one. Until
the chains are stitched after placement, each scan input takes the flop's own data net, so that it
neither floats nor changes what the flop stores in any mode. The chains are stitched after the clock tree
(Scan chains).

Power grid
~~~~~~~~~~

M1 and M2 carry the rails along the rows. Above them M8 and M9 form a mesh that carries supply only. The
M9 straps are 1.6 um wide and run north to south, a VDD and a VSS strap every 10.752 um, and each joins
every rail of its net that it crosses by a via stack of one cut column from M2 to M9. The M8 straps are
0.12 um wide and run west to east, a VDD and a VSS strap every 11.34 um, and join the M9 straps at every
crossing. The M9 straps are the block's supply pins.

Two placements are forced by the via stacks. The M8 straps lie midway between two rails, 5.67 um (an odd
number of rows) apart, because an M8 strap over a rail would block every stack from that rail and leave it
cut off. The M9 strap centres, and so the single cut column of each stack through M7, lie midway between
two reserved M7 tracks. Where an M9 strap meets the end of a row beside a macro's halo, the stack lands on a
part of the strap and off that grid; such stacks are removed before the tracks are reserved. Each is then
rebuilt on the centre of its strap, as a copy of the nearest full stack of the same row moved by whole strap
pitches, so that the copy keeps the track grid. Without the copies the rails at the west end of the east
strip were fed only by the next VDD strap, 11 um away, and a clock buffer at a row's end dropped 3.24 % of
VDD at sign-off (run record Release 1.1).

Inside every macro, M5 straps 0.12 um wide every 2.304 um join the macro's M4 supply pins, and M8 straps
1.6 um wide over the macro join them to the M9 straps. The grid is checked for shapes that are cut off from
the rest before the floorplan is written.

Reserved M7 tracks
~~~~~~~~~~~~~~~~~~

Every third M7 track, starting with the first, is kept free over the whole die for the top level's buses,
by a routing blockage as wide as an M7 wire on each such track: 833 of the 2,499 tracks. Signals route on M2
to M7, and M8 and M9 carry supply only.

Placement
---------

The spare clusters are placed first, at the places that the specification's section Spare cells gives,
with every input tied, fixed and marked dont_touch (``flow/spares.tcl``). Global placement is then
timing-driven with a target density of 0.60 around the fixed macros, spares and pins. The eight revision
tie cells are fixed where global placement put them, each with its opposite-value twin on the next site, and
their nets are named ``revision_0`` to ``revision_7`` (``flow/revision.tcl``). Every
port that switches gets a buffer, then slew, capacitance and fanout are repaired and the cells are
legalized. Setup is repaired at the slow corner on placement parasitics, with the same barred cells as in
synthesis; scan flops and clock gates may change size. The stage reports the worst paths of each clock, the
threshold mix of the cells and the electrical violations. The clock trees are ideal until clock tree
synthesis.

Timing in every mode
--------------------

From the clock tree on, each stage times the three modes at both corners. Each mode and corner is a mode of
its own in the timer (``func_slow``, ``func_fast``, ``shift_slow`` and so on), with one scene, because the
port budgets are taken from the mean clock arrival, which differs between the corners. The scenes are made
first, then the wire values and parasitics are given, and the constraints are read last, since wire values,
estimates and SPEF reach only the scenes that exist when they are given, and the port budgets must see the
wires. Repair works on the scenes of the current mode alone, so setup is repaired in ``func_slow`` and hold
in each of the six modes in turn, and setup once more at the end (``flow/modes.tcl``).

Clock trees
-----------

The four functional trees are built from the clock muxes with SLVT buffers (``BUFx4`` to ``BUFx16f``, the
root ``BUFx16f``) and no inverters, to a skew limit of 40 ps. The macro clock pins are taken about 30 ps
ahead of the mean flop of their clock, since every macro input needs 50 ps of hold: before the tree is
built, each clock gets a latency of 250 ps and each macro clock pin one of 220 ps, and the tree builder
builds the difference as skew. Both latencies go when the modes' constraints are read. The stage prints the
lead that each macro pin got, 15.3 to 34.7 ps on the last run at SS with placement parasitics.

The ``scan_clk`` branches to the four clock muxes are then built in ``capture_slow``, where ``scan_clk``
reaches every register through the muxes, so that the four domains' trees are balanced against each other
from the ``scan_clk`` pin (review finding R10). The functional trees stay as they are.

Scan chains
-----------

The chains are stitched after the clock tree, so that neighbours in a chain share a leaf of the tree. The
flops of each domain are grouped by the net on their clock pin; the groups are ordered along vertical
stripes 10 um wide, up one stripe and down the next, by their centre, and the flops within a group the same
way. The domains follow each other (core, host, dut, apb), and the list is cut into 16 chains of 1,182 or
1,183 flops, never after a synchronizer's first stage. Where a chain passes from one domain to the next, a
lockup latch (``DLLx1``, transparent while its clock is low) on the launching flop's clock net holds the bit
through the high phase: three latches in all. Where that net already drives 32 pins, the limit of the constraints, the latch takes the input of the leaf buffer that drives it, one buffer earlier on the same branch, so that it closes sooner and costs the launching flop no hold. Each flop's scan input takes the inverted output of the flop
before it, so a chain inverts at every stage. The last flop of each chain drives its ``scan_out`` port's own
net, and the tie cells that held the port low go.

Ordering by leaf cut the hold buffers at the clock tree stage from 11,975, with the chains stitched by
location after global placement, to 3,474 on the same placement (run record Clock trees and routing).

Routing
-------

Global routing uses M2 to M7 for signals and M4 to M7 for clocks, with every third M7 track blocked and a
capacity adjustment of 0.25 on every layer. Timing is repaired on the global routes (electrical limits,
setup, hold in every mode, setup again), the cells are legalized, the nets are routed globally again and
then in detail. Antennas are checked; the kit's LEF has no antenna rules. Fillers of all three threshold
flavours fill the rows.

Hold repair on the global routes and in the ECO stage mends every end that misses the margin (10 ps, 5 ps in
the ECO stage) and pads none that meets it (``-hold_missed_only``). Left to itself the repair also pads ends
that meet the margin narrowly, as a guard for crosstalk that no check of the project measures; on the
1.2 GHz grade that padding took 9,000 ends and the hold buffers over the 8 % bar (run record Release 2.0).
Releases 1.0 and 1.1 were routed with the padding, which release 1.2 keeps.

Repair on the routed design
---------------------------

``make eco`` extracts the routed design with the platform's rules, reads the SPEF into every scene and
repairs slew and capacitance with a 10 % margin, then hold in every mode and then setup, with a hold margin
of 5 ps. For the slew repair ``scan_en`` is freed from its case analysis and the scan-out port buffers from
their dont_touch. Case analysis holds ``scan_en`` in every mode, so the timer gives its tree no transition
and no earlier repair sees its slew, while the sign-off times it all the same. The changed cells are
legalized and their nets routed again incrementally. On the final layout (commit 212f68b) the extracted
routed design met hold by 12.4 ps before this stage and by 18.9 ps after it, and setup by 27.5 ps
(``make final``).

After that repair the ECO stage applies the coupling guard of ``flow/coupling_guard.tcl``, when the file
exists. It lists the hold ends whose estimated coupling delay exceeded their sign-off hold slack on the
layout before it (``make coupling-guard``, from ``make coupling-hold``), each with the slack it must gain.
The stage measures each end's slack, gives the register's clock pin a hold uncertainty of the constraints'
10 ps plus the end's slack above the 5 ps margin plus that shortfall (the largest over its ends, since a
pin's uncertainty holds in every mode), and repairs hold again, so that each listed end gains its shortfall.
Release 2.1's guard lists three ends, short by 2.5 to 5.6 ps on its second layout, and the stage added three
hold buffers for them (run record Release 2.1, Coupling on hold).

Final views and GDS
-------------------

``make final`` writes the routed database, DEF and netlist before extraction, then extracts, writes
``final.spef``, and reports setup, hold, skew and the electrical limits in every mode on the extracted
wires, and writes each mode's constraints as timed. ``make gds`` streams the DEF to GDS with KLayout
(``scripts/merge_gds.py``), with the platform's layer map and the cells' own layouts, keeping every cell as
an instance; the three macros are abstracts with no layout. The GDS is written without timestamps, so the
same DEF gives the same file, and ``make check-final-def`` compares release 3.1's ``final.gds`` with its
committed SHA-256 as well as its ``final.def``. ``make picture`` draws the README's picture
of the floorplan from the routed DEF and the LEF views, since the macros have no layout in the GDS: the
macros by function with their pin edges, the standard-cell density, the pins by side, and the reserved M7
tracks, which it takes from the DEF's tracks and the flow's settings.

Releases and their sources
--------------------------

The sources build release 2.1, the 1.2 GHz grade with its macros' clocks gated (``core_clk`` 833.3 ps,
``design_1200.json``, ``signoff/cme_engine_2_1.toml``), laid out in full by the stages above in
``build/r21`` (``synth``, ``flow``, ``metrics``, ``sims``, ``handoff`` and the rest). ``make layout`` runs the
stages to ``final gds`` and notes the source. The grade's settings are ``flow/settings.tcl`` with the values
of ``flow/settings_1200.tcl`` in place (``scripts/merge_settings.py`` writes ``build/r21/settings.tcl``); the
flow's Tcl reads the file named by ``FLOW_SETTINGS`` and the checks take it by ``--settings``. Only the spare
spacing differs from release 1.2's settings (specification, section Spacing of the 1.2 GHz grade).

Releases 2.0 and 1.2 were signed off from commit 09ff593 and are built from that commit's own sources.
``make rebuild-2.0`` and ``make rebuild-1.2`` unpack it into a tree beside the project
(``RELEASES_TREE``, by default ``../cme-release-2.0``) and run that tree's own make there: release 2.0 with
``PART=2.0``, laid out in full in its ``build/g1200``, and release 1.2 with ``PART=1.2``, which takes release
1.1's sources out of the history in turn (commit 1a1ca86), requires their ``final.def`` to equal release
1.1's and applies the metal-only change ``eco/stop_ack_status.txt``. Each then compares its ``final.def`` and
its synthesised netlist with the SHA-256 in ``eco/releases.sha256``. ``make signoff-2.0`` and ``make
signoff-1.2`` run that tree's full sign-off and own checks. The sign-off of that tree compares the locked
files where the tree stands beside them, as the project's does.

Hand-off views
--------------

The top level places the block as a hard macro and times it by its models. ``make views`` writes the views
from the signed-off layout in ``build/layout`` (``final.odb``, ``final.def``, ``final.spef``) and the committed
constraints into ``build/layout/views``, and ``make handoff`` copies them, with the GDS, the netlist and the
SPEF of the final stage, into ``build/handoff``. Every script takes its inputs from the flow folder, so the
same targets serve any routed outline.

.. list-table::
   :header-rows: 1

   * - file in ``build/handoff``
     - contents
     - written by
   * - ``cme_engine.gds``, ``cme_engine.v``, ``cme_engine.spef``
     - layout, netlist and extracted parasitics of the final stage
     - ``make gds``, ``make final``
   * - ``cme_engine.lef``
     - the abstract
     - ``scripts/abstract_lef.py``
   * - ``cme_engine_MODE_CORNER.lib``
     - timing model of one mode (``func``, ``shift``, ``capture``) at one corner (``ss``, ``tt``, ``ff``),
       in a library of the same name
     - ``flow/views.tcl``
   * - ``cme_engine_MODE.sdc``
     - the mode's constraints, standing alone
     - ``flow/arrivals.tcl``, ``scripts/handoff_sdc.py``
   * - ``files.txt``
     - size and hash of each file, the commit that wrote the views, and whether the layout was built by the
       same tree's flow (a final stage stamp) or found in the folder
     - ``make handoff``

Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

The mode files count the port budgets from the mean register clock arrival through the sign-off's
``at_mean_arrival``, which is not available outside this project. ``flow/arrivals.tcl`` loads SS, TT and FF
in one session for each mode and records, for every clock, the reference pin that ``at_mean_arrival`` picks
(the register nearest the mean at every corner) and the mean arrival at each corner.
``scripts/handoff_sdc.py`` then writes the mode file with the test file inlined, the sign-off's procs left
out, the clocks propagated and every budget on its resolved reference pin. A comment above each clock's
budgets gives the three means: to count the budgets from the clock port, the corner's mean is added to each
input delay and taken from each output delay. Case analysis, exceptions and their comments are those of the
mode file, which is not changed. Plain numbers at the mean are not the same budgets as a reference pin,
whose late arrival under the derate carries the setup budgets and its early arrival the hold budgets. On
the old outline the plain numbers read from 5.8 ps less to 28.5 ps more port slack in ``func``, and up to
61.6 ps more in the test modes at SS.

Timing models
~~~~~~~~~~~~~

Each model is written by ``write_timing_model`` in a session of its own, with one corner's Liberty (the
kit's SS, TT or FF cells, and the macros' single view), the routed database, ``final.spef`` and the mode's
stand-alone constraints without ``set_driving_cell``. With several corners loaded, the fast model takes the
slow corner's delays, and with an input driver every arc counts the driver's delay, so neither is done.

The models carry no on-chip variation. The top must apply its 5 % derates to the block's instance as to its
own cells, and the 10 % on the macros stays inside the block's own sign-off. The timer leaves exceptions
with ``-through`` or ``-to`` out of a model and warns that the model may then be too tight. The exceptions
of the stand-alone constraints name only ports and clocks, so the top applies them again.

Model check
~~~~~~~~~~~

``make check-models`` runs ``scripts/port_slack.tcl`` twice for each mode and corner: on the flat routed
netlist with ``final.spef``, and on a top that holds one instance of the model. Both read the mode's
stand-alone constraints with the budgets as plain numbers for that corner (``handoff_sdc.py --corner``), and
the model side leaves out only the derates that name the macros, which are inside the model. Each session
reports the worst setup and hold slack of these port groups:

.. list-table::
   :header-rows: 1

   * - group
     - ports
   * - west
     - ``csN_``, ``rpN_``
   * - east
     - ``m_axis_call_``, ``s_axis_ret_``
   * - south
     - ``apb_`` (without ``apb_clk`` and ``apb_rst_n``), ``stop_req``
   * - scan
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``, expected in ``shift`` and ``capture`` only

``scripts/model_check.py`` prints a table for each mode and corner into ``build/check_models/report.txt``.
A model's slack must lie within 5 ps, or 1 % of the period of the clock that the worst path's port budget
is on if that is larger, of the flat one. The check fails on any slack outside that limit, on a group that
is expected in the mode and missing on either side, and, as unable to run, on a missing session table or a
line that it cannot read. Clock and reset ports are not compared, nor is ``stop_ack``. Its bound ignores
clock latency, while a model's setup arc has the synchronizer's clock latency folded in, so the model reads
that path about one insertion delay easier than the flat layout does (474.2 ps against 428.4 ps of slack at
SS in func, on the layout of the frozen outline, where ``stop_ack`` was the worst south path). The top must
bound ``stop_ack`` from the flat figure, as the integration notes say.

``make check-models-fails`` compares the SS models in ``func`` with the FF flat run and passes only if
slacks outside the limit are reported. It also expects the comparison to fail on a table that lost the east
group, on a missing table and on a table with an unparsed line.

On the old-outline layout (the signed-off 154.98 um by 232.47 um die of commit ff7b905), the 66 slacks of
the nine models agreed with the flat run within 4.22 ps, and the SS models against the FF flat run were up
to 332 ps apart (run record Timing models on the old outline).

Abstract
~~~~~~~~

The router's own abstract (``write_abstract_lef -bloat_occupied_layers``) obstructs the whole of every layer
that the block uses, M7 included, which closes the reserved tracks to the top. ``scripts/abstract_lef.py``
writes the abstract from ``final.def`` instead:

- M1 to M6 are obstructed over the die.
- On M7, each reserved track (every third track of the DEF's M7 grid from the first, as
  ``flow/reserve.tcl`` reserves them) is kept open over its width and the layer's spacing on either side,
  0.096 um in all, and the strips between the open tracks are obstructed. The strips carry
  ``DESIGNRULEWIDTH 0.032``, because they stand for wires of that width and the spacing table's wide-metal
  value would otherwise apply beside them.
- An M7 shape of the block's wiring, supply or pins found inside an open track is obstructed as it is and
  reported, as is any signal shape above M7. None was found on the old-outline layout.
- VDD and VSS carry every M8 and M9 shape of their nets: the M9 straps, which are the block's supply pins,
  the M8 mesh and macro straps, and the via pads on both layers.
- Signal pins keep the layer and place that the router gave them.

``make check-abstract-route`` routes a small top against the abstract (``scripts/abstract_route.tcl``). The
top is the block's width and 21.6 um taller, with signals on M2 to M7 only, so that a net can cross the
block only on an open M7 track. Two nets run from buffers below the block to ports above it, and two ports
reach the first M5 signal pin on the block's south and north edges. It passes when detailed routing leaves
no violation, each crossing has one M7 wire the height of the block on a reserved track, and each pin net
ends on its pin. ``make check-abstract-route-fails`` writes the router's own abstract of the same layout
(``tests/cases/abstract_router_bloated.tcl``) and expects the same top to fail. On the old outline the two
crossings took the reserved tracks at x 52.048 um and 103.312 um with no violation, and the router's own
abstract left no track to cross on, so global routing failed.

Checks
------

``make signoff`` runs the sign-off command on the routed layout and then the project's own checks of what it
does not measure: the clock-tree, hold, SLVT and utilization metrics (Layout metrics), the spare check on
``final.def`` against ``place.def``, the scan trace and flush on ``final.v`` and the four-state reset check
on the RTL and on ``final.v`` (Netlist simulations), the abstract's reserved tracks and the timing models.
It runs them all and fails if any fails.

``make check-spares`` holds the spare clusters and the revision tie cells of the routed layout to the
specification's section Spare cells (``scripts/check_spares.py``), and ``make check-spares-placed`` does so
for ``place.def`` in CI:

.. list-table::
   :header-rows: 1

   * - rule
     - holds when
   * - spare clusters
     - every cluster holds the mix of ``spare_mix`` in ``flow/settings.tcl``, each cell fixed
   * - spare reach STRIP
     - every point of the strip's rows, outside macro halos, lies within ``spare_reach`` (25 um) of the
       centre of a complete cluster, by Manhattan distance
   * - spare regions
     - the west strip, the bank channel and the east strip each hold a cluster
   * - spare inputs tied
     - every spare input is on a tie net of its own cluster, low but for the flops' reset and set, and the
       tie cells drive nothing else
   * - spare outputs open
     - no spare output is connected
   * - spares off scan chains, spares off clock trees
     - the spare flops' scan inputs, scan enables and clocks are tied low
   * - spares kept
     - every spare of ``place.def`` is in the layout with the same master, place, orientation and status
   * - revision cells
     - each revision bit N has its tie cell of the value that the build gives on net ``revision_N``, with a
       load, and its opposite-value twin fixed on the next site with its output open

``make check-spares-fails`` writes a copy of ``place.def`` that breaks every rule once
(``tests/cases/spares_bad.py``) and passes only if each rule is reported.

``make equivalence`` proves the placed netlist equal to the RTL in functional mode, with ``scan_en`` held at 0
and ``scan_out`` taken off both sides.

``make early`` runs the sign-off's early checks on ``place.def``: the constraints of all three modes against
the specification's limits, their completeness and exceptions, and the tap rule.

``make check-floorplan`` holds ``place.def`` and ``flow/settings.tcl`` to these rules:

.. list-table::
   :header-rows: 1

   * - rule
     - holds when
   * - outline
     - the die is 3:2 (within 0.5 %) with the long edges west and east, and the core is that of the settings
   * - utilization
     - cells, taps and macros fill 50 % of the core, within 5 points
   * - macros
     - 8 banks, 2 context macros and 2 return buffers are fixed; return buffers are mirrored in the west half;
       banks and context macros stand in two columns centred in the east half, the west column mirrored and
       the east column upright, with the channel of the settings between them (within 1.8 um); the west
       column's edge may cross the centre line, since the columns stand where the M9 straps reach the
       channel's rows (0.49 um on the final layout)
   * - keep-outs
     - every macro has a halo of 1.08 um, and no row and no cell lies inside a macro or its halo
   * - pins
     - every port has a pin, on its side as listed above, and ``core_clk`` is within 1 um of mid-height
   * - layers
     - signals route on M7 at most, no pin or signal wire lies above M7, every third M7 track is blocked
       over the die, and no supply via comes within spacing of a reserved track
   * - scan
     - every flip-flop outside the reset synchronizers is a scan flop, the synchronizers keep plain flops,
       and ``scan_en`` reaches every scan enable through buffers or pairs of inverters

``make check-abstract`` holds the routed layout's abstract to these rules with the same script
(``check_floorplan.py --abstract``, against the grid of ``final.def``). It needs the routed layout, so it
runs in ``make signoff`` and not in ``make ci``, which builds the flow through placement; its bad input
runs in ``make check-floorplan-fails``:

.. list-table::
   :header-rows: 1

   * - rule
     - holds when
   * - abstract outline
     - the abstract's size is the die's
   * - abstract reserved tracks
     - every reserved M7 track, with the layer's spacing either side, is free of pins and obstructions from
       the south edge to the north edge
   * - abstract obstructions
     - M1 to M7 are obstructed over the die outside the reserved tracks
   * - abstract supply pins
     - VDD and VSS have shapes on M8 and M9, with M9 straps from edge to edge
   * - abstract signal pins
     - every pin of the DEF is in the abstract, on the same layer and place

``make check-floorplan-fails`` runs the same script on ``tests/cases/floorplan_bad.def``, a small floorplan
that breaks these rules, and passes only if each broken rule is reported. It then holds
``tests/cases/abstract_bloated.lef``, a small abstract that obstructs all of M7, to the abstract rules
against the same DEF, and expects the reserved-track rule to fail, and a missing abstract to be refused.

Design check
~~~~~~~~~~~~

``make check-design`` holds a saved database to the rules below and fails if any rule fails. The router
runs ``flow/check_design.tcl`` once for each mode, with that mode's SDC, and once for the layout. Each rule
prints one line that begins with ``PASS`` or ``FAIL`` and names the rule and, for a constraint rule, the
mode. The full lists go to ``build/flow``: ``check_MODE_sdc.rpt`` holds every message of ``read_sdc`` and
``check_MODE_setup.rpt`` the report of ``check_setup``. A run that stops before its closing verdict fails.

.. list-table::
   :header-rows: 1

   * - rule
     - holds when
   * - sdc errors
     - ``read_sdc`` reads the mode's file to its end without an error
   * - sdc unmatched
     - no object query of the file (``get_ports``, ``get_pins``, ``get_cells`` and the like) finds nothing,
       and no command is left with an empty list
   * - sdc messages
     - ``read_sdc`` prints nothing else; a message that the two rules above do not name is a failure
   * - unconstrained endpoints
     - ``check_setup`` finds no unconstrained endpoint; pins held by case analysis are not endpoints
   * - timing setup
     - ``check_setup`` gives no other warning (an input or output without a delay, an unclocked register, a
       loop and the like), and each line of its report is understood; the clock pins of the spare flops,
       which are tied low and held by the spare check, are noted and not counted
   * - macros fixed
     - every macro is fixed (``FIXED`` in DEF, ``FIRM`` or ``LOCKED`` in the database)
   * - macros in core
     - every macro lies inside the core
   * - macro grid
     - every macro's lower left corner is on the 1.728 um by 2.16 um grid of the floorplan
   * - macro orientation
     - banks and context macros, in name order, alternate mirrored and upright, and the return buffers are
       mirrored, as the floorplan places them
   * - macro spacing
     - every macro has its halo on all four sides, and none enters another macro or its halo
   * - macro pins
     - no signal pin of a macro lies under a routing blockage or a supply wire on the pin's layer
   * - supply pins
     - every instance, macros included, has a VDD and a VSS pin, on the nets ``VDD`` and ``VSS``
   * - power grid VDD, power grid VSS
     - ``check_power_grid`` finds every shape and every instance of the net joined to its grid

The database and the files come from the environment (``DESIGN_DB``, ``CHECK`` as ``constraints`` or
``layout``, ``MODE`` and ``SDC``), and the make variable ``CHECK_DB`` names the database, so the same
check serves the clock-tree and routed databases. After a clock tree, ``CLOCK_TREE_BUILT=1`` sets
``::clock_tree_built`` before the SDC is read, which makes the clocks propagated.

``make check-design-fails`` runs the check on five bad inputs in ``tests/cases`` and passes only if each
fails and names the rules listed. The SDC files are read in shift mode, whose constraints pass, and the two
scripts edit a copy of ``place.odb`` in the build folder.

.. list-table::
   :header-rows: 1

   * - bad input
     - what is wrong
     - rules named
   * - ``check_design_unconstrained.sdc``
     - the input delay of ``apb_psel`` and the output delay of ``apb_pready`` removed
     - unconstrained endpoints, timing setup
   * - ``check_design_unmatched.sdc``
     - a port, a pin and a cell that do not exist, and an output delay removed that was never set
     - sdc unmatched, sdc messages
   * - ``check_design_sdc_error.sdc``
     - a misspelt command
     - sdc errors
   * - ``check_design_macros.tcl``
     - a bank left placed, a bank upside down, a context macro past the core, a return buffer one site off
       the grid, a bank moved into the halo of the one above, an M4 blockage over a bank pin
     - the six macro rules
   * - ``check_design_supplies.tcl``
     - a cell without VDD, a cell with VSS on VDD, a return buffer without VSS, a cell moved into the die
       margin
     - supply pins, power grid VDD, power grid VSS

The check was run once by ``make check-design`` on the placed design of commit 78dbd17 (54,053 cells), in
about 4 s for the four runs, and found:

.. list-table::
   :header-rows: 1

   * - mode
     - SDC messages
     - unconstrained endpoints
     - timing setup
   * - func
     - none
     - 19,256: the scan enables (``SE``) of 18,926 scan flops and 330 clock gates
     - 22 inputs without an input delay: the four raw resets, ``scan_en``, ``scan_in[15:0]``, ``stop_ack``
   * - shift
     - none
     - none
     - none
   * - capture
     - none
     - none
     - none

Every layout rule passed on that database. In functional mode the scan enables are reached only from
``scan_en``, whose one constraint is its ``set_max_delay``. ``report_checks`` times their setup against
that bound but finds no hold check on them, and ``check_setup`` counts them as unconstrained. In the test
modes ``scan_en`` is held by case analysis, so they are not endpoints there. The design check does not
yet run in ``make ci``, since the functional constraints fail it.

The check does not look at supply vias over macro pins, at signal wires, or at a pin's access from the
layer above.

State of the flow
-----------------

The flow runs from the RTL to GDS and its hand-off views on the frozen outline, with the spare cells and the
revision tie cells, and release 1.2 adds a metal-only change on release 1.1's layout. The figures of the
last runs, and what the sign-off found on them, are in the run records Release 1.2, Release 1.1, Layout on the frozen outline and Release 1.0, the first layout's in Clock trees and routing and First sign-off run, and the views' check on the
first outline in Timing models on the old outline. The README gives what is closed and open.
