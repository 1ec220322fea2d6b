Integration notes
=================

``cme_engine`` is a hard block of the host interface chip, placed twice, once for each host link. It is
built flat in ASAP7 with twelve SRAM macros, routes its signals on M2 to M7 and carries only supply on M8
and M9. The top level receives it as the hand-off views of the flow: GDS, a LEF abstract, a Liberty timing
model for each mode at SS, TT and FF, the netlist, the SPEF and the constraints of each mode as timed
(Implementation flow, section Final views and GDS).

These notes give the figures of the parts handed off to the top. Release 2.1 is the 1.2 GHz grade
(``core_clk`` at 833.3 ps) with each macro clock pin behind a clock gate enabled by its port's access. Its
pins, outline, reserved tracks, supply straps, port budgets, constraints and functions are those of release
2.0, and so are the arcs of its timing models. Release 3.0 is the compact derivative of the grade, with the
same RTL, constraints and pin order on a 3:2 die of 142.992 x 214.488 um (Engine specification, section
Compact derivative). Its pins keep their edges and order, and its straps and reserved tracks keep their
rules, but their places and counts follow the smaller die. Every table of figures has a column for each
part, and its first columns say which run, target or report gave the figure. The runs of each part are
these:

.. list-table::
   :header-rows: 1

   * - item
     - release 2.1
     - release 3.0
   * - layout
     - commit f3aa063, ``make layout`` into ``build/r21/flow`` (run 5 of run record Release 2.1), ``PART=2.1``
       since release 3.0 became make's default part
     - commit 75567e7, ``make layout`` into ``build/r30/flow`` (run 2 of run record Release 3.0), make's default
       part
   * - ``final.def`` SHA-256
     - a39389d14d8bc059... (``eco/release_2_1_final_def.sha256``)
     - eed4866fe262436f... (``eco/release_3_0_final_def.sha256``)
   * - sign-off
     - run ``signoff_2_1``: ``make signoff RECORD=1`` on commit f3aa063, SIGNOFF PASS, its outputs in
       ``build/signoff/cme_engine_2_1``
     - run ``signoff_3_0``: ``make signoff RECORD=1`` on the layout of commit 75567e7, SIGNOFF PASS, its outputs
       in ``build/signoff/cme_engine_3_0``
   * - project's own checks
     - ``make signoff-own``, the last step of run ``signoff_2_1``, into ``build/r21``
     - ``make signoff-own`` into ``build/r30``, run on its own beside run ``signoff_3_0``: every check passed
       but ``make coupling-hold`` (186 hold ends short of their estimated coupling delta)
   * - release run
     - run ``release_2_1``: ``--release`` in a clean clone, SIGNOFF PASS, the same figures
     - not made
   * - hand-off views
     - ``make handoff`` into ``build/r21/handoff``, sizes and hashes in its ``files.txt``
     - not made; ``make views`` of the own checks wrote ``build/r30/flow/views``
   * - figures outside the sign-off
     - run record Integration figures of release 2.1 (clock insertion, pins, straps, spares)
     - run record Integration figures of release 3.0 (clock insertion, pins, straps, spares)

The ``files.txt`` of release 2.1's hand-off folder names commit f6b8857 with uncommitted changes. The inputs
of the views (constraints, flow scripts, ``scripts/abstract_lef.py`` and ``scripts/handoff_sdc.py``) are the
same at f3aa063 and f6b8857, and the layout is that of f3aa063.

Release 3.1 is release 3.0 with the RTL mends of seven faults seen at its ports (run record RTL change after
freeze: faults seen at the ports of release 3.0), laid out anew by the same flow at commit 9e74f7f
(``build/r31/flow``, ``final.def`` SHA-256 0faba996834bf110..., ``eco/release_3_1_final_def.sha256``) and
signed off by runs ``signoff_3_1b`` and ``release_3_1`` (the release run in a clean clone). The die and the PINS and SPECIALNETS sections of its
``final.def`` are equal to release 3.0's, and its macros lie where they did, so the outline, pins, supply
straps, reserved tracks, macro places and port budgets in the release 3.0 columns below hold for it. Its
functions at the ports are those that the Engine interface now states. The figures that differ come from
its own runs:

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.1
     - run
   * - workload power at TT
     - 46.54 mW
     - sign-off ``power``, run ``signoff_3_1``
   * - static IR drop
     - 1.85 % VDD (12.9 mV), 1.52 % VSS (10.7 mV)
     - sign-off ``ir``, run ``signoff_3_1``
   * - ``core_clk`` insertion
     - mean 214.8 ps at TT, latest register 286.5 ps at SS
     - ``make metrics`` after run ``signoff_3_1``
   * - skew of the core, host and dut domains at SS
     - 23.3, 18.2 and 17.4 ps
     - ``make metrics``
   * - macro clock pins ahead of the mean register arrival
     - 25.2 to 38.8 ps at SS, 17.0 to 26.8 ps at FF
     - ``make metrics``
   * - setup and hold slack
     - +42.2 ps (func SS), +8.9 ps (FF)
     - sign-off ``slack``

Release 3.1 has not been handed off, so its abstract and timing models are those that ``make views`` wrote
into ``build/r31/flow/views`` during its own checks, where the abstract check, the small top routed across it and the model check passed (66 port-group slacks within the limit, the largest difference 5.39 ps).

Release 3.0 has not been handed off yet, so its abstract, reference arrivals and timing models are those that
``make views`` wrote during its own checks. Those checks were run apart from the sign-off on the same layout.
Every one passed but ``make coupling-hold``, which found 186 hold ends whose estimated coupling delta exceeds
their hold slack, the worst a scan input in shift with 11.82 ps of slack against 28.10 ps.

Release 2.0 (``make rebuild-2.0``, ``make signoff-2.0``, run ``signoff_2_0``) is the 1.2 GHz grade before its
macro clocks were gated. It can still be built and is signed off, but it is no longer handed off. Its
integration figures are in run record Release 2.0, section Integration figures, and a top that integrates it
takes its timing from its own models.

Release 1.2 (``make rebuild-1.2``, ``make signoff-1.2``, run ``signoff_1_2c``) is release 1.1's layout with a
metal-only change. It can still be built and is signed off, but it is no longer handed off. Its integration
figures are in run record Release 1.2, section Integration figures, and those of releases 1.0 and 1.1 in
their own run records.

