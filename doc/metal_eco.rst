Metal-only ECO stage
====================

After tape-out the block can still be changed on the metal masks alone. Spare cells and tie cells that are
already in the layout are joined to the logic by new connections, and no cell is added, removed, resized or
moved, so the masks of the transistors, the local interconnect, M1 and the supply layers are reused. The
metal-only ECO stage applies such a change to the routed, filled layout of release 1.1, routes the changed
nets again on as few layers as it can and writes a new database, netlist, SPEF and GDS. A check then
compares the new GDS with the base GDS on every layer that the change must not touch, a record lists every
mask that the change does touch, and the spare check holds the spares to the change list.

Base
----

The base is the routed layout of release 1.1. The RTL of this tree has changed since, so the tree's own
flow no longer gives that layout. The base is built from the release 1.1 sources in a folder of its own
(``make base``), and every target below reads it there and none of them depends on the flow's own rules.

.. list-table::
   :header-rows: 1

   * - make variable
     - default
     - contents
   * - ``ECO_BASE_SRC``
     - ``build/base/src``
     - the release 1.1 sources, whose RTL and design file the trial's sign-off uses
   * - ``ECO_BASE_DIR``
     - ``build/base/src/build/flow``
     - the base's ``final.odb``, ``final.def``, ``final.gds`` and ``place.def``

The base files belong to that build and are only read. When one of the four is missing, every target of
the stage stops before it runs anything, with ``METAL ECO FAIL: no base FILE; make base builds the release
1.1 layout there``.

Change list
-----------

Each ECO is one text file under ``eco/``, named for the ECO (``eco/NAME.txt``). It holds one command a
line. Text after ``#`` is a comment, and blank lines are ignored. Instance, pin and net names are those of
the database, with ``/`` in hierarchical names.

.. list-table::
   :header-rows: 1

   * - command
     - effect
   * - ``create_net NET``
     - adds a signal net that is not in the base
   * - ``disconnect INSTANCE PIN``
     - takes the pin off its net
   * - ``connect INSTANCE PIN NET``
     - puts an open pin on a net of the base or one made by ``create_net`` above it

The commands are applied in order, so a pin is moved by a ``disconnect`` followed by a ``connect``. In the
example below (names in capitals stand for those of the design), a spare inverter whose input was on a
tie net is put on ``SIGNAL``, and its output takes over one load:

.. code-block:: text

   # inverted SIGNAL to LOAD
   disconnect SPARE_INV A
   connect SPARE_INV A SIGNAL
   create_net eco1_signal_n
   connect SPARE_INV Y eco1_signal_n
   disconnect LOAD A
   connect LOAD A eco1_signal_n

The stage never runs repair. A hold or slew fix that a change needs is made in the list, with spare
buffers (BUFx3, one a cluster) connected like any other spare, and is timed by the stage's timing summary
and the sign-off.

The whole list is read and checked before the database is changed. The stage stops with ``METAL ECO FAIL``
and the file and line on any of these:

- a line that is not one of the three commands with exactly its arguments,
- an unknown instance, pin or net, or a supply pin or net,
- ``create_net`` of a net that exists,
- ``disconnect`` of an open pin, or ``connect`` of a pin that is connected at that point in the list.

After the edits, every net that the list touched, new nets included, must have exactly one driver (an
output pin or an input port) and at least one load. A list that leaves a net without a driver or a load is
refused, so a pin is moved only where its old net keeps a load.

Stage
-----

``make metal-eco ECO=eco/NAME.txt`` runs ``flow/metal_eco.tcl`` with the router and writes into
``build/metal_eco/NAME``. The stage reads the base's ``final.odb`` and records the master, location and
orientation of every instance and the wires of every net. The spares, the revision tie cells and their tie
nets are marked dont_touch against repair, so the stage lifts the mark on the instances and nets that the
list names and sets it again after the edits. It opens incremental global routing, makes the edits,
destroys the wires of every net whose pins changed, gives those nets the ECO's layer range and closes
incremental global routing, which routes them again. Detailed routing follows with the router's violation
report. No repair, buffering, legalization or fill is run.

A metal-only change is priced by its masks, so the changed nets are routed on the fewest layers that the
router can use. The range is a setting of the ECO section of ``flow/settings.tcl``:

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - meaning
   * - ``eco_bottom_layer``
     - M2
     - lowest routing layer of the changed nets
   * - ``eco_top_layer``
     - M3
     - highest routing layer of the changed nets

