Metal-only ECO stage
====================

After tape-out the block can still be changed on the metal masks alone. Spare cells and tie cells that are
already in the layout are joined to the logic by new connections, and no cell is added, removed, resized or
moved, so the masks of the transistors, the local interconnect, M1 and the supply layers are reused. The
metal-only ECO stage applies such a change to the routed, filled layout of the flow (``final.odb`` in
``build/flow``), routes the changed nets again and writes a new database, netlist, SPEF and GDS. A second
check then compares the new GDS with the base GDS on every layer that the change must not touch.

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
``build/metal_eco/NAME``. The stage reads ``final.odb`` and records the master, location and orientation
of every instance. The spares, the revision tie cells and their tie nets are marked dont_touch against
repair, so the stage lifts the mark on the instances and nets that the list names and sets it again after
the edits. It opens incremental global routing, makes the edits, destroys the wires of every net
whose pins changed and closes incremental global routing, which routes those nets again. Detailed routing
follows with the router's violation report. No repair, buffering, legalization or fill is run.

Detailed routing can stop on a pin without an access point (OpenROAD's DRT-1231) on a net that the list did
not touch. The stage then takes the net of every pin named in those log lines, destroys its wires too and
routes again, at most three times in all, and reports how many such nets it routed.

The stage stops before it writes anything when:

- a changed net has no wire after routing,
- the router's violation report is missing or names a violation,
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
     - the stage's log, with the edits, the nets, the routing and the placement check (lines ``eco ...``)

Layers
------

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

Commands
--------

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make metal-eco ECO=eco/NAME.txt``
     - the stage on ``build/flow/final.odb``, into ``build/metal_eco/NAME``
   * - ``make check-base-layers ECO=eco/NAME.txt``
     - ``build/flow/final.gds`` against ``build/metal_eco/NAME/eco.gds``
   * - ``make check-base-layers-fails ECO=eco/NAME.txt``
     - three bad layouts made from the ECO's database by ``tests/cases/metal_eco_moved.tcl``,
       ``metal_eco_resized.tcl`` and ``metal_eco_added.tcl`` (an inverter moved by one site, an inverter
       swapped between ``x1`` and ``x2``, an inverter added) and merged to GDS as above. Each must fail the
       check with a difference on a named layer and be seen by the stage's placement comparison. A missing
       file, an unreadable one and one with another top cell must fail too.
   * - ``make metal-eco-fails``
     - seven bad change lists in ``tests/cases/metal_eco_bad_*.txt``, each refused for the reason given in
       its first line, with no database written

The stage runs on four threads. Its inputs are stamped by content like the flow's stages, so it runs again
only when the base, the list or the scripts change.

Test on release 1.0
-------------------

The stage was tested in run ``metal_eco_scratch`` on the layout of release 1.0, rebuilt by ``make final gds
views``, with ``tests/cases/metal_eco_scratch.txt``. That list is a test of the stage, not an ECO of the
design: it moves the input of the port buffer of ``rp2_header[3]`` from a low tie net to the nearest high
tie net, and takes a set pin of a reset synchronizer off its high tie net and puts it back. The run record
Metal-only ECO stage on release 1.0 gives the figures. The router left no violation and routed no other
net again, the DEF differed from the base only in the wiring of the three touched nets, the timing summary
equalled the base's, and the base layers passed. Each of the three bad layouts failed the check, and the
stage refused every bad list.

Not covered
-----------

The stage counts the router's violations and checks that each changed net has a wire, but does not trace
the wires from pin to pin: opens and shorts are left to the sign-off's LVS on the ECO layout. The kit has
no antenna rules, so none are checked. The timing summary is the flow's own and does not replace the
sign-off's timing. On release 1.1 the stage has been tried with the revision cells (``eco/revision_0x02.txt``, run record
Release 1.1, section Metal-only trial); no change list has yet used a spare logic cell, and ``create_net``
has been tried only in a refused list.