Summary
-------

.. list-table::
   :header-rows: 1

   * - figure
     - from
     - release 2.1
     - release 3.0
   * - setup, hold slack
     - sign-off, ``slack``
     - +45.2 ps (func SS), +10.9 ps (FF, every mode)
     - +41.7 ps (func SS), +10.4 ps (FF, every mode)
   * - power of the workload at TT
     - sign-off, ``power``
     - 45.48 mW
     - 46.14 mW
   * - idle power at TT
     - ``make power-breakdown``, ``runs/power_2_1_idle.csv`` and ``runs/power_3_0_idle.csv``
     - 33.42 mW
     - 34.13 mW
   * - leakage at TT, at FF
     - ``make power-breakdown``, ``runs/power_2_1_leakage.csv`` and ``runs/power_3_0_leakage.csv``
     - 1.66 mW, 1.62 mW
     - 1.67 mW, 1.62 mW
   * - worst static drop, VDD and VSS
     - sign-off, ``ir``
     - 1.27 % (8.9 mV), 1.82 % (12.7 mV)
     - 2.36 % (16.5 mV), 1.22 % (8.5 mV)
   * - wire length
     - sign-off, ``routing``
     - 567,835 um
     - 550,190 um
   * - standard cells placed, utilization
     - sign-off, ``placement``
     - 59,861, 50.35 %
     - 58,939, 62.99 %
   * - timing models against flat timing
     - ``make check-models``
     - 66 port-group slacks within 2.56 ps
     - 66 port-group slacks within 6.30 ps

Release 2.1's workload takes 45.48 mW against release 2.0's 80.52 mW, so the grade fits the power budget of
the 1.0625 GHz part (76.43 mW). The supply current follows the macros' access, since a macro clock pin now
toggles only in cycles that read or write it. The block's current therefore rises with traffic, by up to
about 3.2 mW for each ``core_clk`` macro enabled in every cycle (1.345 pJ for each clock edge in the macros'
views, run record Power breakdown of release 2.0). Release 3.0's workload takes 46.14 mW, within 1.5 % of
release 2.1's. The idle power is that of every clock at its rate, the resets released and no traffic, from a
zero-delay simulation of the routed netlist.

Outline
-------

Release 2.1 keeps the outline fixed at RTL freeze (Engine specification, section RTL freeze), a 3:2
rectangle with its long edges west and east. Release 3.0 has the compact outline, a 3:2 rectangle of 80 % of
that area with the same edges for every interface (Engine specification, section Compact derivative). The
LEF abstract has its origin at the lower left corner of the die.

.. list-table::
   :header-rows: 1

   * - figure
     - from
     - release 2.1
     - release 3.0
   * - die (um)
     - sign-off, ``placement``
     - 159.948 x 239.922
     - 142.992 x 214.488
   * - core (um)
     - sign-off, ``placement``
     - 155.628 x 233.55 (2,882 sites by 865 rows)
     - 138.672 x 208.44 (2,568 sites by 772 rows)
   * - lower left corner of the core (um)
     - ``final.def``, its rows
     - (2.16, 3.24)
     - (2.16, 3.24)
   * - core inside the die: west and east, south, north (um)
     - ``final.def``, its rows
     - 2.16, 3.24, 3.132
     - 2.16, 3.24, 2.808

Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the south and north edges. Each pin is a
rectangle 0.024 um wide and 0.084 um deep, centred on a track of its layer and touching the die edge. The
pins of each group are spread evenly along their span, which keeps 4 um clear of the corners.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - order
   * - west, from mid-height up
     - M4
     - 334
     - site 0, site 1, ``dut_clk``, ``dut_rst_n`` (the highest pin)
   * - west, at mid-height
     - M4
     - 1
     - ``core_clk``
   * - west, from mid-height down
     - M4
     - 333
     - ``core_rst_n``, site 2, site 3 (``rp3_ready`` is the lowest pin)
   * - east, from the top down
     - M4
     - 131
     - ``m_axis_call_tvalid``, ``m_axis_call_tlast``, ``m_axis_call_tdata[127:0]``, ``m_axis_call_tready``
   * - east, at mid-height
     - M4
     - 2
     - ``host_clk`` above ``host_rst_n``
   * - east, from mid-height down
     - M4
     - 131
     - ``s_axis_ret_tready``, ``s_axis_ret_tvalid``, ``s_axis_ret_tlast``, ``s_axis_ret_tdata[127:0]``
   * - south, from west to east
     - M5
     - 92
     - ``stop_req``, ``stop_ack``, ``apb_clk``, ``apb_rst_n``, ``apb_psel``, ``apb_penable``,
       ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pstrb[3:0]``, ``apb_pprot[2:0]``, ``apb_pwdata[31:0]``,
       ``apb_pready``, ``apb_pslverr``, ``apb_prdata[31:0]``
   * - north, from west to east
     - M5
     - 35
     - ``scan_in[15:0]``, ``scan_en``, ``test_mode``, ``scan_clk``, ``scan_out[15:0]``

A site N is the pins ``csN_valid``, ``csN_last``, ``csN_header[15:0]``, ``csN_data[63:0]``, ``csN_ready``,
``rpN_valid``, ``rpN_error``, ``rpN_header[15:0]``, ``rpN_data[63:0]`` and ``rpN_ready``, in this order
away from mid-height. Every bus is placed with its highest bit first in the order of its group, so
``m_axis_call_tdata[127]`` is the highest of its bus and ``s_axis_ret_tdata[0]`` the lowest pin of the east
edge.

Release 3.0 places the same groups in the same order on its shorter edges, so its steps are smaller. The
places below are the centres of the pins in the PINS section of ``final.def`` (run records Integration
figures of release 2.1 and Integration figures of release 3.0). A step is the distance between the centres
of two neighbouring pins of an edge.