Every cell pin of the kit is on M1, so V1 and M2 change with any change. M2 runs east and west and M3
north and south, so M2 to M3 is the least range in which a net can turn. The range is set on the changed
nets alone (``set_net_routing``), and the global and detailed routing passes of the stage route no other
net, so it binds nothing else. The detailed router's own ``-bottom_routing_layer`` and
``-top_routing_layer`` are not used, because they hold every net and route again each net with wire above
the top layer. A change whose nets cannot be routed in the range is given a wider ``eco_top_layer``, and
the mask record then shows what that costs.

The router keeps to a net's range only as far as it can, so the stage reads the layers of each changed
net back after routing (``eco layers: NET ...``) and stops if one has wire on M1 or on a layer or via above
``eco_top_layer``. It then compares the wires of every other net with the base's and reports those that
routing changed (``eco route: N other nets with changed wires``). It does not stop on them, because the
router may move a wire of another net to make way, which the mask record then prices.

Detailed routing can stop on a pin without an access point (OpenROAD's DRT-1231) on a net that the list did
not touch. The stage then takes the net of every pin named in those log lines, destroys its wires too and
routes again, at most three times in all, and reports how many such nets it routed. Such nets keep their
own layers.

The stage stops before it writes anything when:

- a changed net has no wire after routing,
- the router's violation report is missing or names a violation,
- a changed net has wire on M1 or above ``eco_top_layer``,
- any instance differs from the base in master, location or orientation, or the instance count differs.

It then writes the results and times the ECO on its own parasitics, with the constraints of every mode at
both corners as ``flow/modes.tcl`` defines them. The GDS is merged by ``scripts/merge_gds.py`` with the same
arguments as ``make gds``.

.. list-table::
   :header-rows: 1

   * - file in ``build/metal_eco/NAME``
     - contents
   * - ``eco.odb``, ``eco.def``, ``eco.v``
     - database, DEF and netlist of the ECO
   * - ``eco.spef``
     - parasitics extracted as by ``make final``
   * - ``timing.rpt``
     - worst setup and hold slack and their TNS in ps, for ``func``, ``shift`` and ``capture`` at the slow
       and fast corners
   * - ``eco_drc.rpt``
     - the router's violation report, empty when clean
   * - ``eco.gds``
     - the GDS with the cells' layouts
   * - ``metal_eco.log``
     - the stage's log, with the edits, the nets, their layers, the routing and the placement check (lines
       ``eco ...``)
   * - ``base_layers.txt``
     - the base-layer check (``make check-base-layers``)
   * - ``masks.txt``, ``masks.log``
     - the mask record (``make eco-masks``) and its output

Base layers
-----------

Signal routing is on M2 to M7. M1 holds only the cells' own wiring and the rails, and M8 and M9 with their
vias hold only the power grid. The check compares every datatype of these layers, pins and labels included.

.. list-table:: Layers that must not change
   :header-rows: 1

   * - GDS layer
     - layer
     - reason
   * - 1, 2, 3, 7, 10, 11, 12, 13, 88
     - well, fin, substrate, gate, gate cut, active, n and p select, SDT
     - front end, drawn by the cells
   * - 16, 17, 18
     - LIG, LISD, V0
     - local interconnect and its via, drawn by the cells
   * - 19
     - M1
     - cell wiring and rails
   * - 97, 98
     - SLVT, LVT
     - threshold markers of the cells
   * - 100, 235
     - cell boundary, die area
     - outlines of the cells and the die
   * - 75, 80, 85, 90
     - V7, M8, V8, M9
     - power grid

.. list-table:: Layers that may change
   :header-rows: 1

   * - GDS layer
     - layer
   * - 21, 25, 35, 45, 55, 65
     - V1 to V6
   * - 20, 30, 40, 50, 60, 70
     - M2 to M7

The kit's dummy, SRAM marker and SRAM threshold layers (8, 99, 110) are left out, because no cell of the
block draws them and a compared layer must hold shapes. Note that the layers that may change are not only
the router's: the rails are doubled on M2, the grid's via stacks from M2 to M9 and its M5 straps over the
macros lie on M2 to M7, and the flip-flops and clock gates carry M2 and V1 shapes of their own. A change to
a cell still shows on the layers below V1, and the stage never edits a supply net, but the check cannot
tell these shapes from signal wires.

