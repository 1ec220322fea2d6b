Frozen cell figures of the revision trial
=========================================

The sign-off's frozen check of the revision 0x02 trial (run record Release 1.1, section Metal-only trial)
passed with ``base_layers`` at 0 changes, yet gave the figures ``cells_added`` 2 and ``cells_removed`` 2.
The stage's own placement comparison had found all 647,641 instances of the base with the same master,
place and orientation. This record traces the two figures to the four revision tie cells whose output pins
the change list moved. No cell was added or removed.

Inputs
------

The figures come from the sign-off runs ``eco_trial`` (frozen with M1 among the layers) and
``eco_trial_frozen`` (frozen alone, M1 left out), both on the ECO layout of ``make metal-eco
ECO=eco/revision_0x02.txt``. Their ``report.json`` and the check's ``frozen`` folder were read. The ECO
layout was built again on the release 1.1 base by ``make metal-eco check-base-layers
ECO=eco/revision_0x02.txt`` on 2026-12-23. Its ``eco.def`` has the hash that the sign-off reports for
its input (sha256 0ea453a3...), and it differs from the base's ``final.def`` only in the nets
``revision_0`` and ``revision_1``. The base layers passed again.

The lines of ``eco_trial_frozen``:

.. code-block:: text

   frozen  pass  7 items, 176 s
     base_layers  pass  0 changes
     pins         pass  0 changes
     outline      pass  0 changes
     layer/V7, layer/M8, layer/V8, layer/M9  pass  0 changes
   figures  cells_added 2, cells_removed 2, cells_resized 0, cells_moved 0, nets_rerouted 2

``eco_trial`` gave the same figures beside its one failing item,
``layer/M1: 2 changes: revision_0 (VIA12 new at 54.513 12.375), revision_1 (VIA12 new at 69.363 16.821)``.

Cause
-----

The check writes two views of each layout into its folder: a list of every instance with its master, place
and orientation (``start.txt``, ``final.txt``), and a netlist (``start.v``, ``final.v``), which it reads
back as a netlist. The two instance lists are equal byte for byte, which agrees with ``base_layers``,
``cells_moved`` and ``cells_resized``. The two netlists differ in four lines:

.. code-block:: text

   start.v   TIELOx1_ASAP7_75t_L revision_twin_0 ();
   final.v   TIELOx1_ASAP7_75t_L revision_twin_0 (.L(revision_0));
   start.v   TIEHIx1_ASAP7_75t_L revision_twin_1 ();
   final.v   TIEHIx1_ASAP7_75t_L revision_twin_1 (.H(revision_1));
   start.v   TIEHIx1_ASAP7_75t_L \u_apb_regs.g_revision[0].u_tie/_1_  (.H(revision_0));
   final.v   TIEHIx1_ASAP7_75t_L \u_apb_regs.g_revision[0].u_tie/_1_  ();
   start.v   TIELOx1_ASAP7_75t_L \u_apb_regs.g_revision[1].u_tie/_1_  (.L(revision_1));
   final.v   TIELOx1_ASAP7_75t_L \u_apb_regs.g_revision[1].u_tie/_1_  ();

A tie cell has a single signal pin, so each of these cells has either its one connection or none. The
figures are those of the netlists, in which a cell with no connection is not counted as a cell of the
logic: the twins are connected only in the ECO and count as added, the tie cells are connected only in the
base and count as removed.

.. list-table::
   :header-rows: 1

   * - cell
     - base
     - ECO
     - counted as
   * - ``revision_twin_0``, ``revision_twin_1``
     - placed, output open
     - same place, drives ``revision_0`` or ``revision_1``
     - added (2)
   * - ``u_apb_regs.g_revision[0].u_tie/_1_``, ``[1]``
     - drives ``revision_0`` or ``revision_1``
     - same place, output open
     - removed (2)
   * - the other 647,637 instances
     - as in the ECO
     - as in the base
     - unchanged

A match of cells by name and connection would have counted each of the four cells once as removed and once
as added, four of each, so the figures do not come from such a match. ``nets_rerouted`` 2 names the same
two nets that the stage routed again, with no other net changed.

The trial's configuration keeps ``base_layers``, ``pins``, ``outline`` and the supply layers, none of
which judges these figures, so it needs no ``except`` entry for them. A configuration that also kept
``netlist`` or ``logic`` would fail on every cell that a change list connects or disconnects, and would
need those cells under ``except``, with the reason that a metal-only change moves connections between cells
that stay in place.

Not checked
-----------

The frozen check was not run again on the rebuilt layout, whose ``eco.def`` is the one that it read. Its
own way of matching cells was not read. The explanation rests on its report, the two netlists that it
wrote, and its help (topic logic, section frozen).