.. list-table::
   :header-rows: 1

   * - figure
     - from
     - release 2.1
     - release 3.0
   * - signal pins, west, east, south, north
     - ``final.def``
     - 1,059: 668, 264, 92, 35
     - 1,059: 668, 264, 92, 35
   * - west edge: span (y), steps
     - ``final.def``
     - 4.14 to 235.74 um; 0.336 to 0.384 um, and 0.72 and 0.624 um beside ``core_clk``
     - 4.14 to 210.3 um; 0.288 to 0.336 um, and 0.672 and 0.624 um beside ``core_clk``
   * - east edge: span (y), steps
     - ``final.def``
     - 4.428 to 235.452 um; 0.864 to 0.912 um, and 1.2, 0.528 and 1.152 um around ``host_rst_n`` and
       ``host_clk``
     - 4.38 to 210.06 um; 0.768 to 0.816 um, and 1.104, 0.528 and 1.104 um around ``host_rst_n`` and
       ``host_clk``
   * - south edge: span (x), steps
     - ``final.def``
     - 4.812 to 155.1 um; 1.632 to 1.68 um
     - 4.716 to 138.252 um; 1.44 to 1.488 um
   * - north edge: span (x), steps
     - ``final.def``
     - 6.156 to 153.756 um; 4.32 to 4.368 um
     - 5.916 to 137.052 um; 3.84 to 3.888 um
   * - centre of ``core_clk``, of ``host_clk`` (y)
     - ``final.def``
     - 119.964 um, 120.204 um
     - 107.244 um, 107.484 um
   * - pins of the abstract in the DEF's place and layer
     - ``make check-abstract``
     - 1,059 of 1,059
     - 1,059 of 1,059

Routing over the block
----------------------

The block routes signals on M2 to M7 and leaves every third M7 track free over the whole die for the top
level's buses. M7 tracks run north to south, so the top's buses cross the block in that direction. M8 and
M9 carry the block's supply mesh only. The flow takes the tracks from the kit's grid and reserves every third
one, starting with the first (Implementation flow, section Reserved M7 tracks), so the count follows the die
width. Each reserved track carries a blockage one M7 wire wide (0.032 um) over the full height of the die.
The router keeps every signal wire of the block off the reserved tracks, and the floorplan check keeps every
supply via clear of them.

.. list-table::
   :header-rows: 1

   * - figure
     - from
     - release 2.1
     - release 3.0
   * - M7 tracks: first, pitch, count
     - ``final.def``, its TRACKS
     - x = 0.016 um, 0.064 um, 2,499
     - x = 0.016 um, 0.064 um, 2,234
   * - reserved tracks
     - ``final.def``, its BLOCKAGES
     - 833, at x = 0.016 + 0.192 k um (k = 0 to 832, the last at 159.76 um)
     - 745, at x = 0.016 + 0.192 k um (k = 0 to 744, the last at 142.864 um)
   * - reserved tracks blocked from edge to edge, supply vias within spacing of one
     - ``scripts/check_floorplan.py`` on ``final.def``
     - 833 of 833, none
     - 745 of 745, none

The LEF abstract (``cme_engine.lef`` of the hand-off views, written by ``scripts/abstract_lef.py`` in
``make views``) leaves the reserved tracks open:

- M1 to M6 are obstructed over the whole die.
- On M7 each reserved track is open over 0.096 um, its wire and the layer's spacing on either side, from the
  south to the north edge (the first, at the west edge, over 0.064 um). The strips between the open tracks
  are obstructed and carry ``DESIGNRULEWIDTH 0.032``, so a top router applies the spacing of a single M7 wire
  beside them.
- M8 and M9 carry no obstruction. They hold only the pin shapes of VDD and VSS: the M9 straps, the M8
  straps, the macros' M8 straps and the via pads.
- The signal pins are those of the DEF, on the same layer and in the same place.

.. list-table::
   :header-rows: 1

   * - figure
     - from
     - release 2.1
     - release 3.0
   * - reserved tracks open, shapes of the block in them or above M7
     - ``make views``, ``views/cme_engine.log``
     - 833, none
     - 745, none
   * - pin shapes of VDD, of VSS
     - ``make views``, ``views/cme_engine.log``
     - 19,757, 20,886
     - 14,957, 16,586
   * - reserved tracks of the abstract free from edge to edge
     - ``make check-abstract``
     - 833 of 833
     - 745 of 745
   * - crossings of the small top over the abstract, on the reserved tracks at
     - ``make check-abstract-route``
     - x = 53.584 um and 106.768 um, no violation
     - x = 48.016 um and 95.44 um, no violation

Release 2.1's abstract is the same file as release 1.2's (SHA-256 c528d5d522e015f5... in both hand-off
folders). Release 3.0's abstract is a new file, since its outline, pins and tracks differ (SHA-256
a6500138194f744a... in ``build/r30/flow/views``). A top-level router that reads either can route the buses
over the block as it is.

Supply
------

VDD and VSS reach the block only through its M9 straps, which are its supply pins. The straps run north to
south over the full height of the die. Under them, M8 straps run west to east, join every M9 strap of
their net that they cross, and end at the west and east die edges, where the abstract gives their ends as
pin shapes too. Most M8 straps are broken over the macros, between the M9 straps of their net on either
side. Via stacks of one cut column join the M2 rails to the M9 straps of their net, and M8 straps 1.6 um
wide at a pitch of 5.4 um over each macro feed the M5 straps that reach the macro's M4 supply pins. VDD and
VSS straps of a layer alternate at half the pitch.

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch (um)
     - first centre from the core's edge (um)
   * - M9
     - 1.6
     - 10.752
     - 2.752 east of the west edge
   * - M8
     - 0.12
     - 11.34
     - 2.295 north of the south edge

Widths, pitches and offsets come from the flow's settings and are the same for both releases, and the
counts follow from the die. The counts below were read from ``final.def`` (run records Integration figures
of release 2.1 and Integration figures of release 3.0).

.. list-table::
   :header-rows: 1

   * - figure
     - from
     - release 2.1
     - release 3.0
   * - M9 straps: VSS, VDD
     - ``final.def``, its SPECIALNETS
     - 15 from x = 4.912 to 155.44 um, 14 from x = 10.288 to 150.064 um
     - 13 from x = 4.912 to 133.936 um, 13 from x = 10.288 to 139.312 um
   * - M8 straps: VSS, VDD
     - ``final.def``, its SPECIALNETS
     - 21 from y = 5.535 to 232.335 um, 20 from y = 11.205 to 226.665 um
     - 19 from y = 5.535 to 209.655 um, 18 from y = 11.205 to 203.985 um