``scripts/check_base_layers.py`` reads both files with KLayout, requires one top cell of the same name
and database unit in each, flattens each layer and compares it by XOR, and compares the labels by text and
position. It prints one line a layer and datatype, ``PASS`` or ``FAIL`` with the shape count of each file
and the area of the difference, and ``FAIL`` for a listed layer with no shapes in either file. The last
line is ``BASE LAYERS PASS`` or ``BASE LAYERS FAIL``, and only a full pass exits with 0. A missing or
unreadable file fails.

Mask record
-----------

``make eco-masks ECO=eco/NAME.txt`` writes ``masks.txt`` with ``scripts/eco_masks.py``. It compares the
ECO's GDS with the base's on every layer and datatype found in either file, by XOR in tiles of 40 um on
four threads, and takes the layer names from the kit's KLayout layer properties. Each line gives
``changed`` or ``same``, the layer and datatype, the shape count of each file, the XOR area in um2 and the
labels found in one file only. The record ends with the masks that changed, one name a GDS layer in the
order of the stack (``changed masks: V1 M2 V2 M3``), the datatypes whose labels changed, and ``MASKS
DONE``. A layer counts as a changed mask when the XOR of any of its datatypes has an area. The record is
written only when both files were read and compared: a missing or unreadable file, or two top cells that
differ, print ``MASKS FAIL`` and leave no record.

Note that the record counts wire that routing took away as well as wire that it added. A net is routed
again whole, so a net of the base whose old wire lay above the range changes those layers too.

Spares of an ECO
----------------

``make check-spares-eco ECO=eco/NAME.txt REVISION=0xNN`` runs the spare check (Engine specification,
section Spare cells) on the ECO's DEF, against the base's placed DEF, with the change list. Every rule of
the check still holds for every spare, with these differences:

- every pin that the list names must be on the net that the list gives it last, or open after a
  ``disconnect``,
- those pins are exempt from the rules for unused spares (inputs tied within the cluster, outputs open, off
  scan chains and clock trees), and a load that the list puts on a cluster's tie net is no fault of the tie,
- a revision bit may be driven by its twin when the list names both the twin and the tie cell, and the cell
  that drives must give the value of ``REVISION``,
- a spare or twin that the layout uses (an output connected, an input off its tie) but that the list does
  not name fails the rule ``eco list``.

Without ``--eco`` the check is unchanged, and a twin that drives its bit fails it.

Commands
--------

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make metal-eco ECO=eco/NAME.txt``
     - the stage on the base's ``final.odb``, into ``build/metal_eco/NAME``
   * - ``make check-base-layers ECO=eco/NAME.txt``
     - the base's ``final.gds`` against ``build/metal_eco/NAME/eco.gds``
   * - ``make eco-masks ECO=eco/NAME.txt``
     - the mask record ``build/metal_eco/NAME/masks.txt``
   * - ``make check-spares-eco ECO=eco/NAME.txt REVISION=0xNN``
     - the spare check on the ECO's layout with its list
   * - ``make check-base-layers-fails ECO=eco/NAME.txt``
     - three bad layouts made from the ECO's database by ``tests/cases/metal_eco_moved.tcl``,
       ``metal_eco_resized.tcl`` and ``metal_eco_added.tcl`` (an inverter moved by one site, an inverter
       swapped between ``x1`` and ``x2``, an inverter added) and merged to GDS as above. Each must fail the
       check with a difference on a named layer and be seen by the stage's placement comparison. A missing
       file, an unreadable one and one with another top cell must fail too.
   * - ``make metal-eco-fails``
     - seven bad change lists in ``tests/cases/metal_eco_bad_*.txt``, each refused for the reason given in
       its first line, and the trial's change with the range narrowed to M2 (``ECO_TOP_LAYER=M2``, the only
       use of that variable), refused for its M3 wire; none may leave a database
   * - ``make eco-masks-fails``
     - a missing and an unreadable GDS, each of which must fail the mask record and leave none
   * - ``make check-spares-eco-fails``
     - on the trial's layout, a list without bit 1 and a list with a spare inverter that the layout leaves
       tied (``tests/cases/spares_eco_*.txt``) must fail the rule ``eco list`` for the reason in their first
       line; a copy of the base with a spare inverter and NAND2 connected by
       ``tests/cases/spares_eco_def.py`` must pass with the list that names them and fail with the trial's

The stage runs on four threads. Its inputs are stamped by content like the flow's stages: the base's
``final.odb``, the list, the stage's scripts and the constraints, so it runs again only when one of these
changes.

