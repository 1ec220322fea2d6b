# Bengbu-CME call marshaling engine

`cme_engine` is the imported-function call marshaling engine of a co-emulation host interface chip. It takes calls from four call-site ports of an emulated design, stages their arguments in eight SRAM banks, sends them to host software as a 128-bit AXI4-Stream, takes the answers on a second stream and presents the results on four return ports. A blocking call stops the design clock until its result is ready. The block is built flat in ASAP7 at a 1.0625 GHz core clock, with 32 threads, 61,142 placed cells and 12 SRAM macros, on the outline fixed at RTL freeze, and is taken from RTL to GDS in three modes (func, shift, capture).

![floorplan of the routed layout](doc/layout_final.png)

*Floorplan of the routed layout of commit 212f68b on the frozen outline of 159.948 x 239.922 um: the twelve macros by function, with a bar on their pin edge, the standard-cell density, the pins of each interface on their side, and a magnified strip of M7 tracks with the reserved ones in red. Drawn from the routed DEF by `make picture` (scripts/layout_picture.py).*

**Release 1.0** is commit 8c5d5e2, the routed layout of commit 212f68b with its hand-off views. It is **signed off**: `make signoff` ends with SIGNOFF PASS (29 checks passed, the rest not applicable) and every project check passes, and the release run `signoff run signoff/cme_engine.toml --release` in a clean clone, faults included, ends with SIGNOFF PASS (29 passed, 11 of 11 faults caught, 20 of 20 recorded figures within tolerance), and the project's own checks pass in the same clone (run record [Release 1.0](runs/release_1_0.rst), made on commit b244646, whose sign-off inputs equal those of 8c5d5e2). The RTL is frozen from commit c0aa91c.

## Targets and results

The flow figures come from `make signoff RECORD=1` at commit 212f68b (run `signoff_outline_3`, on the layout of `make final gds views`); the sign-off figures are in runs/signoff.csv, and the other rows name their run. Timing is extracted, with 5 % OCV and the specification's uncertainty, in every mode.