The top connects to every M9 strap of both nets. The sign-off's static drop analysis held every M9 pin shape
at the ideal supply, so its figure assumes that each strap is fed along its length. A strap that the top
feeds only at its ends adds its own drop, which then belongs to the top's share. The specification holds the
static drop to 3 % per rail of the 0.7 V supply, and in the chip that limit is shared, since the drop of the
top's grid adds to that of the block.

.. list-table::
   :header-rows: 1

   * - figure
     - from
     - release 2.1
     - release 3.0
   * - M9 pin shapes at the ideal supply, VDD and VSS
     - sign-off, ``ir``
     - 42, 45
     - 39, 39
   * - power of the analysis (workload at TT)
     - sign-off, ``power``
     - 45.48 mW
     - 46.14 mW
   * - worst static drop, VDD
     - sign-off, ``ir``
     - 1.27 % (8.9 mV), clock buffer ``clkbuf_3_2__f__21141_`` at (116.1, 179.01) um
     - 2.36 % (16.5 mV), clock buffer ``clkbuf_leaf_2__21141_`` at (122.202, 153.09) um
   * - worst static drop, VSS
     - sign-off, ``ir``
     - 1.82 % (12.7 mV), ``rebuffer2164`` at (119.61, 179.28) um
     - 1.22 % (8.5 mV), clock buffer ``clkbuf_4_0__f__21141_`` at (63.774, 49.14) um
   * - left to the top, VDD
     - 3 % less the block's drop
     - 1.73 % (12.1 mV)
     - 0.64 % (4.5 mV)
   * - left to the top, VSS
     - 3 % less the block's drop
     - 1.18 % (8.3 mV)
     - 1.78 % (12.5 mV)

On release 2.1 both worst points lie at the east edge of the bank channel, and VSS is the tighter rail, so
the top has about 1.2 % of the 3 % for its own ground grid. On release 3.0 the worst VDD point lies at the
west edge of the east strip, beside the east bank column, and the worst VSS point at the east edge of the
centre strip, beside the west bank column. VDD is then the tighter rail, and the top has about 0.6 % of the
3 % for its own supply grid. The per-node voltages are in the sign-off's drop folder (``ir/VDD.voltage.csv``,
``ir/VSS.voltage.csv``).

Clocks
------

The block has five clock inputs, each driving its own tree. The four functional clocks are mutually
asynchronous and pass a clock mux at the root of their tree, where ``test_mode`` selects ``scan_clk``.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup and hold uncertainty (ps)
   * - ``core_clk``
     - 0.8333 ns (1.2 GHz)
     - 25.0, 10
   * - ``host_clk``
     - 1.0 ns
     - 30, 10
   * - ``dut_clk``
     - 2.0 ns or longer, stopped on request
     - 60, 10
   * - ``apb_clk``
     - 10 ns
     - 300, 10
   * - ``scan_clk``
     - 10 ns, high phase 4 to 6 ns
     - 300, 10

The table below gives the insertion delay of each tree from its clock pin to the clock pins of the block's
flops and latches, as earliest, mean and latest arrival in ps. The figures are nominal tree delays, without
the derates of the constraints, on ``final.odb`` and ``final.spef``, from ``scripts/clock_insertion.tcl`` in
the router's shell, one session for each corner and mode (run records Integration figures of release 2.1 and
Integration figures of release 3.0). The four functional clocks are the same, to 0.1 ps, as the clock figures
of ``make metrics`` in the sign-off's own checks. ``scan_clk`` is given in capture mode, where it reaches
every register through the four clock muxes.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - from
     - release 2.1
     - release 3.0
   * - ``core_clk`` registers
     - ``clock_insertion.tcl``
     - 11,915
     - 11,915
   * - ``core_clk`` at SS, TT, FF
     - ``clock_insertion.tcl``
     - 262.7, 283.7, 295.8; 202.2, 219.9, 229.4; 170.4, 186.3, 194.8
     - 256.9, 278.6, 299.9; 198.2, 215.6, 235.1; 166.9, 182.5, 201.7
   * - ``host_clk`` registers
     - ``clock_insertion.tcl``
     - 1,028
     - 1,028
   * - ``host_clk`` at SS, TT, FF
     - ``clock_insertion.tcl``
     - 206.9, 234.5, 240.4; 159.5, 179.3, 183.8; 134.9, 150.1, 155.1
     - 242.9, 262.7, 267.0; 187.0, 202.7, 207.5; 157.8, 171.5, 178.1
   * - ``dut_clk`` registers
     - ``clock_insertion.tcl``
     - 5,468
     - 5,468
   * - ``dut_clk`` at SS, TT, FF
     - ``clock_insertion.tcl``
     - 245.0, 256.4, 270.5; 190.4, 198.3, 211.7; 159.9, 167.8, 181.8
     - 260.3, 270.1, 279.0; 202.2, 210.3, 218.1; 171.9, 179.1, 186.7
   * - ``apb_clk`` registers
     - ``clock_insertion.tcl``
     - 542
     - 542
   * - ``apb_clk`` at SS, TT, FF
     - ``clock_insertion.tcl``
     - 236.4, 244.7, 246.4; 182.9, 189.1, 190.6; 154.1, 159.4, 161.0
     - 202.7, 204.7, 207.0; 154.2, 156.1, 158.1; 128.4, 130.3, 132.2
   * - ``scan_clk`` registers (capture)
     - ``clock_insertion.tcl``
     - 18,953
     - 18,953
   * - ``scan_clk`` at SS, TT, FF (capture)
     - ``clock_insertion.tcl``
     - 320.5, 346.7, 367.4; 249.3, 269.3, 288.2; 210.7, 228.6, 247.4
     - 315.2, 340.9, 360.0; 243.3, 263.1, 280.2; 205.2, 222.2, 240.0

The macro clock pins are built ahead of the flops, because every macro input needs 50 ps of hold. The flow
aims at a lead of 30 ps over the mean register arrival of the same clock. The lead is part of the block's
own hold margin and must be left as it is when the top balances its clocks against the block. The same
sessions measured the lead of each clock's macro clock pins over its mean register arrival (ps):

