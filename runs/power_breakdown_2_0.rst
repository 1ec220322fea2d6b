Power breakdown of release 2.0
==============================

Release 2.0 of ``cme_engine`` (1.2 GHz ``core_clk`` grade, 833.3 ps) draws 80.52 mW at TT in the sign-off
workload of run ``signoff_2_0`` (commit 8ed7fe5). This record splits that figure by group, by kind and by
unit, measures the clock gating as laid out, gives an idle figure and the leakage by threshold voltage, and
ranks the causes by milliwatts. No part of the design was changed.

All inputs come from run ``signoff_2_0`` of commit 8ed7fe5: its per-instance power table, its report, its
workload activity, its TT and FF parasitics, its routed database and macro Liberty, with the locked macro
adder of the grade's limits. The routed netlist is that of the release's layout, and the RTL that of the
release's sources (commit 09ff593). The scripts are ``scripts/power_breakdown.py``,
``scripts/power_breakdown.tcl``, ``scripts/power_idle_tb.sv`` and ``scripts/power_blackboxes.sv``, run by the
targets of ``mk/power.mk``.

Method
------

The per-instance table of the sign-off sums to 60.116 mW. The locked adder (2.0 mW for each of eight
``fakeram_256x64``, 1.2 mW for each of two ``fakeram7_128x64`` and 1.0 mW for each of two
``fakeregfile_64x64``) adds 20.400 mW, a constant, and the two make 80.516 mW, the sign-off's ``power_mw``
to the third decimal. The script stops if the sum misses ``power_mw`` by more than 1 %.

A register's or a macro's internal power is split into its clock-pin part and the rest by a second pass of
the same power session. The session reads the sign-off's libraries, routed database, TT parasitics, port
loads and workload activity, and repeats the sign-off's table to the microwatt (60.1158 mW against 60.1158
mW, no instance apart). The second pass then sets the transition rate of every pin of every register and
macro to zero, except ``CLK``, ``clk``, ``wclk`` and ``rclk``, and keeps each pin's duty. The internal power
left on the register is that of its clock pin's tables at the pin's slew, weighted by the same
state-dependent conditions as in the workload. For the macros the clock pin's table is a constant 1.345 pJ
for each edge, rising or falling, so the pass gives 1.345 pJ times the pin's transition rate exactly.

Flat cells take the unit of what they drive when more than half of their sinks lie in one unit, else they
are ``shared``. Cells that drive only ports take the unit of their drivers. Hierarchical names under a
top-level instance that is not one of the nine units (the reset synchronizers) are ``other``. The clock
network is every cell reached forward from the clock ports up to the clock pins, that is the clock
buffers, the four test clock muxes and the 330 clock gates, together with the clock pins of the registers
and macros. Hold buffers are the ``hold`` cells of the router's hold repair, spare cells the ``spare_``
clusters, and tie cells the ``TIEHI`` and ``TIELO`` cells.

Power by group, kind and unit
-----------------------------

====================================  =========  ======  =====  ===========  ============  ==========
group                                 instances  mW      %      internal mW  switching mW  leakage mW
====================================  =========  ======  =====  ===========  ============  ==========
clock buffers and muxes               888        6.174   7.7    2.737        3.380         0.056
clock gates                           330        0.437   0.5    0.393        0.015         0.029
register clock pins                   18953      5.706   7.1    5.706        0.000         0.000
macro clock pins                      12         40.902  50.8   40.902       0.000         0.000
clock network, sum of the four above             53.218  66.1
registers apart from clock pins       18953      2.274   2.8    1.926        0.339         0.010
combinational logic                   34050      2.434   3.0    0.609        1.785         0.040
hold buffers                          2902       0.476   0.6    0.320        0.156         0.000
spare and tie cells                   1696       0.000   0.0    0.000        0.000         0.000
macros apart from clock pins          12         1.713   2.1    0.067        0.100         1.547
locked macro adder                    3          20.400  25.3   0.000        0.000         0.000
total                                            80.516  100.0
====================================  =========  ======  =====  ===========  ============  ==========

The clock network's cells alone (buffers, muxes and gates) make 6.611 mW, the report's ``clock_power_mw`` of
6.610 mW.

==================  ======  ==============  =====
kind                mW      report.json mW  %
==================  ======  ==============  =====
internal            52.658  52.658          65.4
switching           5.775   5.775           7.2
leakage             1.683   1.683           2.1
locked macro adder  20.400                  25.3
total               80.516  80.516          100.0
==================  ======  ==============  =====

