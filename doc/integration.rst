Integration notes
=================

``cme_engine`` is a hard block of the host interface chip, placed twice, once for each host link. It is
built flat in ASAP7 with twelve SRAM macros, routes its signals on M2 to M7 and carries only supply on M8
and M9. The top level receives it as the hand-off views of the flow: GDS, a LEF abstract, a Liberty timing
model for each mode at SS, TT and FF, the netlist, the SPEF and the constraints of each mode as timed
(Implementation flow, section Final views and GDS).

The figures of the layout in these notes come from the layout of release 1.0 (commit 212f68b) on the frozen
outline, built by ``make final gds views`` and signed off by ``make signoff`` in run ``signoff_outline_3``,
but for the section ECO readiness, which gives release 1.1. It has the outline of the earlier layout of
commit 71e2451, but its bank columns stand at x = 79.488 um and 120.96 um, its east strip is 20.1 um wide,
and its ECO stage repaired the slew of the scan-out port buffers (run record Layout on the frozen outline,
section Runs). Rules, sizes and budgets that come from the specification or the constraints do not change
with the outline.

Release 1.1 (layout of commit 760d68c, run ``signoff_1_1``) keeps the outline, the macros, the pins, the
reserved M7 tracks, the straps and the constraints of release 1.0. It adds the spare clusters and the
revision tie cells, and rebuilds 132 supply stacks at the macro keep-outs. Its figures that differ:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - static drop, VDD
     - 2.09 % (14.7 mV)
     - 1.91 % (13.4 mV)
   * - power of the workload
     - 74.8 mW
     - 76.4 mW
   * - ``core_clk`` latest register at SS, mean at TT
     - 285.9 ps, 209.3 ps
     - 307.0 ps, 224.0 ps
   * - mean ``scan_clk`` arrival in capture at SS (core, host, dut, apb)
     - as in section Clocks
     - 352.9, 355.9, 358.9, 338.5 ps
   * - setup and hold slack (sign-off)
     - +31.8 ps (func SS), +18.2 ps (FF)
     - +70.7 ps (func SS), +17.2 ps (FF)
   * - timing models against flat timing
     - 66 port-group slacks within 4.83 ps
     - 66 port-group slacks within 5.75 ps (apb_clk, limit 100 ps)

Release 1.2 (``make layout``, run ``signoff_1_2``) is release 1.1's layout with a metal-only change on the
V1, M2, V2 and M3 masks. Every cell, pin, track, strap and constraint of release 1.1 stays. For the top:

- STATUS bit 3 shows ``stop_ack`` within three ``apb_clk`` cycles, and ID reads 0x434D4502 (Engine
  interface, section APB registers).
- ``stop_ack`` also reaches an ``apb_clk`` synchronizer, under the same 2,041.1 ps bound, and the func models
  give ``stop_ack`` a setup and hold arc against ``apb_clk`` beside the one against ``core_clk``
  (section Port budgets). In shift and capture it stays a tester input on ``scan_clk``.
- The abstract is unchanged. The GDS, netlist, SPEF, timing models and stand-alone SDC files are those of
  release 1.2, which ``make handoff`` collects.

Its figures that differ from release 1.1's:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup and hold slack (sign-off)
     - +70.7 ps (func SS), +17.2 ps (FF)
     - +70.7 ps (func SS), +17.2 ps (FF)
   * - power of the workload, macros
     - 76.4 mW, 58.6 mW
     - 76.4 mW, 58.6 mW
   * - static drop, VDD
     - 1.91 % (13.4 mV)
     - 1.91 % (13.4 mV)
   * - wire length
     - 555,932 um
     - 556,114 um
   * - spares in use
     - none
     - 10 spare cells and both revision twins

Release 2.0 (``make rebuild-2.0``, run ``signoff_2_0``, layout of commit 8ed7fe5 in the releases' tree's ``build/g1200/flow``) is the
1.2 GHz grade: the same RTL, outline, macros, pins, reserved M7 tracks, supply straps, port budgets and
functions as release 1.2, laid out anew with ``core_clk`` at 833.3 ps. For the top:

- ``core_clk`` is 0.8333 ns with 25.0 ps of setup and 10 ps of hold uncertainty. Every other clock is as in
  section Clocks.
- The bounds that follow the core period: the crossings into and out of ``core_clk`` are bounded by
  833.3 ps, the four raw resets must reach their synchronizers within 833.3 ps, and ``stop_ack`` its two
  synchronizers within 1,933.3 ps (1.1 ns and one period). At SS in func the flat layout leaves 336.8 ps of
  slack on ``stop_ack`` to the ``core_clk`` synchronizer and 359.8 ps to the ``apb_clk`` one, and 231.4 ps
  on the raw resets; the top bounds ``stop_ack`` to the block's edge with that figure, as in section Port
  budgets.
- The hand-off views are the grade's (``make handoff`` in the releases' tree, into its ``build/g1200/handoff``): GDS, abstract, netlist,
  SPEF, nine timing models and three stand-alone SDC files, whose ``core_clk`` period is 833.3 ps. The models
  carry the same arcs as release 1.2's: setup and hold of each input against its clock, clock-to-output of
  each output, the ``stop_ack`` arcs against ``core_clk`` and ``apb_clk`` in func, and every port against
  ``scan_clk`` in shift and capture. Their 66 port-group slacks lie within 2.59 ps of flat timing (``make
  check-models``).
- The abstract, the pins and the reserved tracks are those of release 1.2; the abstract's reserved tracks are
  open and a small top routes across it (``make check-abstract check-abstract-route``).
- The grade has 84 spare clusters (release 1.2: 64), so its metal-only changes find a spare within 22 um.

Its figures against release 1.2's:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 2.0
   * - setup and hold slack (sign-off)
     - +70.7 ps (func SS), +17.2 ps (FF)
     - +36.0 ps (func SS), +4.6 ps (FF)
   * - power of the workload
     - 76.4 mW
     - 80.5 mW
   * - static drop, VDD and VSS
     - 1.91 % (13.4 mV)
     - 2.12 % (14.8 mV), 2.08 % (14.6 mV)
   * - wire length
     - 556,114 um
     - 552,039 um
   * - ``core_clk`` latest register at SS, mean at TT
     - 307.0 ps, 224.0 ps
     - 292.9 ps, 210.4 ps
   * - mean register clock arrival at SS, TT, FF, the reference of the port budgets
     - as in section Port budgets (layout of commit 212f68b)
     - ``core_clk`` 261.4, 202.7, 171.8 ps; ``host_clk`` 224.6, 173.1, 146.2 ps; ``dut_clk`` 248.1, 191.9,
       162.3 ps; ``apb_clk`` 224.3, 174.0, 147.3 ps
   * - macro clock lead over the mean register, at SS and FF
     - 17.0 to 40.5 ps, 9.0 ps at the least
     - 11.2 to 32.1 ps, 4.6 to 23.3 ps
   * - timing models against flat timing
     - 66 port-group slacks within 5.75 ps
     - 66 port-group slacks within 2.59 ps

A top that integrates the grade takes its timing from the grade's models and keeps its ``core_clk`` tree
for 833.3 ps.

Release 2.1 (``make layout``, run ``signoff_2_1``, layout of commit f3aa063 in ``build/r21/flow``) is the
1.2 GHz grade with each macro clock pin behind a clock gate enabled by its port's access. Pins, outline,
reserved tracks, supply straps, port budgets, constraints and functions are release 2.0's, and so are the
arcs of its timing models. For the top:

- The workload's power is 45.48 mW at TT, against release 2.0's 80.52 mW and release 1.2's 76.43 mW, so the
  grade fits the 1.0625 GHz part's budget. Of it, 20.40 mW is the specification's fixed allowance for the
  macros, 5.99 mW the gated macro clock pins and 6.04 mW the free-running clock tree. With every clock at
  its rate, resets released and no traffic the block draws 33.42 mW (release 2.0 75.09 mW), from a
  zero-delay simulation of the routed netlist (run record Power breakdown of release 2.0, and the tables
  ``runs/power_2_1_*.csv``).