.. list-table::
   :header-rows: 1

   * - clock, corner
     - from
     - release 2.1
     - release 3.0
   * - ``core_clk`` (12 pins: 8 banks, 2 context macros, the write clocks of 2 return buffers) at SS
     - ``clock_insertion.tcl``
     - 18.9 to 37.4
     - 8.7 to 34.3
   * - ``core_clk`` at TT
     - ``clock_insertion.tcl``
     - 15.0 to 30.8
     - 8.4 to 27.2
   * - ``core_clk`` at FF
     - ``clock_insertion.tcl``
     - 12.8 to 27.4
     - 8.2 to 24.6
   * - ``dut_clk`` (2 pins: the read clocks of the return buffers) at SS
     - ``clock_insertion.tcl``
     - 28.7 to 29.3
     - 27.8 to 31.0
   * - ``dut_clk`` at TT
     - ``clock_insertion.tcl``
     - 23.3 to 23.4
     - 22.7 to 25.1
   * - ``dut_clk`` at FF
     - ``clock_insertion.tcl``
     - 20.6 to 21.0
     - 20.5 to 22.2
   * - ``scan_clk`` in capture (14 pins) at SS, TT, FF
     - ``clock_insertion.tcl``
     - 21.8 to 40.3, 17.4 to 33.1, 14.9 to 29.4
     - 12.8 to 38.3, 10.8 to 29.6, 9.7 to 26.0

Port budgets
------------

Every port budget counts from the clock edge as it arrives, on the mean, at the block's registers of that
clock. The top times the interface against that edge, which lies later than the edge at the block's clock
pin by the reference arrivals in the last table of this section. An input delay is the part of the period
that the top may take before the block's pin, and an output delay is the part that the block leaves to the
top after its pin. Both are given as the longest (max) and the shortest (min) delay that the block was timed
with. Inputs are timed as driven by ``BUFx4_ASAP7_75t_L``, and every output as loaded with 4 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay max, min (ps)
     - output delay max, min (ps)
   * - ``csN_valid``, ``csN_data``, ``csN_header``, ``csN_last``, ``rpN_ready``
     - ``dut_clk``
     - 1000, 100
     -
   * - ``csN_ready``, ``rpN_valid``, ``rpN_data``, ``rpN_header``, ``rpN_error``
     - ``dut_clk``
     -
     - 900, 0
   * - ``stop_req``
     - ``dut_clk``
     -
     - 1100, 0
   * - ``stop_ack``
     - ``dut_clk``
     - 1100, 0
     -
   * - ``m_axis_call_tready``, ``s_axis_ret_tvalid``, ``s_axis_ret_tdata``, ``s_axis_ret_tlast``
     - ``host_clk``
     - 400, 40
     -
   * - ``m_axis_call_tvalid``, ``m_axis_call_tdata``, ``m_axis_call_tlast``, ``s_axis_ret_tready``
     - ``host_clk``
     -
     - 450, 0
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``, ``apb_pstrb``,
       ``apb_pprot``
     - ``apb_clk``
     - 4000, 0
     -
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``apb_clk``
     -
     - 4000, 0
   * - every input but ``scan_clk``, in shift and capture
     - ``scan_clk``
     - 2500, 0
     -
   * - every output, in shift and capture
     - ``scan_clk``
     -
     - 2500, 0

Some paths are bounded inside the block rather than budgeted at the pin, and ignore clock latency:

.. list-table::
   :header-rows: 1

   * - path
     - bound (ps)
   * - fall of ``stop_req``, launched by ``core_clk``, to its pin
     - 2,000
   * - ``stop_ack`` to its ``core_clk`` and ``apb_clk`` synchronizers (its 1.1 ns budget on ``dut_clk`` and
       one ``core_clk`` period)
     - 1,933.3
   * - each of the four raw resets to every synchronizer that releases it
     - 833.3
   * - crossings into and out of ``core_clk``
     - 833.3
   * - crossings between ``apb_clk`` and ``dut_clk``
     - 2,000

The func models carry a setup and hold arc of ``stop_ack`` against ``apb_clk`` beside the one against
``core_clk``. They cannot carry the bound on ``stop_ack``, because their setup arc has the synchronizer's
clock latency folded in while the bound ignores clock latency, so a top timed with a model reads the path
about one insertion delay easier than it is. The top must bound ``stop_ack`` from the pin to the block's edge
with the flat figure, so the path from the pin to the synchronizer takes the 1,933.3 ps bound less its flat
slack. The flat slacks of the bounded input paths in func, from the sign-off's timing
(``timing/func/CORNER/sta.tsv``), in ps:

.. list-table::
   :header-rows: 1

   * - path, corners
     - from
     - release 2.1
     - release 3.0
   * - ``stop_ack`` to the ``core_clk`` synchronizer at SS, TT, FF
     - sign-off, ``slack``
     - 277.1, 439.8, 523.9
     - 354.8, 481.4, 548.2
   * - ``stop_ack`` to the ``apb_clk`` synchronizer at SS, TT, FF
     - sign-off, ``slack``
     - 291.7, 448.4, 531.9
     - 350.8, 480.2, 549.0
   * - raw resets, the least of the four at SS, TT, FF
     - sign-off, ``slack``
     - 104.2 (``dut_rst_n``), 349.5 (``dut_rst_n``), 483.9 (``host_rst_n``)
     - 271.7 (``dut_rst_n``), 458.3 (``dut_rst_n``), 561.2 (``dut_rst_n``)

The stand-alone SDC files of the hand-off views give the reference arrival of each clock at each corner,
with a register nearest that mean at every corner as reference pin. They come from ``flow/arrivals.tcl`` in
``make views`` (``views/arrivals_MODE.tsv``), on the flow's extraction and with the constraints' derates,
so they differ from the nominal tree delays of section Clocks. The sign-off's clock check, on its own
extraction, holds the registers on port paths close to that mean.