=============  =====  ==========  =====  ========  =========  ==========  =====  ====  ==========  ===========  =====  ======  =====
unit           cells  clock tree  gates  flop clk  macro clk  flops rest  logic  hold  spare, tie  macros rest  adder  mW      %
=============  =====  ==========  =====  ========  =========  ==========  =====  ====  ==========  ===========  =====  ======  =====
u_ingress      5839   0.16        0.01   0.18      0.00       0.30        0.31   0.13  0.00        0.00         0.00   1.086   1.3
u_packer       7068   0.40        0.03   0.54      0.00       0.23        0.51   0.02  0.00        0.00         0.00   1.728   2.1
u_tracker      17438  2.81        0.19   2.75      6.45       0.26        0.30   0.00  0.00        0.27         0.00   13.019  16.2
u_bank_ctrl    2630   0.55        0.02   0.34      25.80      0.18        0.28   0.03  0.00        1.18         0.00   28.379  35.2
u_scatter      4048   0.65        0.00   1.21      0.00       0.14        0.15   0.00  0.00        0.00         0.00   2.153   2.7
u_host_if      10049  0.71        0.10   0.35      0.00       1.02        0.71   0.29  0.00        0.00         0.00   3.178   3.9
u_return_port  6387   0.46        0.09   0.06      8.65       0.13        0.18   0.00  0.00        0.27         0.00   9.841   12.2
u_apb_regs     3283   0.15        0.00   0.23      0.00       0.01        0.01   0.00  0.00        0.00         0.00   0.398   0.5
u_stop         48     0.02        0.00   0.02      0.00       0.00        0.00   0.00  0.00        0.00         0.00   0.034   0.0
other          275    0.01        0.00   0.02      0.00       0.00        0.00   0.00  0.00        0.00         0.00   0.033   0.0
shared         1766   0.26        0.00   0.00      0.00       0.00        0.00   0.00  0.00        0.00         0.00   0.267   0.3
adder                 0.00        0.00   0.00      0.00       0.00        0.00   0.00  0.00        0.00         20.40  20.400  25.3
total          58831  6.17        0.44   5.71      40.90      2.27        2.43   0.48  0.00        1.71         20.40  80.516  100.0
=============  =====  ==========  =====  ========  =========  ==========  =====  ====  ==========  ===========  =====  ======  =====

The macros' clock pins take 40.90 mW of the 60.12 mW of instances. The twelve macros as a whole take 42.61
mW, and that is the figure of 42.6 mW that had been read as the clock pins' share. Each macro clock pin is
charged 1.345 pJ for each edge whatever the macro's enable, which gives 3.225 mW for a pin on ``core_clk``.
Each register file has its write clock on ``core_clk`` and its read clock on ``dut_clk``, which ran at
8.17e8 transitions per second in the workload. The enables are high in 2 % to 19 % of the time, so 34.91
mW of the 40.90 mW are drawn in cycles with the enable low.

========================================  =================  =============  =============================  =========================  ========  =============  =============================
macro                                     cell               unit           clock transitions/s            enable duty                total mW  clock pins mW  clock pins with enable low mW
========================================  =================  =============  =============================  =========================  ========  =============  =============================
u_bank_ctrl.g_bank[0].u_bank.u_ram        fakeram_256x64     u_bank_ctrl    clk 2.398e+09                  ce_in 0.190                3.385     3.225          2.613
u_bank_ctrl.g_bank[1].u_bank.u_ram        fakeram_256x64     u_bank_ctrl    clk 2.398e+09                  ce_in 0.172                3.376     3.225          2.672
u_bank_ctrl.g_bank[2].u_bank.u_ram        fakeram_256x64     u_bank_ctrl    clk 2.398e+09                  ce_in 0.183                3.370     3.225          2.637
u_bank_ctrl.g_bank[3].u_bank.u_ram        fakeram_256x64     u_bank_ctrl    clk 2.398e+09                  ce_in 0.165                3.370     3.225          2.695
u_bank_ctrl.g_bank[4].u_bank.u_ram        fakeram_256x64     u_bank_ctrl    clk 2.398e+09                  ce_in 0.187                3.363     3.225          2.623
u_bank_ctrl.g_bank[5].u_bank.u_ram        fakeram_256x64     u_bank_ctrl    clk 2.398e+09                  ce_in 0.169                3.364     3.225          2.681
u_bank_ctrl.g_bank[6].u_bank.u_ram        fakeram_256x64     u_bank_ctrl    clk 2.398e+09                  ce_in 0.187                3.377     3.225          2.623
u_bank_ctrl.g_bank[7].u_bank.u_ram        fakeram_256x64     u_bank_ctrl    clk 2.398e+09                  ce_in 0.170                3.375     3.225          2.677
u_return_port.g_buffer[0].u_buffer.u_ram  fakeregfile_64x64  u_return_port  wclk 2.398e+09 rclk 8.167e+08  wen_in 0.020 ren_in 0.073  4.458     4.324          4.178
u_return_port.g_buffer[1].u_buffer.u_ram  fakeregfile_64x64  u_return_port  wclk 2.398e+09 rclk 8.167e+08  wen_in 0.020 ren_in 0.047  4.457     4.324          4.208
u_tracker.g_macro[0].u_context.u_ram      fakeram7_128x64    u_tracker      clk 2.398e+09                  ce_in 0.181                3.359     3.225          2.643
u_tracker.g_macro[1].u_context.u_ram      fakeram7_128x64    u_tracker      clk 2.398e+09                  ce_in 0.176                3.360     3.225          2.657
total                                                                                                                                 42.615    40.902         34.907
========================================  =================  =============  =============================  =========================  ========  =============  =============================