| target (the specification's) | result | run |
|---|---|---|
| outbound throughput, one beat per host cycle (goal 1000 per 1000 cycles) | 1000 | sign-off `bench`, run `workload` |
| blocking call raises `stop_req` within 3 `dut_clk` cycles | 2 cycles | sign-off `bench`, run `stop` |
| about 50,000 placed cells | 61,142 placed (without taps and fill), 48,339 after synthesis | sign-off `placement`, `size` |
| outline 3:2, long edges west and east, 50 % utilization, fixed at RTL freeze | die 159.948 x 239.922 um (38,375.0 um2, goal 38,300 to 38,450), core 155.628 x 233.55 um, 50.41 % | sign-off `placement`, `goals`, `make metrics` |
| setup and hold in func, shift and capture at SS, TT and FF | setup +31.8 ps (func SS), hold +18.2 ps (FF), 69 of 69 items | sign-off `slack` |
| hold in every corner and mode, hold buffers at most 8 % of standard-cell area | nine rows below; 6,968 buffers, 4.81 % | `make metrics` (hold table) |
| clock insertion about 250 ps at TT, within 350 ps at SS | core_clk mean 209.3 ps at TT, latest register 285.9 ps at SS | `make metrics` (clock table) |
| skew within 80 ps in the core, host and dut domains | 32.1, 32.2, 17.2 ps at SS | `make metrics` (clock table) |
| macro clock pins about 30 ps ahead of the flops | 10.6 to 36.5 ps ahead at SS | `make metrics` (clock table) |
| SLVT at most 25 % of cells | 2.69 % | `make metrics` (SLVT table) |
| port budgets of the specification | met in every mode, every output with a budget | sign-off `sdc`, `constrained` |
| static IR drop at most 3 % per rail | 2.09 % (14.7 mV) | sign-off `ir` |
| routing on M1 to M7, supply on M8 and M9, every third M7 track kept for the top | 0 router violations; 833 of 2,499 M7 tracks reserved and open in the abstract | sign-off `routing`, `make check-floorplan`, `make check-abstract` |
| DRC, LVS, antennas | 0 markers beyond stock in the default draw and five further draws, LVS pass, no antenna rules in the kit | sign-off `drc`, `lvs`, `antenna` |
| power of the workload | 74.8 mW, 58.6 mW of it in the macros | sign-off `power` |
| bench catches 85 % of mutants, 70 % in control logic | default draw 28 of 30 (93.3 %), control 20 of 20; `--seed 1` 26 of 30, control 19 of 20; `--seed 2` 27 of 30, control 16 of 20 | sign-off `mutants`, runs `bench_survivors_seed0` to `_seed2` |
| line and branch coverage at least 90 % | lines 100 %, branches 100 % | sign-off `coverage` |
| every scan chain shifts a pattern unchanged | 16 of 16 chains, 18,926 flops | `make scan-flush` on `final.v` |
| no control output unknown after reset | none on the RTL or on `final.v` | `make reset-check`, `make reset-check-netlist` |
| timing models of the three modes at SS, TT and FF agree with flat timing | 66 port-group slacks within 5 ps or 1 % of the period | `make check-models` |

Worst hold slack by corner and mode, from `make metrics` in the same run (ps):

| corner | mode | worst slack | failing endpoints | worst endpoint (clock) |
|---|---|---|---|---|
| SS | func | 52.8 | 0 | `u_dut_power_on_reset/settle$_DFF_PN0_/D` (dut_clk) |
| SS | shift | 52.8 | 0 | `u_dut_power_on_reset/settle$_DFF_PN0_/D` (scan_clk) |
| SS | capture | 52.8 | 0 | `u_dut_power_on_reset/settle$_DFF_PN0_/D` (scan_clk) |
| TT | func | 33.1 | 0 | `u_host_if.u_outbound.u_publish_sync.capture[3]$_DFF_P_/SI` (host_clk) |
| TT | shift | 33.1 | 0 | `u_host_if.u_outbound.u_publish_sync.capture[3]$_DFF_P_/SI` (scan_clk) |
| TT | capture | 33.1 | 0 | `u_host_if.u_outbound.u_publish_sync.capture[3]$_DFF_P_/SI` (scan_clk) |
| FF | func | 18.9 | 0 | `u_ingress.u_fifo.g_entry[5].value[156]$_DFF_P_/SI` (dut_clk) |
| FF | shift | 18.9 | 0 | `u_ingress.u_fifo.g_entry[5].value[156]$_DFF_P_/SI` (scan_clk) |
| FF | capture | 18.9 | 0 | `u_ingress.u_fifo.g_entry[5].value[156]$_DFF_P_/SI` (scan_clk) |

## Status

Closed: the specification, interface and review table (R1 to R10), the protocol models, the reference model, the RTL (frozen), the bench with mutants of three draws, coverage, the stop-request rules and the fault entries of the high review findings, the constraints of the three modes with a fanout limit, the layout on the frozen outline from synthesis to GDS with scan chains, clock trees, routing and an ECO stage, and the hand-off views: GDS, an abstract with the reserved M7 tracks open, a timing model per mode and corner, netlist, SPEF and a stand-alone SDC per mode, collected by `make handoff`. `signoff/pending` is empty. The run records [Layout on the frozen outline](runs/outline_move.rst) and [Release 1.0](runs/release_1_0.rst) give the last runs' figures and what was fixed on the way.

Open, or judged only in part:

- Review finding R1 has no fault entry: with its fix removed no port changes, because a call's last word is always in its bank at least six core cycles before the drain can read it (runs/review_faults.rst). The other ten high findings and the stop-request rule each have one.
- Two mutants of the default draw survive, and four and three of the draws `--seed 1` and `--seed 2`; each has its reason in doc/verification.rst. Mutant 12 of the default draw is listed as a weakness: it only moves `csN_ready` one or two `dut_clk` edges earlier after a reset, which the interface does not fix.
- The RTL's own assertion `publish_one_step` fails in the simulator after a reset that ends while `dut_clk` is stopped; no port is affected (doc/verification.rst, Not covered).
- The timing models cannot carry the latency-free bound on `stop_ack`; the top must apply it from the flat figure (doc/integration.rst). The model check leaves `stop_ack` out for that reason.
- Some macro clock pins lead the flops by less than the planned 30 ps: 10.6 ps at SS and 4.9 ps at TT at the least (`make metrics`). Hold is met at every macro input in every corner, so the lead was not rebuilt.
- The sign-off's DRC runs on 77 of the die's 384 windows a draw; six draws ran. The macros have typical views only, so paths through them, their power and the IR drop are estimates; crosstalk and dynamic drop are not analysed.
- The scan flush and the reset check are zero-delay simulations; hold on the chains is judged by the sign-off's timing alone.

## RTL freeze

The RTL is frozen from commit c0aa91c, the last RTL change, which gated `rpN_error` and `m_axis_call_tlast` by their valid after the four-state reset check found them unknown. A later RTL change needs a reason from a report, a review or a failing test, and is recorded in `runs/`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: model tests, bench with mutants, coverage, the flow through placement, equivalence, the early sign-off, the floorplan and design checks and their bad inputs (the abstract rule's bad input included), the metrics' bad inputs, the reset check, the stop-request rules and their bad input (500 s in a clean clone of 8c5d5e2) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final`, `gds`, `views` | the flow, each stage saving a database in `build/flow`; `views` writes the abstract, nine timing models and three stand-alone SDC files into `build/flow/views` |
| `make handoff` | the GDS, netlist, SPEF and views collected in `build/handoff`, with a list of the files, their sizes and the commit |
| `make signoff` | the full sign-off run, then the project's own checks: clock, hold, SLVT and utilization metrics, scan trace and flush, reset check, the abstract's reserved tracks, a small top routed across the abstract, and the timing models against flat timing; `RECORD=1` renews runs/signoff.csv |
| `make check-models-fails`, `make check-abstract-route-fails` | the bad inputs of the model check and of the routed-top check |
| `make equivalence` | the placed netlist against the RTL |
| `make early` | the sign-off's early checks on the placed DEF |
| `make check-floorplan`, `make check-design` | the project's floorplan, scan, constraint, macro and supply checks |
| `make stop-rules` | the stop-request rules, checked over every bench run |
| `make picture` | the floorplan picture above, from the routed DEF |
| `make model` | the two protocol models (Murphi, run by rumur), outside CI |

The release run is `signoff run signoff/cme_engine.toml --release` after `make final gds views`, from a clean clone.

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
| [doc/metrics.rst](doc/metrics.rst) | the layout metrics that the sign-off does not measure, with the hold table |
| [doc/integration.rst](doc/integration.rst) | integration notes for the top level: outline and pins, reserved M7 tracks, supply and IR drop, clock insertion, port budgets, resets, clock stop, test mode, estimates |
| [runs/](runs/) | the run table and a record of each run that decided something |