Trial on release 1.1
--------------------

The revision 0x02 change (``eco/revision_0x02.txt``, run record Release 1.1, section Metal-only trial) was
made again on the release 1.1 base on 2026-12-23, with ``make metal-eco check-base-layers``, ``make
eco-masks`` and ``make check-spares-eco REVISION=0x02``. The stage took 83 s, 2 s of it routing and most
of the rest the timing of the six scenes, the GDS merge 53 s and the mask record 151 s.

.. code-block:: text

   eco route: 2 changed nets, 0 other nets routed again
   eco route violations: 0
   eco layers: revision_0 M2 M3 V1 V2
   eco layers: revision_1 M2 M3 V1 V2
   eco layers: changed nets on V1 M2 V2 M3, range M2-M3
   eco route: 0 other nets with changed wires
   eco placement: 647641 instances, as in the base

The DEF is byte for byte the one that the trial's sign-off read, and differs from the base's only in the
two nets. The timing summary equals that of the trial (setup 61.1 ps and hold 17.5 ps at worst, TNS 0),
and the base layers passed on all 27 lines.

.. list-table:: Masks changed by the trial (``masks.txt``, 44 layers and datatypes compared)
   :header-rows: 1

   * - layer
     - XOR (um2)
   * - V1 (21/0)
     - 0.001296
   * - M2 (20/0)
     - 0.014976
   * - V2 (25/0)
     - 0.001296
   * - M3 (30/0)
     - 0.001296

Four V1 cuts of 18 nm square, two taken away and two new, make up the 0.001296 um2 of V1. The spare check
passed with the list (``eco list: 4 of the 4 pins ... 2 spares and twins used, 2 of them in the list``),
and, run by hand without the list, failed on ``revision cells``. ``make metal-eco-fails`` refused the seven bad
lists and the range of M2 alone (``net revision_0 has wire on M3, outside M2-M2 and its vias``), ``make
check-base-layers-fails`` failed the check on the three bad layouts and the three bad files (1,059 s),
``make eco-masks-fails`` failed on both files, and ``make check-spares-eco-fails`` failed each list for its
reason.

The range was also tried by hand on the same day, in a script of the stage's routing commands on the base
that wrote nothing. Two spare inputs of the cluster ``spare_centre2_y038`` were moved onto ``revision_2``,
whose tie cell stands 26 um away. Without a range the router took ``revision_2`` up to M5; with M2 to M3
it stayed on M2 and M3, without violations, and no other net changed in either run. With the range of M2
alone both trial nets still got an M3 jog, which the stage refuses.

Test on release 1.0
-------------------

The stage was tested in run ``metal_eco_scratch`` on the layout of release 1.0, rebuilt by ``make final gds
views``, with ``tests/cases/metal_eco_scratch.txt``. That list is a test of the stage, not an ECO of the
design: it moves the input of the port buffer of ``rp2_header[3]`` from a low tie net to the nearest high
tie net, and takes a set pin of a reset synchronizer off its high tie net and puts it back. The run record
Metal-only ECO stage on release 1.0 gives the figures. The router left no violation and routed no other
net again, the DEF differed from the base only in the wiring of the three touched nets, the timing summary
equalled the base's, and the base layers passed. Each of the three bad layouts failed the check, and the
stage refused every bad list. The list names cells of release 1.0 and does not apply to release 1.1.

Not covered
-----------

The stage counts the router's violations, reads back the layers of each changed net and checks that it has
a wire, but does not trace the wires from pin to pin: opens and shorts are left to the sign-off's LVS on
the ECO layout. The kit has no antenna rules, so none are checked. The timing summary is the flow's own and
does not replace the sign-off's timing, and on the base it uses the constraints of this tree, which equal
those of release 1.1.

A net that gains pins is routed again whole, within the range. On a clock-tree leaf net of the APB register
file (``clknet_leaf_248__20062_``, 14 clock pins), tried by hand on 2026-12-23 with one spare flop's clock
moved onto it, the old wire reached M4. Routed in M2 to M3 the net lost its M4 pieces, so V3 and M4
changed as well. A fix that joins a clock tree must be timed with the new leaf wire in the sign-off.

``create_net`` and cluster spares have been tried only in refused lists and in the spare check, not in a
routed change. The sign-off's frozen check of the trial counts the revision twins as added and their tie
cells as removed although no cell moved (run record Frozen cell figures of the revision trial).