- The supply current follows the macros' access: a macro clock pin now toggles only in cycles that read or
  write it, so the block's current rises with traffic by up to about 3.2 mW for each macro enabled in every
  cycle. The static drop at 45.48 mW is 1.27 % on VDD (8.9 mV) and 1.82 % on VSS (12.7 mV).
- The hand-off views are release 2.1's (``make handoff`` into ``build/r21/handoff``), written in one session
  for each mode and corner.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - setup and hold slack (sign-off)
     - +36.0 ps (func SS), +4.6 ps (FF)
     - +45.2 ps (func SS), +10.9 ps (FF)
   * - power of the workload, idle power
     - 80.52 mW, 75.09 mW
     - 45.48 mW, 33.42 mW
   * - leakage at TT, at FF
     - 1.68 mW, 1.63 mW
     - 1.66 mW, 1.62 mW
   * - static drop, VDD and VSS
     - 2.12 %, 2.08 %
     - 1.27 % (8.9 mV), 1.82 % (12.7 mV)
   * - wire length
     - 552,039 um
     - 567,835 um
   * - ``core_clk`` latest register at SS, mean at TT
     - 292.9 ps, 210.4 ps
     - 295.8 ps, 219.9 ps
   * - mean register clock arrival at SS, TT, FF, the reference of the port budgets
     - ``core_clk`` 261.4, 202.7, 171.8 ps
     - ``core_clk`` 269.8, 209.6, 177.9 ps; ``host_clk`` 223.7, 171.6, 143.9 ps; ``dut_clk`` 246.0, 190.5,
       161.3 ps; ``apb_clk`` 234.6, 181.7, 153.3 ps
   * - macro clock lead over the mean register, at SS and FF
     - 11.2 to 32.1 ps, 4.6 to 23.3 ps
     - 18.9 to 37.4 ps, 12.8 to 27.4 ps
   * - timing models against flat timing
     - 66 port-group slacks within 2.59 ps
     - 66 port-group slacks within 2.56 ps

A top that integrates release 2.1 takes its timing from release 2.1's models.

The figures of the sections below that come from a run on a layout name that layout. A top that
integrates release 1.2 takes its timing from the models of release 1.2.

Outline
-------

.. list-table::
   :header-rows: 1

   * - outline
     - die (um)
     - core (um)
     - source
   * - frozen
     - 159.948 x 239.922
     - 155.628 x 233.55 (2,882 sites by 865 rows)
     - Engine specification, section RTL freeze
   * - layout of commit 212f68b
     - 159.948 x 239.922
     - 155.628 x 233.55, lower left corner at (2.16, 3.24)
     - ``final.def`` of the layout, its die area and rows

The outline is a 3:2 rectangle with its long edges west and east. The core lies 2.16 um inside the die on
the west and east, 3.24 um inside it on the south and 3.132 um on the north. The LEF abstract has its
origin at the lower left corner of the die.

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

In the DEF of the layout of commit 212f68b the pins stand 0.336 um to 0.384 um apart on the west edge,
0.864 um to 0.912 um on the east edge, 1.632 um to 1.68 um on the south edge and 4.32 um to 4.368 um on the
north edge. The steps beside the pins at mid-height differ (0.624 um and 0.72 um on the west edge, 0.528 um
to 1.2 um on the east edge). The centre of ``core_clk`` is at y = 119.964 um, that of ``host_clk`` at
y = 120.204 um.

Routing over the block
----------------------

