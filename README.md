# Bengbu-CME call marshaling engine

`cme_engine` is the imported-function call marshaling engine of a co-emulation host interface chip. It takes calls from four call-site ports of an emulated design, stages their arguments in eight SRAM banks, sends them to host software as a 128-bit AXI4-Stream, takes the answers on a second stream and presents the results on four return ports. A blocking call stops the design clock until its result is ready. The block is built flat in ASAP7 at a 1.0625 GHz core clock, with 32 threads, 60,459 placed cells and 12 SRAM macros, on the outline fixed at RTL freeze, and is taken from RTL to GDS in three modes (func, shift, capture). It carries 64 clusters of spare cells and a revision byte set by tie cells, so that a fix after tape-out can be made on the metal masks alone.

![floorplan of the routed layout](doc/layout_final.png)

*Floorplan of the routed layout of release 1.2 on the frozen outline of 159.948 x 239.922 um: the twelve macros by function, with a bar on their pin edge, the standard-cell density, the 64 spare clusters (green), the revision tie cells (black), the pins of each interface on their side, and a magnified strip of M7 tracks with the reserved ones in red. Drawn from the routed DEF by `make picture` (scripts/layout_picture.py).*

**Release 1.2** is release 1.1's layout with a metal-only functional change: STATUS bit 3 shows the clock generator's acknowledge (`stop_ack`) through a two-flop `apb_clk` synchronizer, and the revision byte is 0x02, so ID reads 0x434D4502. The change list `eco/stop_ack_status.txt` connects ten spare cells, the two revision twins and existing nets, and adds, removes, moves or resizes no cell. Its changed nets lie on V1, M2, V2 and M3, and every layer below V1, M1 and the supply layers equal release 1.1's. It is **signed off**: `make signoff RECORD=1` on commit 6af3e62 (run `signoff_1_2`) ended with SIGNOFF PASS (30 checks passed, the lock compared, antenna, rebuilt, levels and record not applicable) and every project check passed; the figures below come from that run. The release run, `signoff run signoff/cme_engine.toml --release` in a clean clone beside the locked limits, also ended with SIGNOFF PASS: 31 checks passed, the lock compared, the 11 faults caught and the record within tolerance, and every project check passed in the same clone. It ran on commit 7914d6c (run `release_1_2`) and, after the bench changes of the mutant draws `--seed 5` to `--seed 8`, on commit 1a88944 (run `release_1_2b`), with the same layout and figures (run record [Release 1.2](runs/release_1_2.rst)). `.ci/run` passed in clean clones of 46cdf56 (446 s), aa8fa80 (409 s), 0e8dcc3 (531 s) and 1a88944 (635 s) with an empty HOME.

A clean clone rebuilds release 1.2 with `make layout`, in three steps:

1. `make base` takes release 1.1's sources out of the repository's history (`git archive` of commit 1a1ca86 into `build/base/src`) and runs their own flow there (`make final gds`), so the base comes from release 1.1's RTL and scripts, not from the changed RTL;
2. `make check-base-def` requires that base's `final.def` to equal release 1.1's, whose SHA-256 is committed in `eco/base_final_def.sha256`;
3. the metal-only ECO stage applies `eco/stop_ack_status.txt` to the base (`make metal-eco`), and `build/layout` then holds the layout that `make signoff` and `make handoff` read.

**Release 1.1** is commit 1a1ca86, the release 1.0 design made ready for metal-only ECOs (run record [Release 1.1](runs/release_1_1.rst)). It was signed off with SIGNOFF PASS in a clean clone beside the locked limits. It is rebuilt by `git checkout 1a1ca86` and `make final gds views`, or as the first step of `make layout` above.

**Release 1.0** is commit 8c5d5e2 (run record [Release 1.0](runs/release_1_0.rst)). It is rebuilt by `git checkout 8c5d5e2` and `make final gds views`, which gives its layout of commit 212f68b; it has no spare cells and its revision byte is constant logic.

