Integration figures of release 2.1
==================================

The integration notes give release 2.1's figures, read from its own runs on the layout of commit f3aa063
(``build/r21/flow``): the sign-off run ``signoff_2_1`` (``build/signoff/cme_engine_2_1``), the project's own
checks that ran as its last step (``build/r21``) and the hand-off views (``build/r21/handoff``). Four kinds of
figure had no output of release 2.1 yet: the clock insertion per corner, the reach of each spare strip, the
floorplan check on the routed DEF, and the places of pins, straps and tie cells. They were made on
2026-12-24 as described below, and nothing in ``build/r21/flow`` was written.

Why the targets were not run
----------------------------

The scripts were run with the arguments that their make targets give them, not through make. Every target
on a part's layout depends on the flow's stage stamps, and a stamp holds the thread count. With
``THREADS=2`` the stamps of release 2.1 would differ and make would lay the part out again into
``build/r21/flow``. The part's build folder must stay as signed off, so no make target of ``PART=2.1`` was
started.

Runs
----

.. list-table::
   :header-rows: 1

   * - figures
     - command, output
     - result
   * - clock insertion and macro clock lead, each clock and corner
     - ``scripts/clock_insertion.tcl`` in the router's shell on 2 threads, ``final.odb`` and
       ``final.spef``, one session for each of SS, TT, FF and func, capture, with ``CORE_PERIOD_PS=833.3``;
       ``build/r21/integration/insertion/CORNER_MODE.log``
     - six sessions, exit 0
   * - reach of each spare strip
     - ``scripts/check_spares.py --settings build/r21/settings.tcl --revision 0x02 --def final.def --placed
       place.def``, as ``make check-spares`` runs it
     - SPARES PASS, 0 checks failed
   * - reserved tracks and scan flops on the routed DEF
     - ``scripts/check_floorplan.py`` on ``final.def`` with the part's settings, as ``make check-floorplan``
       runs it on ``place.def``, and again with ``--abstract`` on the abstract of the views
     - FLOORPLAN PASS, ABSTRACT PASS
   * - die, rows, pins, M7 tracks and blockages, supply straps, macros, revision tie cells
     - a script of a few lines that reads ``final.def`` section by section, outside the project
     - figures below

The three func sessions of the clock insertion first stopped on the constraints' own error ("CORE_PERIOD_PS
is not set: the core_clk period in ps"), since the script reads the constraints and, unlike the make
targets, was not given the period. All six sessions were then run again with it.

The insertion lines, as the script printed them at SS:

.. code-block:: text

   insertion SS func core_clk: 11915 registers, earliest 262.7, mean 283.7, latest 295.8 ps
   macro lead SS func core_clk: 12 pins, 18.9 to 37.4 ps ahead of the mean register
   insertion SS func host_clk: 1028 registers, earliest 206.9, mean 234.5, latest 240.4 ps
   insertion SS func dut_clk: 5468 registers, earliest 245.0, mean 256.4, latest 270.5 ps
   macro lead SS func dut_clk: 2 pins, 28.7 to 29.3 ps ahead of the mean register
   insertion SS func apb_clk: 542 registers, earliest 236.4, mean 244.7, latest 246.4 ps
   insertion SS capture scan_clk: 18953 registers, earliest 320.5, mean 346.7, latest 367.4 ps
   macro lead SS capture scan_clk: 14 pins, 21.8 to 40.3 ps ahead of the mean register

The functional clocks and their macro leads equal those of ``make metrics`` in run ``signoff_2_1``
(``build/r21/metrics/clock_tree.txt``) at all three corners.

The spare reach, by strip:

.. code-block:: text

   PASS  spare clusters: 84 complete clusters of 84, 1428 cells, 186.2 um2
   PASS  spare reach west: 13 clusters, farthest point (2.41, 57.38) at 15.8 um, limit 22.0 um
   PASS  spare reach buffers: 11 clusters, farthest point (16.41, 57.38) at 14.1 um, limit 22.0 um
   PASS  spare reach centre: 26 clusters, farthest point (52.41, 57.38) at 21.8 um, limit 22.0 um
   PASS  spare reach bankwest: 4 clusters, farthest point (78.41, 39.02) at 17.9 um, limit 22.0 um
   PASS  spare reach channel: 13 clusters, farthest point (97.56, 147.56) at 19.8 um, limit 22.0 um
   PASS  spare reach bankeast: 4 clusters, farthest point (138.41, 39.02) at 17.6 um, limit 22.0 um
   PASS  spare reach east: 13 clusters, farthest point (139.03, 21.46) at 18.3 um, limit 22.0 um

The floorplan check on the routed DEF, of its lines those that the notes use:

.. code-block:: text

   PASS  reserved tracks: 833 of 833 reserved M7 tracks blocked over the die (every 3rd of 2499)
   PASS  reserved tracks clear: 0 supply vias within spacing of a reserved track
   PASS  scan flops: 18928 scan flops, 0 other flops outside the reset synchronizers
   PASS  reset synchronizers: 22 synchronizer flops kept plain, 0 swapped

Read from ``final.def``
-----------------------

.. list-table::
   :header-rows: 1

   * - item
     - DEF section
     - release 2.1
   * - die
     - DIEAREA
     - 159.948 x 239.922 um
   * - core
     - ROW
     - (2.16, 3.24) to (157.788, 236.79) um, 2,882 sites by 865 rows
   * - signal pins by edge
     - PINS
     - west 668, east 264, south 92, north 35, each 0.024 x 0.084 um on M4 (west, east) or M5
   * - steps between pin centres
     - PINS
     - west 0.336 (523 steps), 0.384 (142), 0.624 and 0.72 (one each); east 0.864 (187), 0.912 (73), 0.528,
       1.152 and 1.2 (one each); south 1.632 (54), 1.68 (37); north 4.32 (19), 4.368 (15)
   * - M7 tracks
     - TRACKS
     - 2,499 from x = 0.016 um at 0.064 um
   * - M7 blockages
     - BLOCKAGES
     - 833, each 0.032 um wide and 239.922 um high, the first from x = 0 to 0.032 um, the last from
       159.744 to 159.776 um
   * - M9 straps
     - SPECIALNETS
     - VSS 15 (x = 4.912 to 155.44 um), VDD 14 (x = 10.288 to 150.064 um), at 10.752 um
   * - M8 straps, 0.12 um
     - SPECIALNETS
     - VSS 21 (y = 5.535 to 232.335 um), VDD 20 (y = 11.205 to 226.665 um), at 11.34 um
   * - bank columns
     - COMPONENTS
     - x = 79.488 um and 120.96 um, both facing the bank channel; return buffers at x = 17.28 um
   * - spare strips
     - ROW, COMPONENTS
     - edges at x = 2.16, 16.2, 26.72, 78.408, 97.288, 119.88, 138.76 and 157.788 um: the core's edges and the
       macro columns with their 1.08 um halos, divided as ``scripts/check_spares.py`` divides them
   * - revision tie cells
     - COMPONENTS
     - bit 1 TIEHIx1 at (59.832, 14.04), the other bits TIELOx1, all within x 59.076 to 64.638 um and y 12.69
       to 15.66 um, each twin on the next site

Not checked
-----------

The script that read the DEF is not part of the project and has no bad input that it was seen to fail on.
Its pin count (1,059) and reserved tracks (833) agree with the floorplan check, and its die and core with the
sign-off's ``placement`` figures.
