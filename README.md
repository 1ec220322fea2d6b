# Bengbu-CME call marshaling engine

`cme_engine` is the imported-function call marshaling engine of a co-emulation host interface chip. It takes calls from four call-site ports of an emulated design, stages their arguments in eight SRAM banks, sends them to host software as a 128-bit AXI4-Stream, takes the answers on a second stream and presents the results on four return ports. A blocking call stops the design clock until its result is ready. The block is built flat in ASAP7 with 32 threads, about 59,000 placed cells and 12 SRAM macros, and is taken from RTL to GDS in three modes (func, shift, capture). It carries clusters of spare cells and a revision byte set by tie cells, so that a fix after tape-out can be made on the metal masks alone.

The sources build **release 3.1**, the compact derivative of the 1.2 GHz grade (`core_clk` at 833.3 ps, each macro clock behind a clock gate) on a die of 142.992 x 214.488 um, 80 % of the outline fixed at RTL freeze, with the RTL mends of seven faults seen at the ports of release 3.0, and `make`'s targets build it. **Release 3.0** (the same die without the mends) and **release 2.1** (the grade on the frozen outline) were signed off from commit c42238b, and **release 2.0** (the grade without the macro clock gates) and **release 1.2** (the 1.0625 GHz part, `core_clk` at 941.1 ps) from commit 09ff593. Each is built from its commit's own sources by targets of its own. Every clock other than `core_clk`, every port budget and every bar is the same in all of them.

![floorplan of the routed layout of release 3.1](doc/layout_3_1.png)

*Floorplan of the routed layout of release 3.1 on its die of 142.992 x 214.488 um: the twelve macros by function, with a bar on their pin edge, the standard-cell density, the 68 spare clusters (green), the revision tie cells (black), the pins of each interface on their side, and a magnified strip of M7 tracks with the reserved ones in red. Drawn from the routed DEF by `make picture` (scripts/layout_picture.py). The pictures of releases 3.0, 2.1, 2.0 and 1.2 are [doc/layout_3_0.png](doc/layout_3_0.png), [doc/layout_2_1.png](doc/layout_2_1.png), [doc/layout_1200.png](doc/layout_1200.png) and [doc/layout_final.png](doc/layout_final.png).*

## Releases

**Release 3.1** is release 3.0's part built from RTL that mends seven faults seen at release 3.0's ports (run record [RTL change after freeze: faults seen at the ports of release 3.0](runs/rtl_change_port_faults.rst)): a call cut by a dut reset no longer lends its first word to the site's next call, the attribute copy waits for the dut end's reset after an APB or dut reset while `dut_clk` is stopped, the epoch has no reset, so answers to calls from before a reset of all four domains are dropped, `rpN_error` and `m_axis_call_tlast` fall with their valid, the dut-side counts read 0 after a power-on with `dut_clk` idle, the host link waits for a host reset inside a core reset, and two RTL assertions no longer fail where nothing is wrong. The testbench has a case against each fault, which fails on release 3.0's RTL and passes on release 3.1's, and `make stop-rules` fails on any RTL assertion failure. The layout was made anew by release 3.0's flow on its die, with an ECO-stage guard list of its own, written from the coupling estimate of its first layout (run record [Release 3.1](runs/release_3_1.rst)). It is signed off: `signoff run signoff/cme_engine_3_1.toml` on commit e0a63b5 ended with SIGNOFF PASS (30 checks passed, the record compared 20 of 20; frozen, antenna, rebuilt and levels not applicable; run `signoff_3_1b`), with setup +42.2 ps, hold +8.9 ps, IR 1.85 %, utilization 63.17 %, and every project check passed on the same layout (`make signoff-own`). The release run in a clean clone beside the locked limits (run `release_3_1`) also ended with SIGNOFF PASS, with the 11 faults caught, and that clone rebuilt `final.def` equal to the committed SHA-256. The coupling estimate on every hold end finds none short. Three bars are missed and listed in `signoff/pending`: the workload's power, 46.54 mW, above release 2.1's 45.48 mW; the macro clock lead, 17.0 ps at FF; and the DRC window coverage, 66 of 330 windows.

**Release 3.0** is release 2.1's design on a die of 142.992 x 214.488 um (30,670 um2), 80 % of the outline fixed at RTL freeze, for a tighter chip floorplan, with the same RTL, macros, constraints and the grade's locked limits without the outline goal (`signoff/cme_engine_compact.limits.toml`, included by `signoff/cme_engine_3_0.toml`). The floorplan keeps the data flow's sides and sizes each strip from release 2.1's placed area (plan, section Compact derivative). The first layout left 375 rail faults where rows began under an M9 strap's via column; the second, with the east bank column one grid step west, routed clean with no overflow at global route (run record [Release 3.0](runs/release_3_0.rst), congestion map doc/congestion_3_0.png). It is signed off: `make signoff RECORD=1` ended with SIGNOFF PASS (29 checks passed; run `signoff_3_0`), with setup +41.7 ps, hold +10.4 ps, IR 2.36 %, utilization 62.99 %. It is built from commit c42238b (`make rebuild-3.0`). Its missed bars stand in `signoff/pending`: the workload's power, 46.14 mW, is 0.66 mW above release 2.1's, all of it in 100 more clock buffers, and the coupling estimate on every hold end finds 186 ends short by up to 16.3 ps, because its ECO stage kept release 2.1's guard list. Its release run in a clean clone, its rebuild of `final.def` and DRC draws beyond the default were not run.