## Targets and results

The figures come from `make signoff RECORD=1` at commit 6af3e62 (run `signoff_1_2`, on the layout of `make layout`); the sign-off figures are in runs/signoff.csv, and the other rows name their run. Timing is extracted, with 5 % OCV and the specification's uncertainty, in every mode.

| target (the specification's) | result | run |
|---|---|---|
| outbound throughput, one beat per host cycle (goal 1000 per 1000 cycles) | 1000 | sign-off `bench`, run `workload` |
| blocking call raises `stop_req` within 3 `dut_clk` cycles | 2 cycles | sign-off `bench`, run `stop` |
| about 50,000 placed cells | 60,459 placed (without taps and fill; 1,088 of them spares, 10 in use), 48,428 after synthesis of the changed RTL | sign-off `placement`, `size` |
| outline 3:2, long edges west and east, 50 % utilization, fixed at RTL freeze | die 159.948 x 239.922 um (38,375.0 um2, goal 38,300 to 38,450), core 155.628 x 233.55 um, 50.64 % (50.25 % without the spares) | sign-off `placement`, `goals`, `make metrics` |
| setup and hold in func, shift and capture at SS, TT and FF | setup +70.7 ps (func SS), hold +17.2 ps (FF), 69 of 69 items | sign-off `slack` |
| hold in every corner and mode, hold buffers at most 8 % of standard-cell area | nine rows below; 4,517 buffers, 3.15 % | `make metrics` (hold table) |
| clock insertion about 250 ps at TT, within 350 ps at SS | core_clk mean 224.0 ps at TT, latest register 307.0 ps at SS | `make metrics` (clock table) |
| skew within 80 ps in the core, host and dut domains | 38.2, 32.1, 23.2 ps at SS | `make metrics` (clock table) |
| macro clock pins about 30 ps ahead of the flops | 17.0 to 40.5 ps ahead at SS, 11.8 to 32.0 ps at TT | `make metrics` (clock table) |
| SLVT at most 25 % of cells | 5.05 % | `make metrics` (SLVT table) |
| port budgets of the specification | met in every mode, every output with a budget | sign-off `sdc`, `constrained` |
| static IR drop at most 3 % per rail | 1.91 % (13.4 mV) | sign-off `ir` |
| routing on M1 to M7, supply on M8 and M9, every third M7 track kept for the top | 0 router violations; 833 of 2,499 M7 tracks reserved and open in the abstract | sign-off `routing`, `make check-floorplan`, `make check-abstract` |
| DRC, LVS, antennas | 0 markers beyond stock in the default draw, LVS pass, no antenna rules in the kit | sign-off `drc`, `lvs`, `antenna` |
| power of the workload | 76.4 mW, 58.6 mW of it in the macros | sign-off `power` |
| bench catches 85 % of mutants, 70 % in control logic | default draw 28 of 30 (93.3 %), control 20 of 20; also `--seed 1` 26 of 30 (19 of 20), `--seed 2` 27 of 30 (16 of 20), `--seed 3` 26 of 30 (18 of 20), `--seed 4` 27 of 30 (18 of 20), `--seed 5` 26 of 30 (18 of 20), `--seed 6` 26 of 30 (19 of 20), `--seed 7` 27 of 30 (18 of 20), `--seed 8` 28 of 30 (17 of 20) | sign-off `mutants` of run `release_1_2b`; the other draws by `signoff run --only lock,design,bench,mutants --seed N -j 3` on 2026-12-23, on the bench of commit d1c9374, `--seed 3` on the bench before the STATUS bit 3 changes (Verification plan) |
| line and branch coverage at least 90 % | lines 100 %, branches 100 % | sign-off `coverage` |
| every scan chain shifts a pattern unchanged | 16 of 16 chains, 18,926 flops, stages in release 1.1's order; the 2 new flops are off the chains | `make scan-flush`, `make scan-chains-unchanged`, `make unscanned-flops` on `build/layout/final.v` |
| no control output unknown after reset | none on the RTL or on `final.v` | `make reset-check`, `make reset-check-netlist` |
| timing models of the three modes at SS, TT and FF agree with flat timing | 66 port-group slacks within 5 ps or 1 % of the period | `make check-models` |
| spare cells within reach of every point, 1 to 2 % of standard-cell area, kept through repair | 64 clusters of 17 cells, 141.8 um2 (1.24 %), farthest point 24.5 um of the 25 um reach; none moved, resized, on a chain or on a tree | `make check-spares` |
| revision byte settable by a metal-only change | eight tie cells on nets `revision_0` to `revision_7`, each with its twin; bits 0 and 1 moved to their twins, ID reads 0x434D4502 on the ECO netlist | `make check-spares-eco`, `make id-read` |
| a metal-only change leaves the base layers unchanged | release 1.2: base layers equal, masks V1, M2, V2 and M3 alone changed, frozen base, `equiv` and `rtl` on the ECO netlist, every check of the sign-off | `make check-base-layers`, `make eco-masks`, sign-off `frozen`, `equiv`, `rtl` |
| STATUS bit 3 follows `stop_ack` within 3 `apb_clk` cycles | 61 bit-3 checks on the ECO netlist, every STATUS read of the bench checked on the RTL | `make status-read` on `build/layout/final.v`, sign-off `bench`, `gatesim` |

Worst hold slack by corner and mode, from `make metrics` in the same run (ps):

| corner | mode | worst slack | failing endpoints | worst endpoint (clock) |
|---|---|---|---|---|
| SS | func | 46.2 | 0 | `u_scatter.return_commit_thread[5]$_DFF_P_/SI` (core_clk) |
| SS | shift | 46.2 | 0 | `u_scatter.return_commit_thread[5]$_DFF_P_/SI` (scan_clk) |
| SS | capture | 46.2 | 0 | `u_scatter.return_commit_thread[5]$_DFF_P_/SI` (scan_clk) |
| TT | func | 28.2 | 0 | `u_scatter.return_commit_thread[5]$_DFF_P_/SI` (core_clk) |
| TT | shift | 28.2 | 0 | `u_scatter.return_commit_thread[5]$_DFF_P_/SI` (scan_clk) |
| TT | capture | 28.2 | 0 | `u_scatter.return_commit_thread[5]$_DFF_P_/SI` (scan_clk) |
| FF | func | 17.5 | 0 | `u_apb_regs.g_dropped[2].u_count.u_sync.settle[5]$_SDFF_PP0_/SI` (apb_clk) |
| FF | shift | 17.5 | 0 | `u_apb_regs.g_dropped[2].u_count.u_sync.settle[5]$_SDFF_PP0_/SI` (scan_clk) |
| FF | capture | 17.5 | 0 | `u_apb_regs.g_dropped[2].u_count.u_sync.settle[5]$_SDFF_PP0_/SI` (scan_clk) |

The two hold figures come from two timers. The sign-off's +17.2 ps is OpenROAD's timer, in one session for each mode and corner, on the sign-off's own extraction of `final.def`, with the resistance of each via cut. The nine rows above are the router's timer (`make metrics`), also one session for each mode and corner, on the flow's SPEF, which has no via resistances. Up to release 1.1 the table gave 14.4 ps at the output port `rp0_data[31]` at FF in shift and capture, where the sign-off gave 56.0 ps there. The run record [Output hold at rp0_data[31]: hold table and sign-off](runs/rp0_hold_trace.rst) traces two causes: for an output delay counted from a reference register, OpenROAD's timer takes that register's early clock arrival at a hold check and the router's timer its late arrival less the shared tree's pessimism (32.9 ps behind the clock muxes), and the metrics sessions read the constraints before the SPEF, so their reference register was chosen without wires (10.6 ps). The sessions now read the SPEF first. Against the mean arrival that the budget names, `rp0_data[31]` holds by 36.6 ps at FF, so the sign-off overstates the test-mode output margins by about 20 ps.

## Status

Closed: the specification, interface and review table (R1 to R10, and the STATUS bit 3 cases B1 and B2), the protocol models, the reference model, the RTL (frozen, with two recorded changes), the bench with mutants of nine draws, coverage, the stop-request rules and the fault entries of the high review findings, the constraints of the three modes with a fanout limit, the layout on the frozen outline from synthesis to GDS with scan chains, clock trees, routing and an ECO stage, the spare clusters and revision tie cells with their check, the metal-only ECO stage with its base-layer check, layer range, mask record and list-aware spare check, release 1.2's metal-only change with its three-step rebuild, the equivalence checker's answer on the ECO netlist, the trace of the output hold difference at `rp0_data[31]` and of the trial's frozen cell figures (run record Frozen cell figures of the revision trial), and the hand-off views of release 1.2: GDS, an abstract with the reserved M7 tracks open, a timing model per mode and corner, netlist, SPEF and a stand-alone SDC per mode, collected by `make handoff`. `signoff/pending` is empty. The run records [Release 1.2](runs/release_1_2.rst), [RTL change after freeze: stop_ack in STATUS](runs/rtl_change_stop_ack.rst), [Release 1.1](runs/release_1_1.rst), [Layout on the frozen outline](runs/outline_move.rst) and [Release 1.0](runs/release_1_0.rst) give the last runs' figures and what was fixed on the way.

Open, or judged only in part:

- tool: the sign-off's mutant draws cannot be directed at lines, and none of the 450 mutants of nine draws lies on the new RTL lines (STATUS bit 3, `u_stop_ack_sync`, the revision). The item was tried again with sign-off 1.6d on 2026-12-23 with four more draws (`--seed 5` to `--seed 8`, `signoff run --only lock,design,bench,mutants -j 4`), and no setting to direct a draw was found in its help. The three RTL copies of `make status-read-fails` (bit 3 tied low, no synchronizer, a synchronizer without reset) stand in, and each fails the bench. No pending row is kept, because no sign-off item fails.
- Review finding R1 has no fault entry: with its fix removed no port changes, because a call's last word is always in its bank at least six core cycles before the drain can read it (runs/review_faults.rst). The other ten high findings and the stop-request rule each have one.
- Mutant survivors: two of the default draw, four, three and three of `--seed 1`, `--seed 2` and `--seed 4`, and 21 of `--seed 5` to `--seed 8`, each with its reason in the Verification plan; the four survivors of `--seed 3` are not analysed. `--seed 5` and `--seed 6` first caught 23 and 24 of 30, below the bar, and ten survivors of the four new draws were answered by new bench phases. Of those left, seed 5 3, seed 6 9 and seed 7 27 are forbidden changes that the bench does not reach, and ten more change the ports only in ways that the interface permits and the bench does not notice (Verification plan, Mutants). The bench's twelve runs now take 14.0 s of simulation, near the 15 s of the design file. Default mutant 12 and `--seed 4` mutant 16 are weaknesses: they move `csN_ready` one or two `dut_clk` edges earlier after a reset, which the interface does not fix. The bench's hold check of `rpN_data` and `rpN_header` between results is stricter than the interface.
- Case B1 of the design review: for up to six `apb_clk` edges after an APB reset inside a stop, STATUS bits 1 and 3 can read 0.
- The RTL's own assertion `publish_one_step` fails in the simulator after a reset that ends while `dut_clk` is stopped; no port is affected (Verification plan, Not covered).
- The timing models cannot carry the latency-free bound on `stop_ack`, now to both its synchronizers; the top must apply it from the flat figure (Integration notes, Port budgets). The model check leaves `stop_ack` out for that reason.
- The first rebuild of the release 1.1 base in the clean clone of the release run gave a `final.def` unlike release 1.1's: the routing stage, with the same inputs by its stamp, routed one region differently (326 lines of `route.def`). `make check-base-def` stopped the build there. Routing again from the clock-tree database gave release 1.1's `final.def`. The clean clone of the second release run (commit 7914d6c) passed the check at the first attempt. The cause of the difference was not traced.
- The equivalence checker's strict run, which pairs registers by name and value, proves nothing on the ECO netlist, because the spare flops give their registers on QN; the verdict rests on its settled run, with the registers free.
- Stuck-at cost of the two unscanned flops is counted, not measured: at most 60 faults, 0.012 % of the netlist's, and no ATPG was run.
- Some macro clock pins lead the flops by less than the planned 30 ps: 17.0 ps at SS and 9.0 ps at FF at the least (`make metrics`). Hold is met at every macro input in every corner, so the lead was not rebuilt.
- Why release 1.1's routing stage needed fewer scan-shift hold buffers than release 1.0's was not traced (run record Release 1.1).
- The spare reach assumes that a fix may add an eighth of the `core_clk` period at SS; a fix on a path with less slack needs more than a spare in reach.
- The sign-off's DRC runs on 77 of the die's 384 windows a draw; on releases 1.1 and 1.2 the default draw ran, and on release 1.0 six draws. The macros have typical views only, so paths through them, their power and the IR drop are estimates; crosstalk and dynamic drop are not analysed.
- Most figures of the Integration notes are still those of release 1.0's layout; the notes give the figures that differ for releases 1.1 and 1.2.
- The scan flush and the reset check are zero-delay simulations; hold on the chains is judged by the sign-off's timing alone.

## RTL freeze

The RTL is frozen from commit c0aa91c, which gated `rpN_error` and `m_axis_call_tlast` by their valid after the four-state reset check found them unknown. A later RTL change needs a reason from a report, a review or a failing test, and is recorded in `runs/`. Two changes were made since:

| commit | change | reason | run record |
|---|---|---|---|
| d66170e | each bit of the revision byte comes from a tie cell of its own (`cme_tie`); ID still read 0x434D4501 | the revision byte was constant logic that synthesis folded into the read mux, so no metal-only change could set a new revision | [RTL change after freeze: revision tie cells](runs/revision_cells.rst) |
| 183bd1e | STATUS bit 3 shows `stop_ack` through a two-flop `apb_clk` synchronizer, and the revision is 0x02 (ID 0x434D4502) | while a blocking call held the design clock, software could not tell a clock generator that never acknowledged from a host that had not answered; the change is built on release 1.1's metal as release 1.2 | [RTL change after freeze: stop_ack in STATUS](runs/rtl_change_stop_ack.rst) |

## Use

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: model tests, bench with mutants, coverage, the flow through placement on the current RTL, equivalence, the early sign-off, the floorplan, spare and design checks and their bad inputs (the abstract rule's bad input included), the metrics' and the hold breakdown's bad inputs, the reset check, the ID and STATUS reads on the RTL and their bad inputs, the stop-request rules and their bad input |
| `make layout` | release 1.2's layout in `build/layout`: `make base` (release 1.1's sources and flow in `build/base/src`), `make check-base-def` (its `final.def` against release 1.1's) and the change list on top (`make metal-eco`) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final`, `gds` | the flow on the current RTL, each stage saving a database in `build/flow`; it made releases 1.0 and 1.1, and CI runs it through placement |
| `make views`, `make handoff` | the abstract, nine timing models and three stand-alone SDC files of `build/layout` into `build/layout/views`, and these with the GDS, netlist and SPEF collected in `build/handoff`, with a list of the files, their sizes and the commit |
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
| `make picture` | the floorplan picture above, from `build/layout` |
| `make model` | the two protocol models (Murphi, run by rumur), outside CI |

The release run is `signoff run signoff/cme_engine.toml --release` after `make synth layout views` (the sign-off's synthesised netlist is that of the changed RTL), from a clean clone placed beside the locked limits, so that the sign-off's lock check compares them.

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
