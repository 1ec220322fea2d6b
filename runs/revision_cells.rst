RTL change after freeze: revision tie cells
===========================================

Finding
-------

In the layout of release 1.0 the low byte of ID, the revision 0x01, was constant logic. Synthesis folded it into the ID read mux, so the routed block held no cell whose connection sets the revision. A part with a metal-only fix could not have been told from the first part by reading ID.

Change
------

The revision byte now comes from eight instances of ``cme_tie``, a wrapper that drives one constant bit (commit d66170e, ``rtl/cme_tie.sv`` and ``rtl/cme_apb_regs.sv``). Synthesis keeps each instance in place with its own tie cell and no buffer after it (commit e3f21ed). After global placement the flow renames each bit's net ``revision_N`` and fixes the tie cell with its opposite-value twin on the next site, output open (``flow/revision.tcl``). The specification's section Spare cells, Revision byte, describes the result.

ID still reads 0x434D4501. The bench reads and checks it in the ``reset_apb`` run, and takes ``+revision=NN`` for a part changed in metal.

Checks on the change
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - run
   * - the sign-off's design and bench checks on the RTL
     - 14 of 14 and 19 of 19 items passed
     - ``signoff run signoff/cme_engine.toml --only design,bench``, on the working tree of commit d66170e
   * - equivalence of the placed netlist with the RTL, spares in
     - EQUIVALENT
     - ``make equivalence``, on the placed layout of this change
   * - the spare check's revision rule on the placed layout
     - eight tie cells on ``revision_0`` to ``revision_7``, each with its twin beside it
     - ``make check-spares-placed``

Synthesis of the same RTL differed with the way the tie instances were kept. Kept with closed ports, the estimate of the whole design changed and synthesis chose many more LVT and SLVT cells (48,634 cells, ``core_clk`` missed by 207 ps by its estimate). Kept in place, with a tie cell for each constant port, it gave 48,379 cells against 48,351 before the change, and a miss of 38 ps by the estimate (3 ps before), which placement and repair close.
