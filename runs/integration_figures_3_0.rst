Integration figures of release 3.0
==================================

The integration notes give release 3.0's figures, read from its own runs on the layout of commit 75567e7
(``build/r30/flow``, ``final.def`` SHA-256 eed4866fe262436f...): the sign-off run ``signoff_3_0``
(``build/signoff/cme_engine_3_0``) and the project's own checks that ran as its last step (``build/r30``).
The figures that neither gives were made on 2026-12-24 from the layout alone, as described below: the clock
insertion per corner, the reach of each spare strip, the floorplan check on the routed DEF, and the places
of pins, straps and tie cells. Nothing in ``build/r30/flow`` was written by these runs.

Why the targets were not run
----------------------------

The scripts were run with the arguments that their make targets give them, not through make. Every target
on a part's layout depends on the flow's stage stamps, and a stamp holds the thread count. A target started
with ``THREADS=2`` would therefore lay the part out again into ``build/r30/flow``, while the sign-off was
reading it.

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
       ``build/r30/integration/insertion/CORNER_MODE.log``
     - six sessions, exit 0, 67 s in all
   * - reach of each spare strip
     - ``scripts/check_spares.py --settings build/r30/settings.tcl --revision 0x02 --def final.def --placed
       place.def``, as ``make check-spares`` runs it; ``build/r30/integration/spares.txt``
     - SPARES PASS, 0 checks failed
   * - reserved tracks, outline and scan flops on the routed DEF
     - ``scripts/check_floorplan.py`` on ``final.def`` with the part's settings and reset synchronizer list,
       as ``make check-floorplan`` runs it on ``place.def``; ``build/r30/integration/floorplan_final_def.txt``
     - FLOORPLAN PASS, 0 checks failed
   * - edges of the spare strips
     - the DEF reader of ``scripts/check_floorplan.py`` with the macros' LEF sizes and their 1.08 um halos;
       ``build/r30/integration/strips.txt``
     - eight edges
   * - die, rows, pins, M7 tracks and blockages, supply straps, macros, revision tie cells
     - a script of a few lines that reads ``final.def`` section by section, outside the project;
       ``build/r30/integration/measure.txt``
     - figures below
   * - pin groups on either side of ``core_clk``, ``host_clk`` and ``host_rst_n``
     - the same kind of script on the PINS section; ``build/r30/integration/pin_groups.txt``
     - west 334, 1, 333; east 131, 2, 131

The insertion lines, as the script printed them at SS:

.. code-block:: text

   insertion SS func core_clk: 11915 registers, earliest 256.9, mean 278.6, latest 299.9 ps
   macro lead SS func core_clk: 12 pins, 8.7 to 34.3 ps ahead of the mean register
   insertion SS func host_clk: 1028 registers, earliest 242.9, mean 262.7, latest 267.0 ps
   insertion SS func dut_clk: 5468 registers, earliest 260.3, mean 270.1, latest 279.0 ps
   macro lead SS func dut_clk: 2 pins, 27.8 to 31.0 ps ahead of the mean register
   insertion SS func apb_clk: 542 registers, earliest 202.7, mean 204.7, latest 207.0 ps
   insertion SS capture scan_clk: 18953 registers, earliest 315.2, mean 340.9, latest 360.0 ps
   macro lead SS capture scan_clk: 14 pins, 12.8 to 38.3 ps ahead of the mean register

The spare reach, by strip:

.. code-block:: text

   PASS  spare clusters: 68 complete clusters of 68, 1156 cells, 150.7 um2
   PASS  spare reach west: 11 clusters, farthest point (2.41, 154.85) at 14.4 um, limit 22.0 um
   PASS  spare reach buffers: 9 clusters, farthest point (13.41, 3.64) at 13.9 um, limit 22.0 um
   PASS  spare reach centre: 22 clusters, farthest point (64.52, 60.61) at 19.6 um, limit 22.0 um
   PASS  spare reach bankwest: 2 clusters, farthest point (83.41, 27.13) at 14.1 um, limit 22.0 um
   PASS  spare reach channel: 11 clusters, farthest point (83.73, 3.38) at 18.9 um, limit 22.0 um
   PASS  spare reach bankeast: 2 clusters, farthest point (121.41, 27.13) at 14.1 um, limit 22.0 um
   PASS  spare reach east: 11 clusters, farthest point (140.75, 155.12) at 19.2 um, limit 22.0 um
   PASS  revision cells: eight tie cells for revision 0x02, each on its net revision_N with its twin beside it

The floorplan check on the routed DEF, of its lines those that the notes use:

