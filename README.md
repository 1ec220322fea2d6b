# Bengbu-CME call marshaling engine

`cme_engine` is the imported-function call marshaling engine of a co-emulation host interface chip. It takes calls from four call-site ports of an emulated design, stages their arguments in eight SRAM banks, sends them to host software as a 128-bit AXI4-Stream, takes the answers on a second stream and presents the results on four return ports. A blocking call stops the design clock until its result is ready. The block is built flat in ASAP7 with 32 threads, about 59,000 placed cells and 12 SRAM macros, on the outline fixed at RTL freeze, and is taken from RTL to GDS in three modes (func, shift, capture). It carries clusters of spare cells and a revision byte set by tie cells, so that a fix after tape-out can be made on the metal masks alone.

Two parts are built from one set of sources: **release 2.0**, the 1.2 GHz grade (`core_clk` at 833.3 ps, `make`'s default part), and **release 1.2**, the 1.0625 GHz part (`core_clk` at 941.1 ps, `PART=1.2`). They share the RTL, the bench, the constraints (which take the `core_clk` period from `CORE_PERIOD_PS`) and the flow's scripts; every other clock, port budget and bar is the same.

![floorplan of the routed layout of release 2.0](doc/layout_1200.png)

*Floorplan of the routed layout of release 2.0 on the frozen outline of 159.948 x 239.922 um: the twelve macros by function, with a bar on their pin edge, the standard-cell density, the 84 spare clusters (green), the revision tie cells (black), the pins of each interface on their side, and a magnified strip of M7 tracks with the reserved ones in red. Drawn from the routed DEF by `make picture` (scripts/layout_picture.py); release 1.2's picture is [doc/layout_final.png](doc/layout_final.png) (`make picture PART=1.2`).*

## Releases

**Release 2.0** is the 1.2 GHz grade, laid out in full from release 1.2's RTL (no RTL change) with the same outline, macros, pins, reserved M7 tracks and supply grid, and signed off against `signoff/cme_engine_1200.limits.toml`. The constraints take the grade's period and every bound that follows it (section Constraints of the Implementation flow). The spare clusters stand on 13 rows in place of 11, 84 clusters in place of 64, because at an eighth of 833.3 ps the slowest spare reaches 22.2 um (specification, Spacing of the 1.2 GHz grade). It is **signed off**: `make signoff RECORD=1` on commit 8ed7fe5 ended with SIGNOFF PASS (29 checks passed; frozen, antenna, rebuilt, levels and record not applicable) and every project check passed (run `signoff_2_0`); the release run, `signoff run signoff/cme_engine_1200.toml --release` in a clean clone of commit 2847455 beside the locked limits, also ended with SIGNOFF PASS: 30 checks passed, the lock compared (3 of 3), the 11 faults of release 1.2 caught and the record within tolerance (20 of 20), with the same figures, and every project check passed in the same clone (`make signoff-own`; run `release_2_0`, excerpt runs/release_2_0_release_report.txt). `.ci/run` passed in a clean clone of 5635f77 with an empty HOME (1222 s). The clean clone rebuilt `final.def` equal to the committed SHA-256 (`eco/grade_1200_final_def.sha256`). The first layout met 833.3 ps at the first attempt; two more runs changed the spare spacing and the hold repair on routes, for the spare reach, the hold-buffer share and utilization (run record [Release 2.0](runs/release_2_0.rst)).

**Release 1.2** is release 1.1's layout with a metal-only functional change: STATUS bit 3 shows the clock generator's acknowledge (`stop_ack`) through a two-flop `apb_clk` synchronizer, and the revision byte is 0x02, so ID reads 0x434D4502. The change list `eco/stop_ack_status.txt` connects ten spare cells, the two revision twins and existing nets, and adds, removes, moves or resizes no cell. Its changed nets lie on V1, M2, V2 and M3, and every layer below V1, M1 and the supply layers equal release 1.1's. It was signed off by `make signoff RECORD=1` on commit 6af3e62 (run `signoff_1_2`) and by release runs in clean clones of 7914d6c and 1a88944 (runs `release_1_2`, `release_1_2b`; run record [Release 1.2](runs/release_1_2.rst)). Release 2.0 changed its inputs in form: the constraints now read the period from `CORE_PERIOD_PS` (941.1 for this part), the sign-off configuration moved its modes and faults into files of their own, and the flow's setup script reads the settings file that the Makefile names. Its RTL, bench, netlist and layout are unchanged: with these inputs the metal-only ECO gives the same `final.def` (SHA-256 c1a04142...). With these inputs `make signoff-own PART=1.2` passed every project check on 2026-12-24, and the full sign-off `signoff run signoff/cme_engine.toml` ended with SIGNOFF PASS (31 passed; not applicable: antenna, rebuilt, levels; setup +70.7 ps, hold +17.2 ps) (run `signoff_1_2c`).

How each release is rebuilt from a clean clone:

| release | commit | rebuild | sign-off |
|---|---|---|---|
| 2.0, 1.2 GHz grade | 2847455 (and later) | `make layout` (`make synth` and the flow's stages into `build/g1200/flow`), `make views` | `make signoff` | release 2.0: `make synth layout`, the full sign-off run of `signoff/cme_engine_1200.toml`, then the project's own checks (`make signoff-own`): the committed `final.def` SHA-256, clock, hold, SLVT and utilization metrics, the hold breakdown, the spare check, scan trace and flush, reset check, ID and STATUS reads on `final.v`, the placed netlist's equivalence, the abstract's reserved tracks, a small top routed across the abstract, and the timing models against flat timing; `RECORD=1` renews runs/signoff.csv |
| `make signoff-1.2` | release 1.2: the same with `PART=1.2`, on `build/layout` and `signoff/cme_engine.toml`, with its own checks (base `final.def`, base layers, mask record, spare check with the change list, chains against release 1.1's, unscanned flops and both equivalence jobs on the ECO netlist) |
| `make path-classes PATH_STAGE=place`, `sync-resolution`, `macro-slack`, `drc-draws`, `drc-windows`, `route-repeat` | the worst 100 `core_clk` paths by class, the synchronizers' resolution time, the macro paths' slack, further DRC draws and the windows they cover, and routing twice from one clock-tree database; each with a `-fails` target where it judges (`path-classes-fails`, `sync-resolution-fails`, `macro-slack-fails`, `drc-windows-fails`, `synth-log-check-fails`) |
| 1.2 | 6af3e62 and later | `make layout PART=1.2`: `make base` takes release 1.1's sources out of the history (`git archive` of 1a1ca86 into `build/base/src`) and runs their own flow, `make check-base-def` requires its `final.def` to equal release 1.1's (`eco/base_final_def.sha256`), and the metal-only ECO stage applies `eco/stop_ack_status.txt` into `build/layout` | `make signoff-1.2` |
| 1.1 | 1a1ca86 | `git checkout 1a1ca86` and `make final gds views`, or the first step of `make layout PART=1.2` | its own `make signoff` |
| 1.0 | 8c5d5e2 | `git checkout 8c5d5e2` and `make final gds views` (its layout of commit 212f68b; no spare cells, the revision byte is constant logic) | its own `make signoff` |

## Targets and results

Release 2.0's figures come from `make signoff RECORD=1` at commit 8ed7fe5 (run `signoff_2_0`, layout of run 3 in `build/g1200/flow`); release 1.2's from run `signoff_1_2` at commit 6af3e62. The sign-off figures of both are in runs/signoff.csv (`cme_engine_1200` and `cme_engine`), and the other rows name their run. Timing is extracted, with 5 % OCV and the specification's uncertainty, in every mode.

| target (the specification's) | release 2.0 (833.3 ps) | release 1.2 (941.1 ps) | run |
|---|---|---|---|
| outbound throughput, one beat per host cycle (goal 1000 per 1000 cycles) | 1000 | 1000 | sign-off `bench`, run `workload` |
| blocking call raises `stop_req` within 3 `dut_clk` cycles | 2 cycles | 2 cycles | sign-off `bench`, run `stop` |
| about 50,000 placed cells | 58,819 placed (without taps and fill; 1,428 of them spares), 48,420 after synthesis | 60,459 placed (1,088 spares, 10 in use), 48,428 after synthesis | sign-off `placement`, `size`, `make metrics` |
| outline 3:2, 50 % utilization, fixed at RTL freeze | die 159.948 x 239.922 um, 50.19 % | the same die, 50.64 % | sign-off `goals`, `make metrics` |
| setup and hold in func, shift and capture at SS, TT and FF | setup +36.0 ps (func SS), hold +4.6 ps (FF), 69 of 69 items | setup +70.7 ps, hold +17.2 ps, 69 of 69 | sign-off `slack` |
| hold buffers at most 8 % of standard-cell area | 2,902 buffers, 2.10 % | 4,517 buffers, 3.15 % | `make metrics`, `make hold-breakdown` |
| clock insertion about 250 ps at TT, within 350 ps at SS | core_clk mean 210.4 ps at TT, latest register 292.9 ps at SS | 224.0 ps, 307.0 ps | `make metrics` (clock table) |
| skew within 80 ps in the core, host and dut domains | 41.0, 21.8, 18.9 ps at SS | 38.2, 32.1, 23.2 ps | `make metrics` (clock table) |
| macro clock pins about 30 ps ahead of the flops | 11.2 to 32.1 ps at SS, 4.6 to 23.3 ps at FF; less suffices (run record, Macro clock lead) | 17.0 to 40.5 ps at SS, 9.0 ps at FF at the least | `make metrics`, `make macro-slack` |
| SLVT at most 25 % of cells | 7.48 % | 5.05 % | `make metrics` (SLVT table) |
| port budgets of the specification | met in every mode | met in every mode | sign-off `sdc`, `constrained` |
| static IR drop at most 3 % per rail | 2.12 % VDD (14.8 mV), 2.08 % VSS | 1.91 % (13.4 mV) | sign-off `ir` |
| routing on M1 to M7, supply on M8 and M9, every third M7 track kept for the top | 0 router violations; 833 of 2,499 M7 tracks reserved and open in the abstract; a small top routed across it | the same | sign-off `routing`, `make check-abstract`, `make check-abstract-route` |
| DRC, LVS, antennas | 0 markers beyond stock in the default draw and four more draws, together 208 of the die's 384 windows (54 %); LVS pass; no antenna rules in the kit | default draw | sign-off `drc`, `lvs`, `antenna`, `make drc-draws drc-windows` |
| power of the workload | 80.5 mW | 76.4 mW | sign-off `power` (TT, run `workload`) |
| bench catches 85 % of mutants, 70 % in control logic | default draw 27 of 30 (90 %), control 20 of 20 | 28 of 30, 20 of 20; further draws in the Verification plan | sign-off `mutants` |
| line and branch coverage at least 90 % | 100 %, 100 % | 100 %, 100 % | sign-off `coverage` |
| every scan chain shifts a pattern unchanged | 16 of 16 chains, 18,928 flops | 16 of 16, 18,926 flops, in release 1.1's order | `make scan-chains scan-flush` |
| no control output unknown after reset | none on the RTL or on `final.v` | none | `make reset-check`, `make reset-check-netlist` |
| ID and STATUS reads | ID 0x434D4502 and every STATUS bit 3 check on `final.v` | the same on the ECO netlist | `make id-read status-read` |
| placed netlist equal to the RTL | EQUIVALENT | (ECO netlist: both jobs EQUIVALENT) | `make equivalence` (`equivalence-eco`) |
| timing models of the three modes at SS, TT and FF agree with flat timing | 66 port-group slacks within 2.59 ps | 66 port-group slacks within 5.75 ps | `make check-models` |
| spare cells within reach, 1 to 2 % of standard-cell area, kept through repair | 84 clusters of 17 cells, 186.2 um2 (1.66 %), farthest point 21.8 um of the 22 um reach | 64 clusters, 141.8 um2 (1.24 %), 24.5 um of 25 um | `make check-spares`, `make spare-reach` |
| synchronizers into `core_clk` | at least 643.2 ps to resolve at SS; no MTBF, since the kit gives no metastability data | at least 674.3 ps | `make sync-resolution` |

Worst hold slack by corner and mode, from `make metrics` in the same runs (ps):

| corner | mode | release 2.0 | worst endpoint of release 2.0 (clock) | release 1.2 |
|---|---|---|---|---|
| SS | func | 27.8 | `u_host_if.u_outbound.rd_ptr[5]$_DFF_P_/SI` (host_clk) | 46.2 |
| SS | shift | 22.1 | `u_ingress.u_fifo.g_entry[4].value[293]$_DFF_P_/D` (scan_clk) | 46.2 |
| SS | capture | 22.1 | `u_ingress.u_fifo.g_entry[4].value[293]$_DFF_P_/D` (scan_clk) | 46.2 |
| TT | func | 17.2 | `u_host_if.u_outbound.rd_ptr[5]$_DFF_P_/SI` (host_clk) | 28.2 |
| TT | shift | 11.4 | `u_ingress.u_fifo.g_entry[5].value[293]$_DFF_P_/D` (scan_clk) | 28.2 |
| TT | capture | 11.4 | `u_ingress.u_fifo.g_entry[5].value[293]$_DFF_P_/D` (scan_clk) | 28.2 |
| FF | func | 7.8 | `u_bank_ctrl.g_bank[6].u_bank.u_ram/wd_in[8]` (core_clk) | 17.5 |
| FF | shift | 5.5 | `u_host_if.u_outbound.g_entry[24].value[90]$_DFF_P_/SI` (scan_clk) | 17.5 |
| FF | capture | 5.5 | `u_host_if.u_outbound.g_entry[24].value[90]$_DFF_P_/SI` (scan_clk) | 17.5 |

The two hold figures come from two timers. The sign-off's figure is OpenROAD's timer, in one session for each mode and corner, on the sign-off's own extraction of `final.def`, with the resistance of each via cut. The nine rows above are the router's timer (`make metrics`), on the flow's SPEF, which has no via resistances. The run record [Output hold at rp0_data[31]: hold table and sign-off](runs/rp0_hold_trace.rst) traces how the two differ at output ports. Release 2.0 keeps less hold margin than release 1.2: its hold repair on routes pads no end beyond the flow's 10 ps margin (run record Release 2.0, Hold buffers).

## Status

Closed: the specification, interface and review table (R1 to R10, and the STATUS bit 3 cases B1 and B2), the protocol models, the reference model, the RTL (frozen, with two recorded changes), the bench with mutants of nine draws, coverage, the stop-request rules and the fault entries of the high review findings, the constraints of the three modes with a fanout limit, the layout on the frozen outline from synthesis to GDS with scan chains, clock trees, routing and an ECO stage, the spare clusters and revision tie cells with their check, the metal-only ECO stage with its base-layer check, layer range, mask record and list-aware spare check, release 1.2's metal-only change with its three-step rebuild, the equivalence checker's answer on the ECO netlist, the trace of the output hold difference at `rp0_data[31]` and of the trial's frozen cell figures (run record Frozen cell figures of the revision trial), the hand-off views of release 1.2: GDS, an abstract with the reserved M7 tracks open, a timing model per mode and corner, netlist, SPEF and a stand-alone SDC per mode, collected by `make handoff`; and release 2.0, the 1.2 GHz grade: constraints with the period from one variable, its layout from synthesis to GDS with the grade's spare spacing, its sign-off and every project check, its hand-off views (`make handoff` into `build/g1200/handoff`), the committed SHA-256 of its `final.def` rebuilt equal in a clean clone, and the path classes, synchronizer resolution, macro slack, hold breakdown against release 1.2 and DRC window draws of its run record. `signoff/pending` is empty. The run records [Release 1.2](runs/release_1_2.rst), [RTL change after freeze: stop_ack in STATUS](runs/rtl_change_stop_ack.rst), [Release 1.1](runs/release_1_1.rst), [Layout on the frozen outline](runs/outline_move.rst) and [Release 1.0](runs/release_1_0.rst) give the last runs' figures and what was fixed on the way.

Open, or judged only in part:

- tool: the sign-off's mutant draws cannot be directed at lines, and none of the 450 mutants of nine draws lies on the new RTL lines (STATUS bit 3, `u_stop_ack_sync`, the revision). The item was tried again with sign-off 1.6d on 2026-12-23 with four more draws (`--seed 5` to `--seed 8`, `signoff run --only lock,design,bench,mutants -j 4`), and no setting to direct a draw was found in its help; its help on 2026-12-24 (sign-off 1.6d) still offers none. The three RTL copies of `make status-read-fails` (bit 3 tied low, no synchronizer, a synchronizer without reset) stand in, and each fails the bench. No pending row is kept, because no sign-off item fails.
- Review finding R1 has no fault entry: with its fix removed no port changes, because a call's last word is always in its bank at least six core cycles before the drain can read it (runs/review_faults.rst). The other ten high findings and the stop-request rule each have one.
- Mutant survivors: two of the default draw, four, three and three of `--seed 1`, `--seed 2` and `--seed 4`, and 21 of `--seed 5` to `--seed 8`, each with its reason in the Verification plan; the four survivors of `--seed 3` are not analysed. `--seed 5` and `--seed 6` first caught 23 and 24 of 30, below the bar, and ten survivors of the four new draws were answered by new bench phases. Of those left, seed 5 3, seed 6 9 and seed 7 27 are forbidden changes that the bench does not reach, and ten more change the ports only in ways that the interface permits and the bench does not notice (Verification plan, Mutants). The bench's twelve runs now take 14.0 s of simulation, near the 15 s of the design file. Default mutant 12 and `--seed 4` mutant 16 are weaknesses: they move `csN_ready` one or two `dut_clk` edges earlier after a reset, which the interface does not fix. The bench's hold check of `rpN_data` and `rpN_header` between results is stricter than the interface.
- Case B1 of the design review: for up to six `apb_clk` edges after an APB reset inside a stop, STATUS bits 1 and 3 can read 0.
- The RTL's own assertion `publish_one_step` fails in the simulator after a reset that ends while `dut_clk` is stopped; no port is affected (Verification plan, Not covered).
- The timing models cannot carry the latency-free bound on `stop_ack`, now to both its synchronizers; the top must apply it from the flat figure (Integration notes, Port budgets). The model check leaves `stop_ack` out for that reason.
- The first rebuild of the release 1.1 base in the clean clone of the release run gave a `final.def` unlike release 1.1's: the routing stage, with the same inputs by its stamp, routed one region differently (326 lines of `route.def`). `make check-base-def` stopped the build there. Routing again from the clock-tree database gave release 1.1's `final.def`, and every later clean clone passed the check at the first attempt. `make route-repeat PART=1.2` routed the base twice at once from its `cts.odb`, in two folders, 16 threads on 15 cores beside other runs: both routes equal the base's and the logs differ only in run times and paths (run record Release 2.0). The difference was not reproduced and its cause was not traced. The grade's `final.def` was rebuilt equal in the clean clone of its release run.
- Release 2.0 keeps less hold margin than release 1.2: +4.6 ps at the sign-off and +5.5 ps in the hold table at FF, against +17.2 and +17.5 ps. Its hold repair on routes pads no end beyond the flow's 10 ps margin, because the padding, the router's guard for crosstalk, took the hold buffers over the 8 % bar and utilization over 51 % on run 2; crosstalk is not analysed, so nothing stands in for that guard. Why the grade had some 9,000 ends near the margin, against about 750 on release 1.1's base, was not traced.
- Release 2.0's macro clock pins lead the flops by 4.6 ps at the least at FF and 11.2 ps at SS, under the planned 30 ps; the macro paths' slack shows that less suffices (reads +297 ps of setup at SS, writes +7.8 ps of hold at FF after repair), so the lead was not rebuilt.
- No MTBF figure is given for the synchronizers into `core_clk`: the kit gives no metastability data. Release 2.0 leaves each at least 643.2 ps to resolve at SS (release 1.2 674.3 ps).
- The locked bench at the grade's period leaves default mutant 5 (the high free-tag search of macro 0) uncaught, which it catches at 0.9411 ns: the default draw gives 27 of 30 there, against 28 at 1.0625 GHz (Verification plan, Mutants). The bench is locked for release 2.0, so this weakness is listed and not mended.
- The equivalence checker's strict run, which pairs registers by name and value, proves nothing on the ECO netlist, because the spare flops give their registers on QN; the verdict rests on its settled run, with the registers free.
- Stuck-at cost of the two unscanned flops is counted, not measured: at most 60 faults, 0.012 % of the netlist's, and no ATPG was run.
- Some macro clock pins lead the flops by less than the planned 30 ps: 17.0 ps at SS and 9.0 ps at FF at the least (`make metrics`). Hold is met at every macro input in every corner, so the lead was not rebuilt.
- Why release 1.1's routing stage needed fewer scan-shift hold buffers than release 1.0's was not traced (run record Release 1.1).
- The spare reach assumes that a fix may add an eighth of the `core_clk` period at SS (117.6 ps for release 1.2, 104.2 ps for release 2.0); a fix on a path with less slack needs more than a spare in reach.
- The sign-off's DRC runs on 77 of the die's 384 windows a draw; on releases 1.1 and 1.2 the default draw ran, on release 1.0 six draws, and on release 2.0 five draws covering 208 windows (54 %). The macros have typical views only, so paths through them, their power and the IR drop are estimates; crosstalk and dynamic drop are not analysed.
- Most figures of the Integration notes are still those of release 1.0's layout; the notes give the figures that differ for releases 1.1, 1.2 and 2.0.
- The scan flush and the reset check are zero-delay simulations; hold on the chains is judged by the sign-off's timing alone.

## RTL freeze

The RTL is frozen from commit c0aa91c, which gated `rpN_error` and `m_axis_call_tlast` by their valid after the four-state reset check found them unknown. A later RTL change needs a reason from a report, a review or a failing test, and is recorded in `runs/`. Two changes were made since; release 2.0, the 1.2 GHz grade, met its period without one:

| commit | change | reason | run record |
|---|---|---|---|
| d66170e | each bit of the revision byte comes from a tie cell of its own (`cme_tie`); ID still read 0x434D4501 | the revision byte was constant logic that synthesis folded into the read mux, so no metal-only change could set a new revision | [RTL change after freeze: revision tie cells](runs/revision_cells.rst) |
| 183bd1e | STATUS bit 3 shows `stop_ack` through a two-flop `apb_clk` synchronizer, and the revision is 0x02 (ID 0x434D4502) | while a blocking call held the design clock, software could not tell a clock generator that never acknowledged from a host that had not answered; the change is built on release 1.1's metal as release 1.2 | [RTL change after freeze: stop_ack in STATUS](runs/rtl_change_stop_ack.rst) |

## Use

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: model tests, bench with mutants, coverage, the flow through placement of release 2.0, equivalence, the early sign-off, the floorplan, spare and design checks and their bad inputs (the abstract rule's bad input included), the metrics' and the hold breakdown's bad inputs, the reset check, the ID and STATUS reads on the RTL and their bad inputs, the stop-request rules and their bad input |
| `make layout` | release 2.0's layout in `build/g1200/flow` (the flow's stages at 833.3 ps); `make layout PART=1.2` release 1.2's in `build/layout`: `make base` (release 1.1's sources and flow in `build/base/src`), `make check-base-def` and the change list on top (`make metal-eco`) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final`, `gds` | the flow, each stage saving a database in `build/g1200/flow` (`build/flow` with `PART=1.2`); it made releases 1.0, 1.1 and 2.0, and CI runs it through placement |
| `make views`, `make handoff` | the abstract, nine timing models and three stand-alone SDC files of the part's layout into its `views` folder, and these with the GDS, netlist and SPEF collected in `build/g1200/handoff` (`build/handoff` with `PART=1.2`), with a list of the files, their sizes and the commit |
| `make signoff` | `make synth layout`, the full sign-off run, then the project's own checks: base `final.def`, base layers, mask record, spare check with the change list, clock, hold, SLVT and utilization metrics, scan trace, flush and comparison with release 1.1, unscanned flops, reset check, ID and STATUS reads and both equivalence jobs on the ECO netlist, the abstract's reserved tracks, a small top routed across the abstract, and the timing models against flat timing; `RECORD=1` renews runs/signoff.csv |
| `make metal-eco ECO=eco/NAME.txt`, `check-base-layers`, `eco-masks`, `check-spares-eco` | a metal-only change on release 1.1's layout (`eco/stop_ack_status.txt` by default), its base layers against the base's, the masks that it alters, and the spare check that knows the list's spares |
| `make metal-eco-fails`, `check-base-layers-fails`, `eco-masks-fails`, `check-spares-eco-fails` | the bad inputs of the stage, the base-layer check, the mask record and the spare check (the last on the revision 0x02 trial) |
| `make equivalence-eco`, `equivalence-eco-synth`, `equivalence-eco-fails` | the equivalence checker on the ECO netlist against release 1.1's netlist with the RTL change written in, and against the netlist synthesised from the changed RTL, and the two bad cases |
| `make scan-chains-unchanged`, `scan-chains-unchanged-fails`, `unscanned-flops` | the chains of the ECO netlist against release 1.1's, its bad input, and the flops off the chains by kind |
| `make check-models-fails`, `make check-abstract-route-fails` | the bad inputs of the model check and of the routed-top check |
| `make equivalence` | the placed netlist of the current RTL against the RTL |
| `make check-spares`, `check-spares-placed`, `check-spares-fails` | the spare clusters and revision cells of the flow's routed or placed layout, and the check's bad input |
| `make eco-trial` | the revision 0x02 trial of release 1.1, on the base |
| `make id-read`, `id-read-fails`, `status-read`, `status-read-fails` | the bench's ID read and STATUS read on the RTL or a netlist (`ID_DESIGN`, `STATUS_DESIGN`), and their bad inputs |
| `make hold-breakdown`, `hold-breakdown-fails`, `hold-port-trace`, `hold-port-trace-fails` | the hold buffers by path class and by the session that needs them, one output port's hold timed with the hold table's and the sign-off's inputs swapped in turn, and the bad inputs of both |
| `make spare-reach` | the reach of each spare kind at SS, from which the spare spacing is derived |
| `make early` | the sign-off's early checks on the placed DEF |
| `make check-floorplan`, `make check-design` | the project's floorplan, scan, constraint, macro and supply checks |
| `make stop-rules` | the stop-request rules, checked over every bench run |
| `make picture` | the floorplan picture above, from `build/g1200/flow` (`doc/layout_final.png` from `build/layout` with `PART=1.2`) |
| `make model` | the two protocol models (Murphi, run by rumur), outside CI |

The release run of release 2.0 is `signoff run signoff/cme_engine_1200.toml --release` after `make synth layout views`, and that of release 1.2 `signoff run signoff/cme_engine.toml --release` after `make synth layout views PART=1.2`, each from a clean clone placed beside the locked limits, so that the sign-off's lock check compares them, followed by `make signoff-own` (with `PART=1.2` for release 1.2).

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