The block routes signals on M2 to M7 and leaves every third M7 track free over the whole die for the top
level's buses. M7 tracks run north to south, so the top's buses cross the block in that direction. M8 and
M9 carry the block's supply mesh only.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - layer
     - M7, tracks running north to south
   * - track pitch
     - 0.064 um
   * - first track
     - 0.016 um east of the die's west edge
   * - reserved tracks
     - every third, starting with the first, at x = 0.016 + 0.192 k um (k = 0 to 832, the last at
       159.76 um)
   * - period of the reserved tracks
     - 0.192 um
   * - blockage on each reserved track
     - 0.032 um wide (one M7 wire), over the full height of the die
   * - reserved on the layout of commit 212f68b
     - 833 of 2,499 tracks

Pitch, first track, count and blockages are those of the DEF of the layout of commit 212f68b, which holds
833 M7 blockages, one on each reserved track. The flow takes the tracks from the kit's grid and reserves
every third one (Implementation flow, section Reserved M7 tracks), so the count follows the die width. The
router keeps every signal wire of the block off the reserved tracks, and the floorplan check keeps every
supply via clear of them.

The LEF abstract of the layout of commit 212f68b (``build/flow/views/cme_engine.lef``, written by
``scripts/abstract_lef.py`` in ``make views``) leaves the reserved tracks open:

- M1 to M6 are obstructed over the whole die.
- On M7 each of the 833 reserved tracks is open over 0.096 um, its wire and the layer's spacing on either
  side, from the south to the north edge (the first, at the west edge, over 0.064 um). The strips between
  the open tracks are obstructed and carry ``DESIGNRULEWIDTH 0.032``, so a top router applies the spacing
  of a single M7 wire beside them.
- M8 and M9 carry no obstruction. They hold only the pin shapes of VDD and VSS (19,229 and 20,886
  rectangles): the M9 straps, the M8 straps, the macros' M8 straps and the via pads.
- The 1,059 signal pins are those of the DEF, on the same layer and in the same place.

The script found no shape of the block inside an open track and no signal shape above M7. The floorplan
check that ``make check-abstract`` runs (``scripts/check_floorplan.py`` on the abstract and the DEF of the
layout of commit 212f68b) passes with 833 of 833 reserved tracks free from edge to edge and 1,059 of 1,059
signal pins in place, and ``make check-abstract-route`` on the same abstract routed its two crossings on the
reserved tracks at x = 53.584 um and 106.768 um with no violation. A top-level router that reads the
abstract can therefore route the buses over the block as it is.

Supply
------

VDD and VSS reach the block only through its M9 straps, which are its supply pins. The straps run north to
south over the full height of the die. Under them, M8 straps run west to east, join every M9 strap of
their net that they cross, and end at the west and east die edges, where the abstract gives their ends as
pin shapes too. Most M8 straps are broken over the macros, between the M9 straps of their net on either
side. Via stacks of one cut column join the M2 rails to the M9 straps of their net, and M8 straps 1.6 um
wide at a pitch of 5.4 um over each macro feed the M5 straps that reach the macro's M4 supply pins.

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - width (um)
     - pitch (um)
     - first centre (um)
     - straps on the layout of commit 212f68b
   * - VSS
     - M9
     - 1.6
     - 10.752
     - x = 4.912
     - 15
   * - VDD
     - M9
     - 1.6
     - 10.752
     - x = 10.288
     - 14
   * - VSS
     - M8
     - 0.12
     - 11.34
     - y = 5.535
     - 21
   * - VDD
     - M8
     - 0.12
     - 11.34
     - y = 11.205
     - 20

The first M9 strap lies 2.752 um east of the core's west edge and the first M8 strap 2.295 um north of the
core's south edge. VDD and VSS straps of a layer alternate at half the pitch, and the last are the VSS
straps at x = 155.44 um and y = 232.335 um. Widths, pitches and first centres come from the flow's
settings, and the counts follow from the die.

The top connects to every M9 strap of both nets. The sign-off's static drop analysis of the layout of
commit 212f68b (run ``signoff_outline_3``) held every M9 pin shape at the ideal supply (42 of VDD, 45 of
VSS), so its figure assumes that each strap is fed along its length. A strap that the top feeds only at its
ends adds its own drop, which then belongs to the top's share.