Clock gating
------------

A register counts as gated when the nearest cell up its clock tree that is not a buffer is a clock gate.
A gate's enabled share is its ``GCLK`` transitions over its ``CLK`` transitions in the workload, the share
of clock pulses it passed. The duty of its ``ENA`` pin is listed beside it in
``runs/power_2_0_clock_gates.csv``, one row for each of the 330 gates.

=============  =========  =============  ====  =====  ===========  ======  =====  =================  ===================
unit           registers  behind a gate  %     gates  enabled min  median  max    clk pins gated mW  clk pins ungated mW
=============  =========  =============  ====  =====  ===========  ======  =====  =================  ===================
u_ingress      3073       2912           94.8  8      0.067        0.067   0.068  0.089              0.090
u_packer       1198       936            78.1  9      0.073        0.091   0.184  0.155              0.381
u_tracker      4991       3072           61.6  128    0.001        0.002   0.002  0.006              2.744
u_bank_ctrl    590        344            58.3  8      0.022        0.022   0.022  0.011              0.333
u_scatter      860        0              0.0   0                                  0.000              1.211
u_host_if      5204       5097           97.9  41     0.017        0.017   0.661  0.216              0.137
u_return_port  2277       2153           94.6  136    0.001        0.001   0.034  0.005              0.058
u_apb_regs     725        1              0.1   0                                  0.000              0.231
u_stop         13         0              0.0   0                                  0.000              0.017
other          22         0              0.0   0                                  0.000              0.021
total          18953      14515          76.6  330    0.001        0.001   0.661  0.481              5.225
=============  =========  =============  ====  =====  ===========  ======  =====  =================  ===================

Three quarters of the registers sit behind a gate, and their clock pins draw 0.48 mW. The 4,438 ungated
registers draw 5.23 mW at their clock pins, and 5.03 mW of that falls in cycles where the register's output
does not change (one minus its output transitions over its clock's cycles, taken register by register, so
an upper bound for any gate over a bank). The largest are the tracker's per-tag state and the scatter's
result flags, which synthesis made from plain registers and not from enable flops.

===========  ==========================================  ====  =============  ===========================================
unit         registers, generate and bit indices as [*]  bits  clock pins mW  clock pins in cycles that keep the value mW
===========  ==========================================  ====  =============  ===========================================
u_tracker    u_tracker.tag_has_slot[*]                   256   0.3714         0.3713
u_tracker    u_tracker.outstanding[*][*]                 256   0.3708         0.3701
u_tracker    u_tracker.tag_free[*][*]                    256   0.3708         0.3702
u_tracker    u_tracker.next_sequence[*][*]               256   0.3522         0.3517
u_tracker    u_tracker.entry_blocking[*][*]              128   0.1872         0.1872
u_scatter    u_scatter.error_q[*][*]                     128   0.1872         0.1872
u_scatter    u_scatter.filled_q[*][*]                    128   0.1865         0.1864
u_packer     u_packer.slot_free_q[*]                     128   0.1812         0.1808
u_tracker    u_tracker.entry_ready[*][*]                 128   0.1800         0.1795
u_tracker    u_tracker.entry_has_slot[*][*]              128   0.1777         0.1776
u_bank_ctrl  u_bank_ctrl.outbound_data[*]                128   0.1723         0.1279
u_tracker    u_tracker.count[*][*]                       96    0.1382         0.1375
u_tracker    u_tracker.head[*][*]                        64    0.0886         0.0882
u_scatter    u_scatter.first_result_q[*]                 64    0.0853         0.0751
u_scatter    u_scatter.commit_data_q[*]                  64    0.0853         0.0751
u_scatter    u_scatter.second_result_q[*]                64    0.0853         0.0751
u_scatter    u_scatter.fourth_result_q[*]                64    0.0853         0.0750
u_scatter    u_scatter.third_result_q[*]                 64    0.0852         0.0750
u_tracker    u_tracker.grant_q[*]                        32    0.0547         0.0541
u_bank_ctrl  u_bank_ctrl.second_fields_q[*]              36    0.0489         0.0451
===========  ==========================================  ====  =============  ===========================================