.. code-block:: text

   PASS  outline: 142.992 x 214.488 um, height over width 1.500 (3:2 with the long edges west and east), frozen outline 142.992 x 214.488 um
   PASS  pins placed: 1059 ports, 0 without a pin
   PASS  core_clk mid-height: at y 107.24, middle 107.24
   PASS  reserved tracks: 745 of 745 reserved M7 tracks blocked over the die (every 3rd of 2234)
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
     - release 3.0
   * - die
     - DIEAREA
     - 159.948 x 239.922 um
     - 142.992 x 214.488 um
   * - core
     - ROW
     - (2.16, 3.24) to (157.788, 236.79) um, 2,882 sites by 865 rows
     - (2.16, 3.24) to (140.832, 211.68) um, 2,568 sites by 772 rows
   * - signal pins by edge
     - PINS
     - west 668, east 264, south 92, north 35
     - west 668, east 264, south 92, north 35, each 0.024 x 0.084 um on M4 (west, east) or M5
   * - steps between pin centres
     - PINS
     - west 0.336 (523 steps), 0.384 (142), 0.624 and 0.72 (one each); east 0.864 (187), 0.912 (73), 0.528,
       1.152 and 1.2 (one each); south 1.632 (54), 1.68 (37); north 4.32 (19), 4.368 (15)
     - west 0.288 (387 steps), 0.336 (278), 0.624 and 0.672 (one each); east 0.768 (192), 0.816 (68), 0.528
       (one), 1.104 (two); south 1.44 (39), 1.488 (52); north 3.84 (22), 3.888 (12)
   * - first and last pins of the long edges
     - PINS
     - west ``rp3_ready`` at y = 4.14 um to ``dut_rst_n`` at 235.74 um; east ``s_axis_ret_tdata[0]`` at
       4.428 um to ``m_axis_call_tvalid`` at 235.452 um
     - west ``rp3_ready`` at y = 4.14 um to ``dut_rst_n`` at 210.3 um; east ``s_axis_ret_tdata[0]`` at
       4.38 um to ``m_axis_call_tvalid`` at 210.06 um
   * - M7 tracks
     - TRACKS
     - 2,499 from x = 0.016 um at 0.064 um
     - 2,234 from x = 0.016 um at 0.064 um
   * - M7 blockages
     - BLOCKAGES
     - 833, each 0.032 um wide and 239.922 um high, the last from 159.744 to 159.776 um
     - 745, each 0.032 um wide and 214.488 um high, the first from x = 0 to 0.032 um, the last from
       142.848 to 142.88 um
   * - M9 straps
     - SPECIALNETS
     - VSS 15 (x = 4.912 to 155.44 um), VDD 14 (x = 10.288 to 150.064 um), at 10.752 um
     - VSS 13 (x = 4.912 to 133.936 um), VDD 13 (x = 10.288 to 139.312 um), at 10.752 um
   * - M8 straps, 0.12 um
     - SPECIALNETS
     - VSS 21 (y = 5.535 to 232.335 um), VDD 20 (y = 11.205 to 226.665 um), at 11.34 um
     - VSS 19 (y = 5.535 to 209.655 um), VDD 18 (y = 11.205 to 203.985 um), at 11.34 um
   * - bank columns
     - COMPONENTS
     - x = 79.488 um and 120.96 um; return buffers at x = 17.28 um
     - x = 65.664 um and 103.68 um, both facing the bank channel; return buffers at x = 13.824 um
   * - spare strips
     - ROW, COMPONENTS
     - edges at x = 2.16, 16.2, 26.72, 78.408, 97.288, 119.88, 138.76 and 157.788 um
     - edges at x = 2.16, 12.744, 23.264, 64.584, 83.464, 102.6, 121.48 and 140.832 um: the core's edges and
       the macro columns with their 1.08 um halos
   * - revision tie cells
     - COMPONENTS
     - bit 1 TIEHIx1 at (59.832, 14.04), all within x 59.076 to 64.638 um and y 12.69 to 15.66 um
     - bit 1 TIEHIx1 at (61.182, 25.38), the other bits TIELOx1, all within x 59.94 to 63.558 um and y 21.33
       to 25.38 um, each twin on the next site

The 2.1 column is that of run record Integration figures of release 2.1.

Sign-off and own checks
-----------------------

The figures of the sign-off were read from ``report.json`` and ``timing/func/CORNER/sta.tsv`` of run
``signoff_3_0`` by a script outside the project, which gave release 2.1's column unchanged when it was run on
``signoff_2_1``. The report names ``build/r30/flow/final.def`` with the SHA-256 of
``eco/release_3_0_final_def.sha256``. Its lines:

.. code-block:: text

   verdict: PASS
   setup func SS +41.7 ps; hold least +10.4 ps; hold FF by mode func +10.4, shift +10.4, capture +10.4
   power 46.14 mW, macros 28.11 mW, leakage 1.668 mW
   wire length 550,190 um; placed cells 58,939; utilization 62.99 %
   die 142.992 x 214.488 (30670.1 um2); core 138.672 x 208.44
   ir drop/VDD 2.3614 % (at most 3), 16.5 mV at clkbuf_leaf_2__21141_ (122.202, 153.09)
   ir drop/VSS 1.2201 % (at most 3), 8.54 mV at clkbuf_4_0__f__21141_ (63.774, 49.14)
   ir notes: ['static, with ideal supplies: VDD over its 39 pin shapes on M9; VSS over its 39 pin shapes on M9']
   farthest port register from the mean, func: 18.5 ps (host_clk, 1001 registers, SS, func)
   farthest port register from the mean, test: 21.7 ps (scan_clk, 7014 registers, SS, shift)
   SS raw resets: 271.7 ps (dut_rst_n to u_core_power_on_reset/u_bypass/A2)
   SS stop_ack to core_clk sync: 354.8 ps (stop_ack to u_stop.u_ack_sync.capture$_SDFF_PP0_/D)

The project's own checks (``make signoff-own``) were run apart from the sign-off, with the sign-off's
extraction and timing already in place, and the ``make signoff`` that had started the sign-off was stopped
once its verdict was written. They wrote ``build/r30/flow/views``, ``build/r30/metrics``,
``build/r30/check_models``, ``build/r30/sims`` and ``build/r30/check_abstract_route.log``, from which the notes
take the abstract, the reference arrivals, the models, the reset check, the scan chains and the flush. Every
check passed but one:

.. code-block:: text

   func: 39484 of 39484 ends, slack 10.36 to 504.33 ps, delta median 4.12 ps, largest 57.45 ps, least left -6.46 ps at u_host_if.u_outbound.g_entry[29].value[9]$_DFF_P_/SI, 6 short, retimed slack within 0.00 ps
   shift: 39542 of 39542 ends, slack 10.36 to 4084.66 ps, delta median 4.81 ps, largest 58.49 ps, least left -16.29 ps at u_return_port.g_site[0].g_record[13].value[10]$_DFF_P_/SI, 90 short, retimed slack within 0.00 ps
   FAIL  186 ends whose estimated coupling delta exceeds their hold slack, worst u_return_port.g_site[0].g_record[13].value[10]$_DFF_P_/SI in shift: 11.82 ps slack, 28.10 ps delta

The functional clocks of the insertion sessions equal those of ``build/r30/metrics/clock_tree.txt`` to
0.1 ps at every corner (``host_clk`` latest at TT 207.5 ps against 207.4 ps), and so do the macro leads. The
other lines the notes use:

.. code-block:: text

   745 reserved M7 tracks kept open, each 0.096 um wide over 214.488 um
   1059 signal pins, supply pins on M8 and M9: VDD 14957 shapes, VSS 16586 shapes
   0 shapes of the block obstructed in open tracks or above M7
   PASS  abstract reserved tracks: 745 of 745 reserved M7 tracks free from the south edge to the north edge, 0.096 um wide
   PASS  abstract signal pins: 1059 of 1059 pins of the DEF in place
   PASS  abstract route crossing 1: across the block on the reserved M7 track at x 48.016 um
   PASS  abstract route crossing 2: across the block on the reserved M7 track at x 95.44 um
   MODEL CHECK PASS: 66 slacks compared, 0 outside the limit or missing
     scan   setup     6847.00     6840.70   -6.30  100.0  scan_clk, scan_in[7]
   reset held 20.0 ns, outputs checked for 2000.0 ns after release, 8321 samples of 18 outputs
   18928 flops on 16 chains (0 on the falling edge), 18928 scan flops in cme_engine
   3 of 3 lockup latches on chains, plain flops and latches outside: 90 DFFASRHQNx1, 68 DFFHQNx1
   1439 bits a chain shifted in over 2623 cycles of 10 ns, seed 1

The largest model difference (6.30 ps) stands in both the shift SS and the capture SS block of
``check_models/report.txt``. The idle power, the leakage and the split of the macros' power are those of
``make power-breakdown POWER_RELEASE=3.0`` on run ``signoff_3_0`` (``runs/power_3_0_*.csv``), which ended
with its total equal to the sign-off's 46.138 mW.

Not checked
-----------

The scripts that read the DEF, the strip edges and the sign-off's report are not part of the project and
have no bad input that they were seen to fail on. The DEF reader's pin count (1,059) and reserved tracks
(745) agree with the floorplan check, and its die and core with the sign-off's ``placement`` figures. No
hand-off folder and no release run of release 3.0 were made, so the notes' hand-off figures are those of
``make views``.