.. list-table::
   :header-rows: 1

   * - net
     - worst static drop
     - where
   * - VDD
     - 2.09 % (14.7 mV)
     - the ``core_clk`` leaf buffer ``clkbuf_leaf_3__20063_`` at the west end of the rows of the bank
       channel, at (98.01, 93.15) um
   * - VSS
     - 1.65 % (11.6 mV)
     - return buffer 0 (``u_return_port.g_buffer[0].u_buffer.u_ram``), at (21.46, 156.48) um

These are the figures of the sign-off run ``signoff_outline_3`` of the layout of commit 212f68b
(``make signoff``), with the power of the bench's workload, 74.8 mW, which the sign-off computes at TT.
The per-node voltages are in the sign-off's drop folder (``ir/VDD.voltage.csv``, ``ir/VSS.voltage.csv``).
The specification holds the static drop to 3 % per rail of the 0.7 V supply, and in the chip that limit is
shared, since the drop of the top's grid adds to that of the block. The table below gives the share that
the block leaves the top, from the chip's supply to the block's M9 straps.

.. list-table::
   :header-rows: 1

   * - net
     - block's drop
     - left to the top
   * - VDD
     - 2.09 % (14.7 mV)
     - 0.91 % (6.3 mV)
   * - VSS
     - 1.65 % (11.6 mV)
     - 1.35 % (9.4 mV)