.. list-table::
   :header-rows: 1

   * - clock, corners (ps)
     - from
     - release 2.1
     - release 3.0
   * - ``core_clk`` at SS, TT, FF
     - ``make views``, hand-off SDC
     - 269.84, 209.59, 177.93
     - 267.75, 207.58, 175.91
   * - ``host_clk`` at SS, TT, FF
     - ``make views``, hand-off SDC
     - 223.73, 171.55, 143.87
     - 253.85, 196.35, 166.11
   * - ``dut_clk`` at SS, TT, FF
     - ``make views``, hand-off SDC
     - 246.00, 190.52, 161.34
     - 256.13, 199.99, 170.57
   * - ``apb_clk`` at SS, TT, FF
     - ``make views``, hand-off SDC
     - 234.57, 181.69, 153.30
     - 197.13, 150.61, 125.75
   * - ``scan_clk`` at SS, TT, FF (shift and capture)
     - ``make views``, hand-off SDC
     - 332.23, 258.32, 219.25
     - 327.29, 253.15, 213.92
   * - farthest register on a port path from the mean, func
     - sign-off, ``clocks``
     - 12.8 (``dut_clk``, 3,216 registers, SS)
     - 18.5 (``host_clk``, 1,001 registers, SS)
   * - farthest register on a port path from the mean, shift
     - sign-off, ``clocks``
     - 19.5 (``scan_clk``, 7,008 registers, SS)
     - 21.7 (``scan_clk``, 7,014 registers, SS)

Timing models
-------------

The timing models of the hand-off views were written from the stand-alone constraints of each mode at SS,
TT and FF, one mode and one corner to a session. They carry setup and hold of each input against its clock,
clock-to-output of each output, the ``stop_ack`` arcs against ``core_clk`` and ``apb_clk`` in func, and every
port against ``scan_clk`` in shift and capture. They leave out the exceptions that end at a pin or pass a
point inside the block (among them the bound on the fall of ``stop_req``), which makes those paths tighter
in the model than in the block's sign-off. ``make check-models`` times each model and the flat layout against
the same budgets and compares the worst slack of each port group (limits 10 ps on the east ports, 20 ps on
the west and on south setup in func, 100 ps elsewhere).

.. list-table::
   :header-rows: 1

   * - figure
     - from
     - release 2.1
     - release 3.0
   * - port-group slacks compared, outside the limit
     - ``make check-models``, ``check_models/report.txt``
     - 66, none
     - 66, none
   * - largest difference of model and flat slack
     - ``make check-models``, ``check_models/report.txt``
     - 2.56 ps (func TT, south setup, ``stop_req``)
     - 6.30 ps (shift SS and capture SS, scan setup, ``scan_in[7]``)

A top that integrates release 2.1, 3.0 or 3.1 takes its timing from that release's models.

Resets
------

Each functional clock has its own active-low reset: ``core_rst_n``, ``host_rst_n``, ``dut_rst_n`` and
``apb_rst_n``. A reset may be asserted at any time, asynchronously, and must be held for at least 20 ns.
The block releases each reset through a synchronizer of every clock that uses it, so the top can release
the resets asynchronously and in any order.

At power-on the four resets must be asserted together, because the configuration copy in the core and
the event counts take their power-on reset only while all four are asserted. The epoch, which tags every
call sent to the host, has no reset, and its value after power-on is free. The functional clocks must run while the resets
are asserted, since the flops take a synchronous reset from the synchronizers, with the exception of
``dut_clk`` below. The four-state reset check of release 2.1's routed netlist (``make reset-check-netlist``
on ``final.v`` in the sign-off's own checks) held all four for 20 ns and released them at one instant, and
every one of the 18 control outputs was 0 or 1 from then on (Netlist simulations, section Reset check).
The same check on release 3.0's routed netlist gave the same result.

The call-site ports stay not ready after a core or dut reset until ``dut_clk`` has run through the dut
domain's reset. ``dut_clk`` may be stopped while a reset is asserted, and the call sites come back once it
runs again. No port takes or gives a transfer while the logic behind it is in reset, and each of these
outputs falls asynchronously when its reset is asserted:

.. list-table::
   :header-rows: 1

   * - output
     - low while in reset
   * - ``csN_ready``, ``rpN_valid``
     - dut or core domain
   * - ``s_axis_ret_tready``
     - host or core domain
   * - ``m_axis_call_tvalid``
     - host domain
   * - ``apb_pready``
     - apb domain

A reset of one domain also resets both ends of every crossing of that domain, so the work in flight across
it is lost:

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - ``dut_rst_n``
     - Calls not yet accepted and calls still in the input queue are lost. Calls already taken from the
       queue are sent and answered, but their results are dropped. Every return slot and every result not
       yet taken from a return port is lost. ``stop_req`` falls.
   * - ``core_rst_n``
     - Every call accepted and not yet sent, and every outstanding call, is lost with its result, and so
       are the return slots and the results not yet taken. A packet whose header is already offered on
       ``m_axis_call`` is completed with normal handshakes before the outbound queue is cleared, so the
       host must go on taking beats. Threads, sequence numbers and tags restart, the epoch increases, and
       ``stop_req`` falls. Answers to calls sent before the reset are dropped by their epoch.
   * - ``host_rst_n``
     - Packets not completely sent and returns not yet taken are lost. The block answers every outstanding
       call itself and frees its tag, and a result call gets result 0 with ``rpN_error`` = 1. The epoch
       increases, so late answers are dropped. Calls accepted and not yet sent are kept and sent after the
       reset.
   * - ``apb_rst_n``
     - The registers return to their reset values and the counters to 0, while the engine keeps running.
       The attribute copy at the call sites is cleared when the reset ends, so no call is blocking or
       expects a result until ATTR_BLOCKING and ATTR_RESULT are written again.

A return taken from ``s_axis_ret`` less than 40 ns before a host or core reset is asserted may be lost or
handled. The full rules are in Engine interface, section Resets.

Clock stop
----------

``stop_req`` asks the clock generator to stop ``dut_clk`` so that a blocking call can be answered before
the emulated design runs on. The handshake is a four-phase one:

#. A blocking call is accepted at a ``dut_clk`` edge, and ``stop_req`` rises at the next edge.
#. The clock generator stops ``dut_clk`` and then raises ``stop_ack``.
#. The block lowers ``stop_req`` once ``stop_ack`` is high, every call accepted before the stop has left
   the input queue, and every blocking call accepted so far has its result at its return port.
#. The clock generator lowers ``stop_ack`` and restarts ``dut_clk``.