**Release 2.1** is release 2.0's grade with its power brought from 80.52 mW to 45.48 mW in the sign-off workload, below release 1.2's 76.43 mW. A breakdown of release 2.0's power from its own sign-off run (run record [Power breakdown of release 2.0](runs/power_breakdown_2_0.rst)) put 40.9 mW on the macros' clock pins, 34.9 mW of it in cycles in which the macro was not enabled, because each macro clock ran free. The one RTL change of the release gates each macro clock pin by its port's access (run record [RTL change after freeze: macro clock gates](runs/rtl_change_macro_clock_gates.rst)). The outline, macros, pins, reserved M7 tracks, supply grid, spare clusters and constraints are release 2.0's, and the layout was made anew by the same flow, with two changes: a lockup latch never raises a clock leaf over the fanout limit, and the ECO stage guards three hold ends against the estimated coupling delay (run record [Release 2.1](runs/release_2_1.rst)). It is signed off: `make signoff RECORD=1` on commit f3aa063 ended with SIGNOFF PASS (29 checks passed; frozen, antenna, rebuilt, levels and record not applicable) and every project check passed (run `signoff_2_1`); the release run, `signoff run signoff/cme_engine_2_1.toml --release` in a clean clone beside the locked limits, also ended with SIGNOFF PASS: 30 checks passed, the locked files compared, the 11 faults caught and the record within tolerance (20 of 20), with the same figures, and every project check passed in the same clone (run `release_2_1`, excerpt runs/release_2_1_release_report.txt). The clean clone rebuilt `final.def` equal to the committed SHA-256. `.ci/run` passed in a clean clone of f6b8857 with an empty HOME (1283 s).

**Release 2.0** is the 1.2 GHz grade laid out in full from release 1.2's RTL, signed off by `make signoff RECORD=1` on commit 8ed7fe5 (run `signoff_2_0`) and by the release run `release_2_0` in a clean clone of 2847455: SIGNOFF PASS, setup +36.0 ps, hold +4.6 ps, 80.52 mW (run record [Release 2.0](runs/release_2_0.rst)).

**Release 1.2** is release 1.1's layout with a metal-only functional change (STATUS bit 3 shows `stop_ack`, ID reads 0x434D4502), signed off by run `signoff_1_2` on commit 6af3e62 and release runs `release_1_2` and `release_1_2b`, and again with release 2.0's sources by run `signoff_1_2c` on 5635f77: SIGNOFF PASS, setup +70.7 ps, hold +17.2 ps, 76.43 mW (run record [Release 1.2](runs/release_1_2.rst)).

How each release is rebuilt from a clean clone and signed off:

| release | sources | rebuild | sign-off |
|---|---|---|---|
| 3.1, release 3.0 with the RTL mends | this commit | `make layout` (synthesis and the flow's stages into `build/r31/flow`), `make views`, `make handoff`; `make check-final-def` compares `final.def` with `eco/release_3_1_final_def.sha256`, and `make rebuild-3.1` the stage DEFs with the archive's | `make signoff` |
| 3.0, compact derivative of release 2.1 | commit c42238b | `make rebuild-3.0`: the commit's sources unpacked beside the project (`../cme-release-3.0`), its own `make layout`, then the stage DEFs against the archive's | `make signoff-3.0` |
| 2.1, 1.2 GHz grade with gated macro clocks | commit c42238b | `make rebuild-2.1`: the same tree with `PART=2.1` | `make signoff-2.1` |
| 2.0, 1.2 GHz grade | commit 09ff593 | `make rebuild-2.0`: the commit's sources unpacked beside the project (`../cme-release-2.0`), its own `make layout PART=2.0`, then `final.def` and the synthesised netlist against `eco/releases.sha256` | `make signoff-2.0` |
| 1.2, 1.0625 GHz | commit 09ff593 | `make rebuild-1.2`: the same tree with `PART=1.2`, which builds release 1.1's base from commit 1a1ca86, requires its `final.def` to equal release 1.1's and applies the metal-only change `eco/stop_ack_status.txt`; then `final.def` and the netlist against `eco/releases.sha256` | `make signoff-1.2` |
| 1.1 | commit 1a1ca86 | `git checkout 1a1ca86`, then `make final gds views` | its own `make signoff` |
| 1.0 | commit 8c5d5e2 | `git checkout 8c5d5e2`, then `make final gds views` (its layout of commit 212f68b; no spare cells, the revision byte is constant logic) | its own `make signoff` |

On this machine releases 2.0 and 1.2 do not rebuild bit for bit, although their inputs and the tools' versions are unchanged: see Open.

## Targets and results

Release 3.1's figures come from the sign-off runs on its layout of commit 9e74f7f (`build/r31/flow`, `final.def` SHA-256 0faba996...): `make signoff RECORD=1` on commit 9476f58 (run `signoff_3_1`) and `signoff run signoff/cme_engine_3_1.toml` on commit e0a63b5 (run `signoff_3_1b`, SIGNOFF PASS with the same figures) and on commit 532cabd with the GDS written without timestamps (run `signoff_3_1c`, `final.gds` SHA-256 f3d3b0e7..., SIGNOFF PASS, 30 passed, record 20 of 20, the same figures; excerpt runs/signoff_3_1c_report.txt), with the project's checks run after the first, `make congestion-map` and `make coupling-hold`. Release 3.0's figures come from `make signoff RECORD=1` on the layout of commit 75567e7 (run `signoff_3_0`, layout of run 2 in `build/r30/flow`, `final.def` SHA-256 eed4866f...) and the project's checks run beside it on the same layout, with `make power-breakdown POWER_RELEASE=3.0` and `make congestion-map`. Release 2.1's figures come from `make signoff RECORD=1` at commit f3aa063 (run `signoff_2_1`, layout of run 5 in `build/r21/flow`, `final.def` SHA-256 a39389d1...), release 2.0's from run `signoff_2_0` at commit 8ed7fe5, and release 1.2's from run `signoff_1_2` at commit 6af3e62. The sign-off figures are in runs/signoff.csv (`cme_engine_2_1`, `cme_engine_1200`, `cme_engine`), and the other rows name their run. Timing is extracted, with 5 % OCV and the specification's uncertainty, in every mode.

| target (the specification's) | release 3.1 (833.3 ps) | release 3.0 (833.3 ps) | release 2.1 (833.3 ps) | release 2.0 (833.3 ps) | release 1.2 (941.1 ps) | run |
|---|---|---|---|---|---|---|
| power of the workload, at most 76.43 mW for release 2.1 | 46.54 mW, 0.40 mW above release 3.0 and 1.06 mW above release 2.1, listed open | 46.14 mW (idle 34.13 mW), 0.66 mW above release 2.1, listed open | 45.48 mW (idle 33.42 mW) | 80.52 mW (idle 75.09 mW) | 76.43 mW | sign-off `power` (TT, run `workload`); `make power-breakdown` |
| outbound throughput, one beat per host cycle (goal 1000 per 1000 cycles) | 1000 | 1000 | 1000 | 1000 | 1000 | sign-off `bench`, run `workload` |
| blocking call raises `stop_req` within 3 `dut_clk` cycles | 2 cycles | 2 cycles | 2 cycles | 2 cycles | 2 cycles | sign-off `bench`, run `stop` |
| about 50,000 placed cells | 59,147 placed, 48,302 after synthesis | 58,939 placed, 48,612 after synthesis | 59,861 placed (without taps and fill), 48,612 after synthesis | 58,819, 48,420 | 60,459, 48,428 | sign-off `placement`, `size` |
| outline 3:2, 50 % utilization, fixed at RTL freeze | die 142.992 x 214.488 um (30,670 um2, target at most 30,700), 63.17 % | die 142.992 x 214.488 um (30,670 um2, target at most 30,700), 62.99 % | die 159.948 x 239.922 um, 50.35 % | the same die, 50.19 % | the same die, 50.64 % | sign-off `goals`, `make metrics` |
| setup and hold in func, shift and capture at SS, TT and FF | setup +42.2 ps (func SS), hold +8.9 ps (FF), 69 of 69 items | setup +41.7 ps, hold +10.4 ps, 69 of 69 items | setup +45.2 ps (func SS), hold +10.9 ps (FF), 69 of 69 items | +36.0 ps, +4.6 ps, 69 of 69 | +70.7 ps, +17.2 ps, 69 of 69 | sign-off `slack` |
| hold buffers at most 8 % of standard-cell area | 3,263 buffers, 2.38 % | 3,152 buffers, 2.29 % | 3,420 buffers, 2.49 % | 2,902, 2.10 % | 4,517, 3.15 % | `make metrics`, `make hold-breakdown` |
| clock insertion about 250 ps at TT, within 350 ps at SS | core_clk mean 214.8 ps at TT, latest register 286.5 ps at SS | core_clk mean 215.6 ps at TT, latest register 299.9 ps at SS | core_clk mean 219.9 ps at TT, latest register 295.8 ps at SS | 210.4 ps, 292.9 ps | 224.0 ps, 307.0 ps | `make metrics` (clock table) |
| skew within 80 ps in the core, host and dut domains | 23.3, 18.2, 17.4 ps at SS | 43.0, 24.1, 18.7 ps at SS | 33.1, 33.6, 25.5 ps at SS | 41.0, 21.8, 18.9 ps | 38.2, 32.1, 23.2 ps | `make metrics` (clock table) |
| macro clock pins about 30 ps ahead of the flops | 25.2 to 38.8 ps at SS, 17.0 to 26.8 ps at FF | 8.7 to 34.3 ps at SS, 8.2 to 24.6 ps at FF | 18.9 to 37.4 ps at SS, 12.8 to 27.4 ps at FF | 11.2 to 32.1 ps, 4.6 to 23.3 ps | 17.0 to 40.5 ps, 9.0 ps at FF at the least | `make metrics` |
| SLVT at most 25 % of cells | 4.70 % | 4.69 % | 3.71 % | 7.48 % | 5.05 % | `make metrics` (SLVT table) |
| port budgets of the specification | met in every mode | met in every mode | met in every mode | met in every mode | met in every mode | sign-off `sdc`, `constrained` |
| static IR drop at most 3 % per rail | 1.85 % VDD (12.9 mV), 1.52 % VSS (10.7 mV) | 2.36 % VDD (16.5 mV), 1.22 % VSS (8.5 mV) | 1.27 % VDD (8.9 mV), 1.82 % VSS (12.7 mV) | 2.12 % VDD, 2.08 % VSS | 1.91 % | sign-off `ir` |
| routing on M1 to M7, supply on M8 and M9, every third M7 track kept for the top | 0 router violations; 745 of 2,234 M7 tracks reserved; a small top routed across the abstract | 0 router violations; 745 of 2,234 M7 tracks reserved; a small top routed across the abstract | 0 router violations; 833 of 2,499 M7 tracks reserved; a small top routed across the abstract | the same | the same | sign-off `routing`, `make check-abstract`, `make check-abstract-route` |
| DRC, LVS, antennas | 0 markers beyond stock in the default draw and seeds 1 to 26, together 279 of 330 windows (84.5 %); LVS pass | 0 markers beyond stock in the default draw (66 of 330 windows); LVS pass; no seeded draws | 0 markers beyond stock; the default draw and seeds 1 to 8 together 242 of 384 windows (63 %); LVS pass; no antenna rules in the kit | 0 beyond stock in five draws, 208 of 384 windows | default draw | sign-off `drc`, `lvs`, `antenna`, `make drc-draws drc-windows` |
| bench catches 85 % of mutants, 70 % in control logic | 26 of 30, control 20 of 20 | 27 of 30, control 20 of 20 | default draw 27 of 30 (90 %), control 20 of 20 | 27 of 30, 20 of 20 | 28 of 30, 20 of 20 | sign-off `mutants` |
| line and branch coverage at least 90 % | 100 %, 100 % | 100 %, 100 % | 100 %, 100 % | 100 %, 100 % | 100 %, 100 % | sign-off `coverage` |
| every scan chain shifts a pattern unchanged | 16 of 16 chains, 18,934 flops, 3 lockup latches (scan flush PASS) | 16 of 16 chains (scan flush PASS) | 16 of 16 chains, 18,928 flops, 3 lockup latches | 16 of 16 chains, 18,928 flops | 16 of 16, 18,926 flops | `make scan-chains scan-flush` |
| no control output unknown after reset | none on the RTL or on `final.v` | none on the RTL or on `final.v` | none on the RTL or on `final.v` | none | none | `make reset-check`, `make reset-check-netlist` |
| ID and STATUS reads | ID 0x434D4502 and every STATUS check on `final.v` | ID 0x434D4502 and every STATUS bit 3 check on `final.v` | ID 0x434D4502 and every STATUS bit 3 check (61) on `final.v` | ID 0x434D4502 and every STATUS bit 3 check on `final.v` | the same on the ECO netlist | `make id-read status-read` |
| placed netlist equal to the RTL | EQUIVALENT | EQUIVALENT | EQUIVALENT | EQUIVALENT | (ECO netlist: both jobs EQUIVALENT) | `make equivalence` |
| timing models of the three modes at SS, TT and FF agree with flat timing | 66 port-group slacks within the limit, the largest difference 5.39 ps | 66 port-group slacks within the limit | 66 port-group slacks within 2.56 ps | 66 port-group slacks within 2.59 ps | within 5.75 ps | `make check-models` |
| spare cells within reach, 1 to 2 % of standard-cell area, kept through repair | 68 clusters of 17 cells, 150.7 um2 (1.34 %), farthest point 19.6 um of 22 um | 68 clusters of 17 cells, 150.7 um2 (1.34 %), farthest point 19.6 um of 22 um | 84 clusters of 17 cells, 186.2 um2 (1.65 %), farthest point 21.8 um of the 22 um reach | 84 clusters of 17 cells, 186.2 um2 (1.66 %), farthest point 21.8 um of the 22 um reach | 64 clusters, 141.8 um2 (1.24 %), 24.5 um of 25 um | `make check-spares`, `make spare-reach` |
| hold ends against their estimated coupling delay (the project's bound, no crosstalk analysis) | every end of each mode estimated: none short, the least by 0.16 ps (45 ends guarded by the ECO stage) | every end of each mode estimated: 186 ends short, by up to 16.29 ps, listed open (release 2.1 on every end: one short by 0.79 ps) | every one of the 400 worst ends of each mode covers its delta, the least by 0.67 ps; largest delta 14.36 ps | 14 of the 50 worst ends of each mode short, by up to 12.1 ps | not estimated | `make coupling-hold` |
| synchronizers into `core_clk` | not measured again | not measured again | not measured again (the same synchronizers and period as release 2.0) | at least 643.2 ps to resolve at SS; no MTBF, since the kit gives no metastability data | at least 674.3 ps | `make sync-resolution` |

Worst hold slack by corner and mode, from `make metrics` in the same runs (ps):

| corner | mode | release 3.1 | worst endpoint of release 3.1 (clock) | release 2.1 | release 2.0 | release 1.2 |
|---|---|---|---|---|---|---|
| SS | func | 30.1 | `u_packer.lane_q[3][79]$_DFF_P_/SI` (core_clk) | 34.1 | 27.8 | 46.2 |
| SS | shift | 30.1 | `u_packer.lane_q[3][79]$_DFF_P_/SI` (scan_clk) | 34.1 | 22.1 | 46.2 |
| SS | capture | 30.1 | `u_packer.lane_q[3][79]$_DFF_P_/SI` (scan_clk) | 34.1 | 22.1 | 46.2 |
| TT | func | 17.4 | `u_packer.lane_q[3][79]$_DFF_P_/SI` (core_clk) | 21.0 | 17.2 | 28.2 |
| TT | shift | 17.4 | `u_packer.lane_q[3][79]$_DFF_P_/SI` (scan_clk) | 21.0 | 11.4 | 28.2 |
| TT | capture | 17.4 | `u_packer.lane_q[3][79]$_DFF_P_/SI` (scan_clk) | 21.0 | 11.4 | 28.2 |
| FF | func | 9.4 | `u_return_port.g_site[3].g_record[6].value[3]$_DFF_P_/SI` (dut_clk) | 11.6 | 7.8 | 17.5 |
| FF | shift | 9.4 | `u_return_port.g_site[3].g_record[6].value[3]$_DFF_P_/SI` (scan_clk) | 10.6 | 5.5 | 17.5 |
| FF | capture | 9.4 | `u_return_port.g_site[3].g_record[6].value[3]$_DFF_P_/SI` (scan_clk) | 10.6 | 5.5 | 17.5 |

The two hold figures come from two timers. The sign-off's figure is OpenROAD's timer, in one session for each mode and corner, on the sign-off's own extraction of `final.def`, with the resistance of each via cut. The rows above are the router's timer (`make metrics`), on the flow's SPEF, which has no via resistances. The run record [Output hold at rp0_data[31]: hold table and sign-off](runs/rp0_hold_trace.rst) traces how the two differ at output ports.

## Status

Closed: the specification, interface and review table (R1 to R10, and the STATUS bit 3 cases B1 and B2), the protocol models, the reference model, the RTL (frozen, with four recorded changes), the bench with mutants of nine draws, coverage, the stop-request rules and the fault entries of the high review findings, the constraints of the three modes with a fanout limit, the layout on the frozen outline from synthesis to GDS with scan chains, clock trees, routing and an ECO stage, the spare clusters and revision tie cells with their check, the metal-only ECO stage with its base-layer check, layer range, mask record and list-aware spare check, release 1.2's metal-only change with its three-step rebuild, the equivalence checker's answer on the ECO netlist, the trace of the output hold difference at `rp0_data[31]` and of the trial's frozen cell figures (run record Frozen cell figures of the revision trial), the hand-off views of release 1.2: GDS, an abstract with the reserved M7 tracks open, a timing model per mode and corner, netlist, SPEF and a stand-alone SDC per mode, collected by `make handoff`; and release 2.0, the 1.2 GHz grade: constraints with the period from one variable, its layout from synthesis to GDS with the grade's spare spacing, its sign-off and every project check, its hand-off views (`make handoff` into `build/g1200/handoff`), the committed SHA-256 of its `final.def` rebuilt equal in a clean clone, and the path classes, synchronizer resolution, macro slack, hold breakdown against release 1.2 and DRC window draws of its run record. and release 2.1: the breakdown of release 2.0's power by group, kind and unit with clock gating as laid out, an idle figure, leakage by threshold voltage and the causes ranked; the macro clock gates with the locked bench, mutants, coverage and equivalence on the changed RTL; its layout from synthesis to GDS; the trace of the grade's hold margin against release 1.1's base and the coupling estimate with its guard in the ECO stage; its sign-off and every project check; its hand-off views (`make handoff` into `build/r21/handoff`); the committed SHA-256 of its `final.def`, rebuilt equal in a clean clone; and releases 2.0 and 1.2 built from their own commit; and release 3.0: the compact floorplan designed from the data flow, its layout from synthesis to GDS with no overflow at global route, its full sign-off, every project check but the coupling estimate, its power breakdown, the congestion map by layer, and the window count of the DRC draws and the coupling estimate on every hold end, each with its bad inputs. And release 3.1: the seven RTL mends with a bench case against each, which failed on release 3.0's RTL and passes on the mended one, the stop-request rules failing on any RTL assertion, the layout from synthesis to GDS with its own coupling guard, its full sign-off and every project check. `signoff/pending` lists each miss of releases 3.1 and 3.0 with its figure, under keys of the project's own. The run records [Release 1.2](runs/release_1_2.rst), [RTL change after freeze: stop_ack in STATUS](runs/rtl_change_stop_ack.rst), [Release 1.1](runs/release_1_1.rst), [Layout on the frozen outline](runs/outline_move.rst) and [Release 1.0](runs/release_1_0.rst) give the last runs' figures and what was fixed on the way.

Open, or judged only in part:

- The workload's power of release 3.1 is 46.54 mW and that of release 3.0 46.14 mW, above release 2.1's 45.48 mW, the bar that release 3.0 took on (`signoff/pending`, rows `power-3.1` and `release-3.0-power`). `make power-breakdown POWER_RELEASE=3.0` put 0.65 mW of release 3.0's excess in the clock tree, 992 buffers against 892 (runs/power_3_0_groups.csv); `make power-breakdown POWER_RELEASE=3.1` puts release 3.1's clock buffers and muxes at 7.13 mW, 1,050 cells, against release 3.0's 6.69 mW, 992 cells, which is more than its whole rise of 0.40 mW (runs/power_3_1_groups.csv). Why the tree builder needs more buffers on the denser core was not traced, and no idle run was made for release 3.1.
- Coupling on hold: on release 3.1, whose ECO stage guards the 45 ends that its first layout's estimate found short, the estimate on every hold end of each mode (118,587 ends) finds none short, the least margin 0.16 ps (`u_tracker.g_thread[17].g_entry[1].stored[8]$_DFF_P_/SI`, shift). Release 3.0's ECO stage kept release 2.1's guard list, and its estimate on every hold end found 186 ends short, the worst by 16.29 ps (`signoff/pending`, row `release-3.0-coupling-hold`). On release 2.1 the estimate on every end (run record Coupling on hold at every end of release 2.1) finds one SI end short by 0.36 ps in func and 0.79 ps in shift and capture. The estimate is an upper bound, with every aggressor switching at once, and the project has no crosstalk analysis.
- Release 3.0 has no release run, no clean-clone rebuild and no hand-off views. For release 3.1 a clean clone of 4dd8bef beside the locked limits rebuilt `final.def` and every stage DEF equal to the committed and archived ones (`make synth layout views`, 2026-12-25); its release run there, `signoff run signoff/cme_engine_3_1.toml --release` (run `release_3_1`), ended with SIGNOFF PASS: 30 checks passed, the locked files compared, the 11 faults caught and the record within tolerance (20 of 20), with the same figures (excerpt runs/release_3_1_release_report.txt). `make signoff-own` was not run in that clone. `make handoff` ran in this tree on commit a40a10c (2026-12-25): it wrote the nine timing views, the three constraint files and the abstract from the archived `final.def` twice, the second time after the DEF's date alone had changed, with the same SHA-256 each time, and copied them with the GDS, netlist and SPEF (list in runs/handoff_3_1_files.txt). `final.gds` is now written without timestamps and pinned (`eco/release_3_1_final_gds.sha256`, checked by `make check-final-def`); the GDS that runs `signoff_3_1b`, `release_3_1` and `drc_draws_3_1` checked was written with them and was not kept, and run `signoff_3_1c` signed off the undated one. `.ci/run` passed in a clean clone of 532cabd with an empty HOME (959 s); the commits after it change documents and run records only.
- DRC window coverage of release 3.1 is 279 of the die's 330 windows (84.5 %), short of the 90 % asked for (`signoff/pending`, row `drc-windows-3.1`): the default draw and seeds 1 to 26 each passed with no marker beyond stock. `make drc-draws-until`'s rule stopped after seed 18 at 272 windows (82.4 %), when five draws in a row had each added fewer than five; seeds 19 to 26, already started, added 7. Of the 51 windows left out, 34 lie over a macro (32 with no standard cell), 13 on the die's edge and 4 in the core with at most 4 % standard cells (run record [DRC window coverage of release 3.1](runs/drc_coverage_3_1.rst), with the list). The count now lays the die's windows as the draws do, split evenly (9.533 um by 9.750 um on this die); before, it stopped on release 3.0's draws. Release 3.0 has the default draw alone (66 windows).
- Release 3.1's macro clock pins lead the flops by 25.2 ps at the least at SS and 17.0 ps at FF, and release 3.0's by 8.7 ps and 8.2 ps, under the planned 30 ps; hold is met at every macro input.
- tool: the sign-off's mutant draws cannot be directed at lines, and none of the 450 mutants of nine draws lies on the new RTL lines of release 1.2 (STATUS bit 3, `u_stop_ack_sync`, the revision). Tried again with sign-off 1.6d on 2026-12-24, and on 2026-12-25 with the same version: its help (`signoff help function`, Mutants) offers `[[mutants.keep]]`, which keeps a module free of mutants, and `--seed`, and nothing that directs a draw. The three RTL copies of `make status-read-fails` stand in, and each fails the bench. Release 2.1's default draw reached its new lines once (mutant 19, caught). No pending row is kept, because no sign-off item fails.
- Review finding R1 has no fault entry: with its fix removed no port changes, because a call's last word is always in its bank at least six core cycles before the drain can read it (runs/review_faults.rst). The other ten high findings and the stop-request rule each have one.
- Mutant survivors: on release 3.1's RTL the default draw leaves 5, 10, 12 and 26 (26 of 30 caught, the bar), of which 10, the power-on term asserted by a host and APB reset together, changes only what the interface leaves free (Verification plan, Mutants). On earlier RTL: two of the default draw, four, three and three of `--seed 1`, `--seed 2` and `--seed 4`, and 21 of `--seed 5` to `--seed 8`, each with its reason in the Verification plan; the four survivors of `--seed 3` are not analysed. `--seed 5` and `--seed 6` first caught 23 and 24 of 30, below the bar, and ten survivors of the four new draws were answered by new bench phases. Of those left, seed 5 3, seed 6 9 and seed 7 27 are forbidden changes that the bench does not reach, and ten more change the ports only in ways that the interface permits and the bench does not notice (Verification plan, Mutants). The bench's twelve runs now take 14.0 s of simulation, near the 15 s of the design file. Default mutant 12 and `--seed 4` mutant 16 are weaknesses: they move `csN_ready` one or two `dut_clk` edges earlier after a reset, which the interface does not fix. The bench's hold check of `rpN_data` and `rpN_header` between results is stricter than the interface.
- Case B1 of the design review: for up to six `apb_clk` edges after an APB reset inside a stop, STATUS bits 1 and 3 can read 0.
- The epoch register has no reset, so its value after power-on is free. The sign-off's gate-level runs start it from random values and from all ones; the project's four-state runs start it two-state from a drawn value and the rest of the design four-state (tools/README.rst), so no four-state run shows what an unknown epoch would do.
- The timing models cannot carry the latency-free bound on `stop_ack`, now to both its synchronizers; the top must apply it from the flat figure (Integration notes, Port budgets). The model check leaves `stop_ack` out for that reason.
- The signed-off `final.def` of releases 1.1 (base), 1.2, 2.0, 2.1, 3.0 and 3.1 are kept in `archive/`, compressed (8.2 to 8.7 MB each), with their SHA-256, stage sums and origin (archive/README.rst); this is the one place where the repository holds layout files, so that a metal-only ECO starts from the signed-off base, which the ECO stage now reads from there. `make rebuild-2.0`, `rebuild-1.2`, `rebuild-2.1` and `rebuild-3.0` compare a rebuild with the archive and name the first stage, section and layer that differ, and stage stamps record the host facts (mk/host.mk). In this session `make rebuild-2.0` and `make rebuild-1.2` gave files equal to the archive. Release 2.0's route gave the earlier one-via difference exactly under any one of three changes: transparent huge pages off for the process, AVX2 and FMA hidden from the C library, or the router's scripts interpreted. Which of these changed on the host that night is not known, and no trial reproduced release 1.1's base route of that night (run record Rebuild trace of release 2.0). Releases 2.0 and 1.2 do not rebuild bit for bit on this machine. With their own sources (commit 09ff593) and the same tool versions, `make rebuild-2.0` gave the same synthesised netlist, placement, clock trees and global routes (equal `cts.def` and `global_route.odb`), but a detailed route with one M2 via more (23 lines of `final.def`), twice, and the route stage run again in the clean clone of release 2.0's release run, which gave the signed-off route on 2026-12-23, gave the same new route. Release 1.1's base, built by `make rebuild-1.2`, differs from its routing stage on (261 lines of `route.def`), so `make check-base-def` stops release 1.2's rebuild. Routes repeat on one machine (release 2.1's clean clone rebuilt its `final.def` equal), so the router's result depends on something outside its inputs and version that changed between the sessions, probably the machine; this was not traced. The earlier difference of release 1.1's base in a clean clone was of the same kind. The committed SHA-256 stay as the signed-off files' (runs/runs.csv, rows `rebuild_2_0`, `rebuild_1_2`, `route_again_rel20`).
- Hold margin and coupling: the grade does not have twelve times as many ends near the hold margin as release 1.1's base (1.0 to 1.4 times after the clock trees and on global routes); the twelvefold count was what the router's capped first padding pass left, and why that pass spent its budget differently on the grade was not traced (run record Hold margin of the 1.2 GHz grade). The project has no crosstalk analysis. `make coupling-hold` estimates the coupling delay on the 400 worst hold ends of each mode as an upper bound (every aggressor switching at once, no timing windows); on release 2.0 14 ends of the 50 worst were short by up to 12.1 ps, and on release 2.1's second layout three of the 400 worst by up to 3.6 ps, which the ECO stage's guard now pads. On release 2.1's final layout every one of the 1,200 estimated ends keeps its delta, the least by 0.67 ps (run `signoff_2_1`). Ends beyond the 400 worst of each mode are not estimated.
- Release 2.0's macro clock pins lead the flops by 4.6 ps at the least at FF and 11.2 ps at SS, under the planned 30 ps; the macro paths' slack shows that less suffices. Release 2.1's macro clock pins lead by 18.9 to 37.4 ps at SS and 12.8 to 27.4 ps at FF, the lead now built at the gates beside the pins.
- No MTBF figure is given for the synchronizers into `core_clk`: the kit gives no metastability data. Release 2.0 leaves each at least 643.2 ps to resolve at SS (release 1.2 674.3 ps).
- The locked bench at the grade's period leaves default mutant 5 (the high free-tag search of macro 0) uncaught, which it catches at 0.9411 ns: the default draw gives 27 of 30 there (releases 2.0 and 2.1), against 28 at 1.0625 GHz (Verification plan, Mutants). The bench is locked, so this weakness is listed and not mended.
- The equivalence checker's strict run, which pairs registers by name and value, proves nothing on the ECO netlist, because the spare flops give their registers on QN; the verdict rests on its settled run, with the registers free.
- Stuck-at cost of the two unscanned flops is counted, not measured: at most 60 faults, 0.012 % of the netlist's, and no ATPG was run.
- Release 1.2's macro clock pins lead the flops by less than the planned 30 ps in places: 17.0 ps at SS and 9.0 ps at FF at the least (`make metrics`). Hold is met at every macro input in every corner, so the lead was not rebuilt.
- Why release 1.1's routing stage needed fewer scan-shift hold buffers than release 1.0's was not traced (run record Release 1.1).
- The spare reach assumes that a fix may add an eighth of the `core_clk` period at SS (117.6 ps for release 1.2, 104.2 ps for releases 2.0 and 2.1); a fix on a path with less slack needs more than a spare in reach.
- The sign-off's DRC runs on 77 of the die's 384 windows a draw; on releases 1.1 and 1.2 the default draw ran, on release 1.0 six draws, on release 2.0 five draws covering 208 windows (54 %), and on release 2.1 the default draw and ten more covering 259 windows (67.4 %), short of the 90 % asked for, counted by `make drc-windows` with each window's box taken from the sign-off's window GDS (run record [DRC window coverage of release 2.1](runs/drc_coverage_2_1.rst), with the 125 windows left out by location and by what lies there: 51 over a macro, 35 in the core, 33 on the die's edge, 6 in the bank channel). The draws favour windows with logic in them, and the last draws added 11 and 3. Release 3.0's draws (`make drc-draws-until`) were started beside its sign-off and are recorded in its run record. The macros have typical views only, so paths through them, their power and the IR drop are estimates; crosstalk and dynamic drop are not analysed.
- The Integration notes give the figures of releases 3.0 and 2.1, each naming its run, and those of release 3.1 that differ from release 3.0's; the figures of releases 1.0 to 2.0 are in their run records. Pin spacing and strap counts in the notes come from a measurement outside the project's targets.
- The scan flush and the reset check are zero-delay simulations; hold on the chains is judged by the sign-off's timing alone.
- Release 2.1's power work stopped at its first fix, which met the target by far. The next causes of the breakdown were not acted on: the free-running clock tree (5.8 mW on release 2.0), the clock pins of ungated registers in cycles that keep their value (5.0 mW, mostly `u_tracker` and `u_scatter`), the hold buffers (0.5 mW) and SLVT leakage (0.12 mW at TT). The largest class of hold buffers, input ports under the test-mode input delay, stays, because the specification does not state when the tester forces the inputs. The idle figure comes from a zero-delay simulation, so it holds no glitch power.
- Releases 2.0 and 1.2 keep their RTL and were not signed off again: their sources, commit 09ff593, did not change, and their sign-offs stand on runs `signoff_2_0`, `release_2_0` and `signoff_1_2c`.

## RTL freeze

The RTL is frozen from commit c0aa91c, which gated `rpN_error` and `m_axis_call_tlast` by their valid after the four-state reset check found them unknown. A later RTL change needs a reason from a report, a review or a failing test, and is recorded in `runs/`. Four changes were made since; release 2.0, the 1.2 GHz grade, met its period without one:

| commit | change | reason | run record |
|---|---|---|---|
| d66170e | each bit of the revision byte comes from a tie cell of its own (`cme_tie`); ID still read 0x434D4501 | the revision byte was constant logic that synthesis folded into the read mux, so no metal-only change could set a new revision | [RTL change after freeze: revision tie cells](runs/revision_cells.rst) |
| 183bd1e | STATUS bit 3 shows `stop_ack` through a two-flop `apb_clk` synchronizer, and the revision is 0x02 (ID 0x434D4502) | while a blocking call held the design clock, software could not tell a clock generator that never acknowledged from a host that had not answered; the change is built on release 1.1's metal as release 1.2 | [RTL change after freeze: stop_ack in STATUS](runs/rtl_change_stop_ack.rst) |
| 6953309 | each macro clock pin is driven through a clock gate enabled by its port's access (`chip_enable`, or the return buffers' `write_enable` and `read_enable`), in the memory wrappers; ID still reads 0x434D4502 | release 2.0's power breakdown put 34.9 of its 80.5 mW on the macros' clock pins in cycles without access, because each macro clock ran free; release 2.1 must run the workload at 76.43 mW at most | [RTL change after freeze: macro clock gates](runs/rtl_change_macro_clock_gates.rst) |
| fb10b9a, f18f69c | the packer abandons a call cut by a dut reset only after every pending lane of its entry has gone; the APB end of the attribute copy, and of the dut-side event counts after a power-on, waits until it has seen the dut end's reset released (two new `apb_clk` synchronizers); the epoch has no reset; `rpN_error` and `m_axis_call_tlast` are gated by their valid; a core reset still asserted during a host reset is owed from its last edge; `publish_one_step` and `gray_one_step` check a step only after an edge out of reset; ID still reads 0x434D4502 | seven faults of release 3.0 seen at its ports, three of which gave wrong data with no error: a cut call's first word sent as the next call's, an attribute copy completed against a stale acknowledge, and answers to calls from before a reset of all four domains taken as results of new calls | [RTL change after freeze: faults seen at the ports of release 3.0](runs/rtl_change_port_faults.rst) |

## Use

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: model tests, bench with mutants, coverage, the flow of release 3.1 through placement, equivalence, the early sign-off, the floorplan, spare and design checks and their bad inputs, the metrics' and the hold breakdown's bad inputs, the reset check, the ID and STATUS reads on the RTL and their bad inputs, the stop-request rules and their bad input |
| `make layout` | release 3.1's layout in `build/r31/flow`: synthesis at 833.3 ps and the flow's stages to the GDS |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final`, `gds` | the flow, each stage saving a database in `build/r31/flow`; a stage runs again only when the content of its inputs changes |
| `make views`, `make handoff` | the abstract, nine timing models (each mode and corner in a session of its own) and three stand-alone SDC files into `build/r31/flow/views`, and these with the GDS, netlist and SPEF collected in `build/r31/handoff` with a list of the files and the commit |
| `make congestion-map`, `congestion-map-fails` | the global route's use of each gcell by layer from the router's guides, as a table and the picture `doc/congestion_3_1.png`, and the map's bad inputs |
| `make signoff` | `make synth layout`, the full sign-off run of `signoff/cme_engine_3_1.toml`, then the project's own checks (`make signoff-own`): the committed `final.def` SHA-256, clock, hold, SLVT and utilization metrics, the hold breakdown, the coupling estimate on the worst hold ends, the spare check, scan trace and flush, the reset check on the RTL and on `final.v`, ID and STATUS reads on `final.v`, the placed netlist's equivalence, the abstract's reserved tracks, a small top routed across the abstract, and the timing models against flat timing; `RECORD=1` renews runs/signoff.csv |
| `make rebuild-2.0`, `make signoff-2.0`, `make rebuild-1.2`, `make signoff-1.2`, `make rebuild-3.0`, `make signoff-3.0`, `make rebuild-2.1`, `make signoff-2.1`, `make compare-def-fails` | releases 2.0 and 1.2 from their own sources (commit 09ff593) in `../cme-release-2.0`, and releases 3.0 and 2.1 from theirs (commit c42238b) in `../cme-release-3.0`: the layout and its comparison with the archive, or the full sign-off and that tree's own checks; `make check-release-sums-fails` shows the comparison failing on a changed file |
| `make power-breakdown` (`POWER_RELEASE=2.0`, `2.1`, `3.0` or `3.1`), `power-sessions`, `power-idle`, `power-rtl-flops`, `power-breakdown-fails` | the workload's power of a release by group, kind and unit from its sign-off run, the clock-pin split and the FF leakage, the idle run of the routed netlist, the RTL's ungated enable flops, and the bad inputs of the tables |
| `make coupling-hold`, `coupling-guard`, `coupling-hold-fails` | the estimated coupling delay on every hold end of each mode at FF from the sign-off's extraction (`COUPLING_COUNT` limits it to the worst ends), the ECO stage's guard list written from it, and the check's bad inputs |
| `make compare-parts`, `compare-parts-fails` | release 3.0 (from its tree's sign-off folder) against release 3.1: setup and hold in every mode and corner, the recorded layout figures, the worst path of each path group and the power tables |
| `make path-classes PATH_STAGE=place`, `sync-resolution`, `macro-slack`, `drc-draws`, `drc-windows`, `drc-draws-until`, `route-repeat` | the worst 100 `core_clk` paths by class, the synchronizers' resolution time, the macro paths' slack, further DRC draws and the windows they cover, and routing twice from one clock-tree database; each with a `-fails` target where it judges |
| `make check-spares`, `check-spares-placed`, `check-spares-fails`, `spare-reach` | the spare clusters and revision cells of the routed or placed layout, the check's bad input, and the reach of each spare kind at SS |
| `make hold-breakdown`, `hold-breakdown-fails`, `hold-port-trace`, `hold-port-trace-fails` | the hold buffers by path class and by the session that needs them, one output port's hold timed with the hold table's and the sign-off's inputs swapped in turn, and the bad inputs of both |
| `make id-read`, `id-read-fails`, `status-read`, `status-read-fails` | the bench's ID read and STATUS read on the RTL or a netlist (`ID_DESIGN`, `STATUS_DESIGN`), and their bad inputs |
| `make check-models-fails`, `check-abstract-route-fails` | the bad inputs of the model check and of the routed-top check |
| `make metal-eco ECO=eco/NAME.txt`, `check-base-layers`, `eco-masks`, `check-spares-eco` and their `-fails` targets | the metal-only ECO stage and its checks (Metal-only ECO stage), which built release 1.2 in the tree of commit 09ff593 (`make rebuild-1.2`) and serve a later metal change; outside CI |
| `make early`, `check-floorplan`, `check-design`, `stop-rules`, `stop-rules-fails`, `stop-rules-assert-fails` | the sign-off's early checks on the placed DEF, the project's floorplan, scan, constraint, macro and supply checks, and the stop-request rules and the RTL's assertions over every bench run, where any failed assertion fails the run, with the rules' two bad inputs |
| `make picture` | the floorplan picture above, from `build/r31/flow` |
| `make model` | the two protocol models (Murphi, run by rumur), outside CI |

The release run of release 3.1 is `signoff run signoff/cme_engine_3_1.toml --release` after `make synth layout views`, from a clean clone placed beside the locked limits, so that the sign-off's lock check compares them, followed by `make signoff-own`.

Tools needed: the `signoff` command (the project's sign-off), the synthesis, placement and routing, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, KLayout's Python module, Verilator, Python 3 with pytest, and rumur for `make model`. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. `build/` holds every result and is not part of the repository.

## Documents

| document | contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: clocks, units, sizes and margins, memories, floorplan, RTL freeze |
| [doc/interface.rst](doc/interface.rst) | ports, formats, registers and reset behaviour, enough to verify from |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and the tests that cover them |
| [doc/protocol_model.rst](doc/protocol_model.rst) | the Murphi models of call ordering and clock stop |
| [doc/model.rst](doc/model.rst) | the Python reference model |
| [doc/rtl_edge.rst](doc/rtl_edge.rst), [doc/rtl_core.rst](doc/rtl_core.rst) | the RTL structure |
| [doc/verification.rst](doc/verification.rst) | the testbench and its runs |
| [doc/netlist_sims.rst](doc/netlist_sims.rst) | the scan flush and the four-state reset check |
| [doc/flow.rst](doc/flow.rst) | constraints, the implementation flow and the hand-off views |
| [doc/metrics.rst](doc/metrics.rst) | the layout metrics that the sign-off does not measure, with the hold table and the hold buffers by path class |
| [doc/integration.rst](doc/integration.rst) | integration notes for the top level: outline and pins, reserved M7 tracks, supply and IR drop, clock insertion, port budgets, resets, clock stop, test mode, ECO readiness, estimates |
| [doc/metal_eco.rst](doc/metal_eco.rst) | the metal-only ECO stage, its change lists and the base-layer check |
| [runs/](runs/) | the run table and a record of each run that decided something |