VDD is the tighter rail, so the top has about 0.9 % of the 3 % for its own grid.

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
     - 0.9411 ns (1.0625 GHz)
     - 28.3, 10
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
flops and latches, at each corner. The figures are nominal tree delays, without the derates of the
constraints, on the extracted parasitics of the layout of commit 212f68b (``final.odb`` and
``final.spef``), and come from run ``insertion_212f68b`` of the run table (``scripts/clock_insertion.tcl``
in the router's shell, one session for each corner and mode). The four functional clocks and the macro
leads are the same, to 0.1 ps, as the clock figures of ``make metrics`` on that layout at all three
corners. ``scan_clk`` is given in capture mode, where it reaches every register through the four clock
muxes.

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - corner
     - earliest (ps)
     - mean (ps)
     - latest (ps)
   * - ``core_clk``
     - 11,915
     - SS, TT, FF
     - 253.8, 195.3, 164.6
     - 270.0, 209.3, 177.5
     - 285.9, 224.5, 192.8
   * - ``host_clk``
     - 1,028
     - SS, TT, FF
     - 225.2, 174.5, 148.1
     - 251.4, 195.2, 165.8
     - 257.4, 200.0, 170.2
   * - ``dut_clk``
     - 5,468
     - SS, TT, FF
     - 254.8, 195.1, 163.7
     - 264.1, 203.9, 172.6
     - 272.0, 210.8, 180.1
   * - ``apb_clk``
     - 540
     - SS, TT, FF
     - 207.2, 161.5, 137.8
     - 212.7, 165.0, 140.3
     - 214.4, 166.8, 142.2
   * - ``scan_clk`` (capture)
     - 18,951
     - SS, TT, FF
     - 316.4, 244.9, 207.3
     - 338.5, 263.0, 223.4
     - 358.7, 278.3, 237.2

The macro clock pins are built ahead of the flops, because every macro input needs 50 ps of hold. The flow
aims at a lead of 30 ps over the mean register arrival of the same clock. The lead is part of the block's
own hold margin and must be left as it is when the top balances its clocks against the block. The same run
measured:

.. list-table::
   :header-rows: 1

   * - clock
     - macro clock pins
     - lead at SS (ps)
     - lead at TT (ps)
     - lead at FF (ps)
   * - ``core_clk``
     - 12 (8 banks, 2 context macros, the write clocks of 2 return buffers)
     - 10.6 to 36.5
     - 4.9 to 28.8
     - 1.6 to 25.4
   * - ``dut_clk``
     - 2 (the read clocks of the return buffers)
     - 33.9 to 34.7
     - 26.7 to 27.0
     - 23.0 to 23.1

Port budgets
------------

Every port budget counts from the clock edge as it arrives, on the mean, at the block's port registers.
The top times the interface against that edge, which lies later than the edge at the block's clock pin
by the arrivals in the last table of this section. An input delay is the part of
the period that the top may take before the block's pin, and an output delay is the part that the block
leaves to the top after its pin. Both are given as the longest (max) and the shortest (min) delay that the
block was timed with. Inputs are timed as driven by ``BUFx4_ASAP7_75t_L``, and every output as loaded with
4 fF.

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

Three paths are bounded inside the block rather than budgeted at the pin. The fall of ``stop_req`` is
launched by ``core_clk`` and reaches the pin within 2,000 ps. ``stop_ack`` reaches its first synchronizer
within 2,041.1 ps, which is its 1.1 ns budget on ``dut_clk`` and one ``core_clk`` period. From release
1.2 it also reaches an ``apb_clk`` synchronizer for STATUS bit 3 under the same bound, and the func models
carry a setup and hold arc of ``stop_ack`` against ``apb_clk`` beside the one against ``core_clk``. The
timing models cannot carry this bound, because their setup arc at ``stop_ack`` has the synchronizer's clock
latency folded in while the bound ignores clock latency, so a top timed with a model reads the path about
one insertion delay easier than it is. The top must bound ``stop_ack`` from the pin to the block's edge with
the flat figure, so the path from the pin to the synchronizer takes the 2,041.1 ps bound less its flat
slack. That slack was 428.4 ps at SS in func on the layout of commit 71e2451 and was not re-measured on the
layout of commit 212f68b, whose final timing report (``make final``) gives the path at FF only, with
655.6 ps of slack in func. The four raw resets reach all their synchronizers within 941.1 ps.

The sign-off's clock check of the layout of commit 212f68b (run ``signoff_outline_3``, ``make signoff``)
reports the mean clock arrival at the port registers, the reference of the budgets above:

.. list-table::
   :header-rows: 1

   * - clock
     - port registers
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``
     - 2
     - 259.0
     - 201.4
     - 171.4
   * - ``host_clk``
     - 1,001
     - 240.6
     - 187.1
     - 159.2
   * - ``dut_clk``
     - 3,216
     - 252.1
     - 195.0
     - 165.3
   * - ``apb_clk``
     - 301
     - 204.1
     - 159.3
     - 135.9
   * - ``scan_clk`` (shift)
     - 7,008
     - 323.8
     - 252.1
     - 214.4

The timing models of the hand-off views were written from the stand-alone constraints of each mode at SS,
TT and FF. They leave out the exceptions that end at a pin or pass a point inside the block (among them
the bound on the fall of ``stop_req``), which makes those paths tighter in the model than in the block's
sign-off. On the layout of commit 212f68b the 66 port-group slacks of the nine models lie within 4.83 ps
of the flat layout's, and within the model check's limit (``make check-models``).

Resets
------

Each functional clock has its own active-low reset: ``core_rst_n``, ``host_rst_n``, ``dut_rst_n`` and
``apb_rst_n``. A reset may be asserted at any time, asynchronously, and must be held for at least 20 ns.
The block releases each reset through a synchronizer of every clock that uses it, so the top can release
the resets asynchronously and in any order.

At power-on the four resets must be asserted together, because the epoch, which tags every call sent to
the host, is cleared only while all four are asserted. The functional clocks must run while the resets
are asserted, since the flops take a synchronous reset from the synchronizers, with the exception of
``dut_clk`` below. The
four-state reset check of the netlist held all four for 20 ns and released them at one instant, and every
control output was 0 or 1 from then on (Netlist simulations, section Reset check).

The call-site ports stay not ready after a core or dut reset until ``dut_clk`` has run through the dut
domain's reset. ``dut_clk`` may be stopped while a reset is asserted, and the call sites come back once it
runs again. No port takes or gives a transfer while the logic behind it is in reset, and
each of these outputs falls asynchronously when its reset is asserted:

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
asynchronous to every clock and goes straight into a two-stage ``core_clk`` synchronizer. ``stop_req``
rises from a ``dut_clk`` flop and falls from a ``core_clk`` flop, through an exclusive-OR of two toggles
and an enabling AND gate, so it never glitches. Its fall is launched by ``core_clk`` while ``dut_clk`` is
stopped, so the clock generator must take it as an asynchronous input.

The request rises at the next ``dut_clk`` edge after the acceptance, or at the second or third edge when a
clear of an earlier request is still on its way to the dut domain, so it is up within three ``dut_clk``
cycles of the acceptance. The bench's stop run measured a latency of two cycles in the sign-off run
``signoff_outline_3`` of the layout of commit 212f68b. The fall has no fixed latency. It comes no sooner
than the two synchronizer stages of the acknowledge and two more ``core_clk`` cycles in which the input
queue must stay empty, and otherwise waits for the host's answers. No run records its distribution.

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
The 22 flops of the reset synchronizers are plain flops on no chain.

.. list-table::
   :header-rows: 1

   * - chains
     - flops each
     - lockup latches
     - output against input
   * - 0, 8
     - 1,182
     - none
     - same polarity
   * - 1 to 7, 9, 11 to 14
     - 1,183
     - none
     - inverted
   * - 10
     - 1,183
     - 2
     - inverted
   * - 15
     - 1,183
     - 1
     - inverted

The chains hold 18,926 flops. A load therefore takes 1,183 ``scan_clk`` cycles. These are the chains of
the routed netlist of the layout of commit 212f68b, from the scan trace of ``make scan-chains``, and every
chain shifted 1,439 bits unchanged in the zero-delay flush of ``make scan-flush`` on the same netlist
(Netlist simulations, section Flush). Lengths and lockup latches are the same as on the layouts of commits
ff7b905 and 71e2451.

ECO readiness
-------------

The block is ready for a metal-only fix after tape-out: spare cells and revision tie cells stand in the
layout, so that a change can be made on the metal and via masks alone, with the masks below V1 and the
supply layers reused (Engine specification, section Spare cells). The figures below are those of the layout
of release 1.1.

Spare cells
~~~~~~~~~~~

64 clusters of 17 cells stand over the standard-cell area, 1,088 cells and 141.8 um2 in all. Every point
of the standard-cell area lies within 25 um of a complete cluster, measured as Manhattan distance to the
cluster's centre, which keeps the detour of a fix through the slowest spare within an eighth of the
``core_clk`` period at SS. A cluster holds two tie-low cells and one tie-high cell, two each of NAND2x1,
NOR2x1 and INVx1, one each of AOI21x1, OAI21x1, AOI22x1, OAI22x1 and BUFx3, and one scan flop (SDFHx1),
one plain flop (DFFHQNx1) and one flop with asynchronous set and reset (DFFASRHQNx1).

.. list-table::
   :header-rows: 1

   * - strip
     - x of the strip (um)
     - clusters
     - farthest point (um)
   * - ``west``, beside the call-site and return ports
     - 2.16 to 16.2
     - 10
     - 18.5
   * - ``buffers``, the return-buffer column
     - 16.2 to 26.72
     - 8
     - 16.8
   * - ``centre1``, ``centre2``
     - 26.72 to 78.408
     - 20
     - 24.5
   * - ``bankwest``, below the west bank column
     - 78.408 to 97.288
     - 3
     - 20.9
   * - ``channel``, the bank channel
     - 97.288 to 119.88
     - 10
     - 22.8
   * - ``bankeast``, below the east bank column
     - 119.88 to 138.76
     - 3
     - 20.6
   * - ``east``, beside the host streams
     - 138.76 to 157.788
     - 10
     - 21.0

A spare is named ``spare_STRIP_yHHH_KIND_N``, after its strip, the lower edge of its cluster in whole
microns, its kind and its index, for example ``spare_channel_y132_nand2_1``. The logic cells' inputs are on
the cluster's tie-low nets ``spare_STRIP_yHHH_low0`` and ``_low1``, the flops' reset and set inputs on
``spare_STRIP_yHHH_high``, and every output is open. A fix takes a spare's inputs off the tie nets and its
output to the logic. The spares and their tie nets are marked dont_touch in the database, and the
spare check (``make check-spares``) confirms on the routed layout that none was moved, resized, stitched
into a scan chain or put on a clock tree.

Revision
~~~~~~~~

The revision in the low byte of ID (0x01 up to release 1.1, 0x02 from release 1.2) comes from eight tie
cells, each on its own net to the ID read
mux, with an opposite-value twin fixed on the next site and its output open.

.. list-table::
   :header-rows: 1

   * - bit
     - net
     - tie cell
     - twin
     - place (um)
   * - 0
     - ``revision_0``
     - ``u_apb_regs.g_revision[0].u_tie/_1_`` (TIEHIx1)
     - ``revision_twin_0`` (TIELOx1)
     - (54.216, 12.15)
   * - 1 to 7
     - ``revision_1`` to ``revision_7``
     - ``u_apb_regs.g_revision[N].u_tie/_1_`` (TIELOx1)
     - ``revision_twin_1`` to ``_7`` (TIEHIx1)
     - x 68.256 to 74.466, y 14.58 to 16.74

A metal-only change sets any revision by moving a bit's net from its tie cell's output to the twin's output.
The trial list ``eco/revision_0x02.txt`` does so for bits 0 and 1, which gives 0x02, and release 1.2's
change list starts with the same four lines:

.. code-block:: text

   disconnect u_apb_regs.g_revision\[0\].u_tie/_1_ H
   connect revision_twin_0 L revision_0
   disconnect u_apb_regs.g_revision\[1\].u_tie/_1_ L
   connect revision_twin_1 H revision_1

``make metal-eco ECO=eco/NAME.txt`` applies such a list to the routed layout and routes the changed nets
again (Metal-only ECO stage). A revision change should go with every metal fix, so that the two parts can
be told apart by reading ID.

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

``make check-base-layers ECO=eco/NAME.txt`` compares the GDS of the ECO with that of the base on every
layer that must not change, and the sign-off configuration of the release (``signoff/cme_engine.toml``
from release 1.2) holds the ECO layout to the base with the sign-off's frozen check (the same cells in the same places, fill, pins and
outline, and the wires of V7, M8, V8 and M9). After a metal fix the top level takes the block's new GDS,
netlist, SPEF and timing models. The abstract, the pins and the reserved tracks do not change.
Release 1.2's change alters the V1, M2, V2 and M3 masks alone (``make eco-masks``).

Estimates
---------

The three SRAM macros have a typical Liberty view only, which served at every corner with 10 % of early and
late derate in place of the cells' 5 %. The following rest on those views and are estimates:

* setup and hold at every macro pin and on every path through a macro, at every corner, including the
  50 ps of input hold that sets the macro clock lead,
* the paths through the macros in the timing models of the hand-off views,
* the power of the macros, 58.6 mW of the 74.8 mW of the bench's workload in the sign-off run
  ``signoff_outline_3`` of the layout of commit 212f68b, and the static drop that rests on it, which is
  largest on VDD at the west end of the rows of the bank channel.

The macros are abstracts with no layout, so the sign-off's DRC and LVS took them as their LEF pins, and
the crossings inside a return buffer, whose write and read clocks are unrelated, were not seen by the
crossing check.

Not measured
------------

* The static drop at SS or FF, and any dynamic drop.
* The latency of the fall of ``stop_req`` over a workload.
* A top-level route of the top's own buses over the block. The abstract route check crosses it on two
  reserved tracks only.
* The slack of the path from ``stop_ack`` to its synchronizer at SS and TT on the layout of commit 212f68b.