``stop_ack`` must stay high until ``stop_req`` falls, and low until ``stop_req`` rises again. It is
asynchronous to every clock and goes straight into a two-stage ``core_clk`` synchronizer, and into an
``apb_clk`` one for STATUS bit 3. ``stop_req`` rises from a ``dut_clk`` flop and falls from a ``core_clk``
flop, through an exclusive-OR of two toggles and an enabling AND gate, so it never glitches. Its fall is
launched by ``core_clk`` while ``dut_clk`` is stopped, so the clock generator must take it as an
asynchronous input.

The request rises at the next ``dut_clk`` edge after the acceptance, or at the second or third edge when a
clear of an earlier request is still on its way to the dut domain, so it is up within three ``dut_clk``
cycles of the acceptance. The fall has no fixed latency. It comes no sooner than the two synchronizer stages
of the acknowledge and two more ``core_clk`` cycles in which the input queue must stay empty, and otherwise
waits for the host's answers. No run records its distribution.

.. list-table::
   :header-rows: 1

   * - figure
     - from
     - release 2.1
     - release 3.0
   * - latency of the rise of ``stop_req`` in the bench's stop run
     - sign-off, ``bench`` (on the RTL)
     - 2 ``dut_clk`` cycles
     - 2 ``dut_clk`` cycles

A blocking call accepted while ``stop_req`` is high is covered by that request. The block then raises the
request once more after the clear and clears it again as soon as it sees ``stop_ack``, which costs one
short extra stop. A reset of the dut or core domain releases the request, and no reset raises it.

Test mode
---------

In functional use the top holds ``test_mode``, ``scan_en``, ``scan_clk`` and ``scan_in[15:0]`` at 0.
``scan_out[15:0]`` is then 0, since each ``scan_out`` is driven through an AND with ``scan_en``.

.. list-table::
   :header-rows: 1

   * - port
     - shift
     - capture (stuck-at)
   * - ``test_mode``
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0
   * - ``core_clk``, ``host_clk``, ``dut_clk``, ``apb_clk``
     - held low
     - held low
   * - ``scan_clk``
     - 10 ns, high phase 4 to 6 ns
     - 10 ns, high phase 4 to 6 ns
   * - the four resets
     - driven by the tester
     - driven by the tester

With ``test_mode`` at 1 every clock mux selects ``scan_clk`` and the reset synchronizers are bypassed, so
the tester drives each reset directly and it is timed as data on ``scan_clk``. The functional clock ports
must be held low in both test modes, because the clock muxes were timed with no gating input moving. The
clock gates take ``scan_en`` as their test enable. ``scan_out`` reads 0 while ``scan_en`` is 0, so the
tester compares it in shift only. Capture is constrained for stuck-at patterns on ``scan_clk``, and no
at-speed capture on the functional clocks was timed.

The sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``. Every scan flop takes the inverted output of
the flop before it, so a chain of an odd length inverts. A lockup latch (``DLLx1``, transparent while its
clock is low) sits wherever a chain passes from one domain's tree to another's and adds no shift cycle.
The flops of the reset synchronizers are plain flops on no chain, and no spare flop is on a chain. The
figures below are those of the routed netlist (``final.v``), from the trace of ``make scan-chains`` and the
zero-delay flush of ``make scan-flush`` in the sign-off's own checks.

.. list-table::
   :header-rows: 1

   * - figure
     - from
     - release 2.1
     - release 3.0
   * - chains, flops on each, output against input
     - ``make scan-chains``
     - 16 of 1,183 flops, every one inverted
     - 16 of 1,183 flops, every one inverted
   * - lockup latches
     - ``make scan-chains``
     - 2 on chain 10, 1 on chain 15
     - 2 on chain 10, 1 on chain 15
   * - scan flops, ``scan_clk`` cycles of a load
     - ``make scan-chains``
     - 18,928, 1,183
     - 18,928, 1,183
   * - plain flops off the chains
     - ``make scan-chains``, ``scripts/check_floorplan.py``
     - 22 of the reset synchronizers, 168 spare flops
     - 22 of the reset synchronizers, 136 spare flops
   * - bits shifted through every chain unchanged
     - ``make scan-flush``
     - 1,439
     - 1,439

ECO readiness
-------------

The block is ready for a metal-only fix after tape-out: spare cells and revision tie cells stand in the
layout, so that a change can be made on the metal and via masks alone, with the masks below V1 and the
supply layers reused (Engine specification, section Spare cells).

Spare cells
~~~~~~~~~~~

Clusters of 17 cells stand over the standard-cell area. A cluster holds two tie-low cells and one tie-high
cell, two each of NAND2x1, NOR2x1 and INVx1, one each of AOI21x1, OAI21x1, AOI22x1, OAI22x1 and BUFx3, and
one scan flop (SDFHx1), one plain flop (DFFHQNx1) and one flop with asynchronous set and reset
(DFFASRHQNx1). Every point of the standard-cell area lies within the reach of a complete cluster, measured as
Manhattan distance to the cluster's centre, which keeps the detour of a fix through the slowest spare within
an eighth of the ``core_clk`` period at SS (``make spare-reach``). The reach of each strip is from
``scripts/check_spares.py`` as ``make check-spares`` runs it, on ``final.def`` (run records Integration
figures of release 2.1 and Integration figures of release 3.0). Release 3.0's strips are narrower, so it
has fewer clusters at the same reach.