Synthesis of the release's RTL (``read_slang``, ``proc``, ``opt``, ``flatten``) finds 374 bits of enable
flops whose clock comes from no gate. The kit has no enable flop, so they became registers with a feedback
mux, and all 374 map to registers of the routed netlist by name. They draw 0.20 mW, so the ungated power
lies in the plain registers above and not in forgotten enables. The eight largest follow, and the full list
is ``runs/power_2_0_ungated_banks.csv``.

===============  ===================================  =========  ====  ===============  ======  =============
module           signal                               clock      bits  registers found  mW      clock pins mW
===============  ===================================  =========  ====  ===============  ======  =============
cme_scatter      u_scatter.epoch                      core_root  32    32               0.0470  0.0470
cme_apb_regs     u_apb_regs.config_outstanding_limit  core_root  8     8                0.0162  0.0159
cme_apb_regs     u_apb_regs.attr_blocking             dut_root   32    32               0.0161  0.0161
cme_apb_regs     u_apb_regs.attr_result               dut_root   32    32               0.0160  0.0159
cme_scatter      u_scatter.flush_tag_q                core_root  8     8                0.0117  0.0117
cme_return_port  u_return_port.fetch_ptr              dut_root   24    24               0.0112  0.0109
cme_apb_regs     u_apb_regs.attr_transfer             apb_root   64    64               0.0078  0.0077
cme_bank_ctrl    u_bank_ctrl.beat_q                   core_root  4     4                0.0078  0.0056
total                                                            374   374              0.197   0.188
===============  ===================================  =========  ====  ===============  ======  =============

Idle
----

The idle figure comes from a gate-level simulation of the routed netlist with the project's cell models
and macro models, as the reset check and scan flush simulate it, and a harness of its own
(``scripts/power_idle_tb.sv``). ``core_clk`` runs at 833.3 ps, ``host_clk`` at 1.0 ns, ``dut_clk`` at 2.0 ns
and ``apb_clk`` at 10 ns, ``scan_clk`` is held low, ``test_mode`` and ``scan_en`` are 0, every valid and
select input is low and every ready input high. The resets are held for 60 ns and released, and after 240
ns more a VCD of 2.5 us is written. The harness fails if a control output is unknown at that point or if
any output valid rises in the window, and neither happened. The power session reads the VCD with
``read_vcd`` (all 259,765 pins annotated) on the same libraries and TT parasitics. It declares the four
clocks as propagated clocks, since the VCD reader needs clocks, and the sign-off's session has none.

In the window only the clock nets toggle (385 of the 58,563 nets of the netlist) and none of the 330 gates
passes a pulse.

=====================================  ==================
group                                  mW
=====================================  ==================
clock buffers and muxes                5.950
clock gates                            0.417
combinational logic                    0.051
hold buffers                           0.000
macros                                 42.972
registers                              5.303
spare and tie cells                    0.000
locked macro adder                     20.400
total                                  75.094
of which internal, switching, leakage  49.747 3.252 1.696
=====================================  ==================

Idle is 75.09 mW, 93 % of the workload's 80.52 mW. The macros draw more than in the workload since
``dut_clk`` runs at its full 2.0 ns here, which adds 0.49 mW on the two register files' read clocks.

Leakage by threshold voltage
----------------------------

Leakage takes the same workload activity at both corners, since the kit's tables depend on the pins'
states. The FF session reads the ``_FF_`` libraries and the FF parasitics. The kit's FF corner is 0.77 V at
0 °C and its TT corner 0.7 V at 25 °C, so the cells leak less at FF than at TT. The macros' Liberty has one
corner, the same figure in both columns.

=================  =====  ======  ======
threshold voltage  cells  TT mW   FF mW
=================  =====  ======  ======
RVT                50505  0.0087  0.0060
LVT                3916   0.0044  0.0023
SLVT               4398   0.1226  0.0768
macros             12     1.5468  1.5468
total              58831  1.6825  1.6319
=================  =====  ======  ======

Causes by milliwatts
--------------------

====  ================================================================  ===========  ======  ===========================================================================
rank  cause                                                             mW at stake  of mW   lever
====  ================================================================  ===========  ======  ===========================================================================
1     macro clock pins toggling with the macro's enable low             34.907       40.902  a clock gate on each macro's clock, enabled by its ce_in, wen_in or ren_in
2     free-running clock tree buffers and muxes                         5.769        6.174   gates nearer the root for held banks, fewer and smaller leaf buffers
3     flop clock pins in ungated registers, cycles that keep the value  5.028        5.225   clock gates on the banks that hold, first in u_tracker, u_scatter, u_packer
4     macro leakage                                                     1.547        1.547   none in the design; the macros' own figure
5     hold buffers                                                      0.476        0.476   hold repair with fewer buffers, useful skew
6     clock buffers behind clock gates                                  0.405        0.405   already gated; smaller buffers only
7     SLVT leakage                                                      0.123        0.123   LVT or RVT cells where the slack allows; 0.077 mW at FF
====  ================================================================  ===========  ======  ===========================================================================

The macro clock pins lead by far. A gate in front of each macro's clock pin enabled by its ``ce_in`` (or
``wen_in`` and ``ren_in``) would remove up to 34.9 mW, less the gates' own power. The free-running part of
the clock tree (5.77 mW) and the ungated flops' clock pins (5.03 mW in cycles that keep the value) come
next, and both shrink together when the held banks of ``u_tracker`` (2.74 mW of ungated clock pins and 2.81
mW of clock tree) and ``u_scatter`` (1.21 mW and 0.65 mW) move behind gates. Macro leakage (1.55 mW) is the
macros' own, and hold buffers (0.48 mW) and SLVT leakage (0.12 mW) are small. The locked adder (20.40 mW)
is fixed by the limits and no lever of the design reaches it.

Commands
--------

The sessions ran by hand with the same environment that ``mk/power.mk`` sets, in ``build/power20``::

    make power-rtl-flops         # the RTL of release 2.0 from the releases' tree (commit 09ff593)
    make power-sessions          # TT table and clock-pin pass, FF table
    make power-idle              # idle simulation, VCD, TT session
    make power-breakdown         # tables and the CSVs under runs/
    make power-breakdown-fails

``power-rtl-flops``, ``power-breakdown`` and ``power-breakdown-fails`` ran as make targets (with
``-f mk/power.mk BUILD=build``). The fails target saw the script stop on a table whose flops were raised by
half (84.495 mW, +4.94 % from ``power_mw``) and on a table without its leakage column. ``power-sessions``
and ``power-idle`` were checked with a dry run only, and their steps ran by hand. The TT clock-pin pass ran
in a session of its own (``POWER_SPLIT=only``). A first pass that read each pin's activity after setting
the previous one was stopped after 10 minutes, since every read propagated the activity of the whole
design again. The script now reads all duties before the first change.

Not checked
-----------

The simulation is zero-delay, as in the reset check, so the idle VCD holds no glitches. The idle session
has clocks declared where the sign-off's has none, and its macro and leakage figures agree with the
workload's where they should. No idle run at the workload's ``dut_clk`` rate was made. The enabled share
of a gate and the held share of a register are measured over the one workload of run ``signoff_2_0``.

Generated files
---------------

Each CSV under ``runs/`` begins with a line that names ``scripts/power_breakdown.py`` and the run.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``power_2_0_groups.csv``, ``power_2_0_kinds.csv``, ``power_2_0_units.csv``
     - the three tables above
   * - ``power_2_0_gating.csv``, ``power_2_0_clock_gates.csv``
     - gating by unit, and each gate with its registers, enabled share and ``ENA`` duty
   * - ``power_2_0_ungated_registers.csv``, ``power_2_0_ungated_banks.csv``
     - ungated registers by signal, and the RTL's ungated enable flops
   * - ``power_2_0_macros.csv``, ``power_2_0_leakage.csv``, ``power_2_0_idle.csv``, ``power_2_0_causes.csv``
     - macros, leakage, idle and causes