.. list-table::
   :header-rows: 1

   * - figure
     - from
     - release 2.1
     - release 3.0
   * - clusters, cells, area
     - ``make check-spares``
     - 84, 1,428, 186.2 um2
     - 68, 1,156, 150.7 um2
   * - reach
     - flow settings, ``spare_reach``
     - 22.0 um
     - 22.0 um
   * - ``west``, beside the call-site and return ports
     - ``check_spares.py`` on ``final.def``
     - x = 2.16 to 16.2 um, 13 clusters, farthest point 15.8 um
     - x = 2.16 to 12.744 um, 11 clusters, farthest point 14.4 um
   * - ``buffers``, the return-buffer column
     - ``check_spares.py`` on ``final.def``
     - x = 16.2 to 26.72 um, 11 clusters, farthest point 14.1 um
     - x = 12.744 to 23.264 um, 9 clusters, farthest point 13.9 um
   * - ``centre`` (clusters ``centre1``, ``centre2``)
     - ``check_spares.py`` on ``final.def``
     - x = 26.72 to 78.408 um, 26 clusters, farthest point 21.8 um
     - x = 23.264 to 64.584 um, 22 clusters, farthest point 19.6 um
   * - ``bankwest``, below the west bank column
     - ``check_spares.py`` on ``final.def``
     - x = 78.408 to 97.288 um, 4 clusters, farthest point 17.9 um
     - x = 64.584 to 83.464 um, 2 clusters, farthest point 14.1 um
   * - ``channel``, the bank channel
     - ``check_spares.py`` on ``final.def``
     - x = 97.288 to 119.88 um, 13 clusters, farthest point 19.8 um
     - x = 83.464 to 102.6 um, 11 clusters, farthest point 18.9 um
   * - ``bankeast``, below the east bank column
     - ``check_spares.py`` on ``final.def``
     - x = 119.88 to 138.76 um, 4 clusters, farthest point 17.6 um
     - x = 102.6 to 121.48 um, 2 clusters, farthest point 14.1 um
   * - ``east``, beside the host streams
     - ``check_spares.py`` on ``final.def``
     - x = 138.76 to 157.788 um, 13 clusters, farthest point 18.3 um
     - x = 121.48 to 140.832 um, 11 clusters, farthest point 19.2 um

The strips lie between the core's edges and the macro columns with their halos. A spare is named
``spare_STRIP_yHHH_KIND_N``, after its strip, the lower edge of its cluster in whole microns, its kind and its
index, for example ``spare_channel_y120_nand2_1``. The logic cells' inputs are on the cluster's tie-low nets
``spare_STRIP_yHHH_low0`` and ``_low1``, the flops' reset and set inputs on ``spare_STRIP_yHHH_high``, and
every output is open. A fix takes a spare's inputs off the tie nets and its output to the logic. The spares
and their tie nets are marked dont_touch in the database, and the spare check confirms on the routed layout
that none was moved, resized, stitched into a scan chain or put on a clock tree.

Revision
~~~~~~~~

The revision in the low byte of ID comes from eight tie cells, each on its own net (``revision_N``) to the
ID read mux, with an opposite-value twin (``revision_twin_N``) fixed on the next site and its output open. A
metal-only change sets any revision by moving a bit's net from its tie cell's output to the twin's output,
as release 1.2's change list did on release 1.1 (run record Release 1.2). A revision change should go with
every metal fix, so that the two parts can be told apart by reading ID.

.. list-table::
   :header-rows: 1

   * - figure
     - from
     - release 2.1
     - release 3.0
   * - revision, ID
     - RTL; ``make id-read`` on ``final.v``
     - 0x02, 0x434D4502
     - 0x02, 0x434D4502
   * - tie cells
     - ``make check-spares``, ``final.def``
     - bit 1 TIEHIx1 with a TIELOx1 twin; bits 0 and 2 to 7 TIELOx1 with TIEHIx1 twins
     - bit 1 TIEHIx1 with a TIELOx1 twin; bits 0 and 2 to 7 TIELOx1 with TIEHIx1 twins
   * - place of the tie cells (um)
     - ``final.def``
     - x 59.076 to 64.638, y 12.69 to 15.66
     - x 59.94 to 63.558, y 21.33 to 25.38

Layers of a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layers
     - in a metal-only change
   * - wells to V0, M1, and the cell and die outlines
     - unchanged: they carry the cells, which keep their masters, places and orientations, the taps and the
       fill
   * - V1 to V6, M2 to M7
     - may change: the router's signal layers, from the via onto a cell's M1 pin up to M7
   * - V7, M8, V8, M9
     - unchanged: the supply grid and the block's supply pins
   * - every third M7 track
     - stays open: the blockages of the reserved tracks are in the database, so the stage's routing keeps
       off them as the flow's did, and the top's buses over the block are not disturbed

``make metal-eco ECO=eco/NAME.txt`` applies a change list to a routed layout and routes the changed nets again
(Metal-only ECO stage), and ``make check-base-layers`` compares the GDS of the change with that of the base on
every layer that must not change. The stage reads release 1.1's layout as its base unless ``ECO_BASE_DIR``
names another. A change to release 2.1 starts from its signed-off ``final.def`` (SHA-256 in
``eco/release_2_1_final_def.sha256``) and needs a sign-off configuration whose frozen check starts from
that layout, since ``signoff/cme_engine_2_1.toml`` has none. The same holds for release 3.0, whose SHA-256 is
in ``eco/release_3_0_final_def.sha256`` and whose ``signoff/cme_engine_3_0.toml`` has no frozen check either.
After a metal fix the top level takes the block's new GDS, netlist, SPEF and timing models. The abstract,
the pins and the reserved tracks do not change.

Estimates
---------

The three SRAM macros have a typical Liberty view only, which served at every corner with 10 % of early and
late derate in place of the cells' 5 %. The following rest on those views and are estimates:

* setup and hold at every macro pin and on every path through a macro, at every corner, including the
  50 ps of input hold that sets the macro clock lead,
* the paths through the macros in the timing models of the hand-off views,
* the power of the macros and the static drop that rests on it.

.. list-table::
   :header-rows: 1

   * - figure
     - from
     - release 2.1
     - release 3.0
   * - power of the macros in the workload at TT
     - sign-off, ``power``; ``runs/power_2_1_groups.csv`` and ``runs/power_3_0_groups.csv``
     - 28.10 of 45.48 mW: 20.40 mW the specification's fixed allowance, 5.99 mW the gated clock pins,
       1.71 mW the rest
     - 28.11 of 46.14 mW: 20.40 mW the specification's fixed allowance, 5.99 mW the gated clock pins, 1.71 mW
       the rest

The macros are abstracts with no layout, so the sign-off's DRC and LVS took them as their LEF pins, and
the crossings inside a return buffer, whose write and read clocks are unrelated, were not seen by the
crossing check.

Not measured
------------

* The static drop at SS or FF, and any dynamic drop.
* The latency of the fall of ``stop_req`` over a workload.
* A top-level route of the top's own buses over the block. The abstract route check crosses it on two
  reserved tracks only.
* A metal-only change of release 2.1 or 3.0. No change list has been applied to either layout.
* The hand-off folder of release 3.0 and a release run of it.
