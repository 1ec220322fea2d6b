# Bengbu-CME call marshaling engine

`cme_engine` is the imported-function call marshaling engine of a co-emulation host interface chip. It takes calls from four call-site ports of an emulated design, stages their arguments in eight SRAM banks, sends them to host software as a 128-bit AXI4-Stream, takes the answers on a second stream and presents the results on four return ports. A blocking call stops the design clock until its result is ready. The block is built flat in ASAP7 at a 1.0625 GHz core clock, with 32 threads, 58,861 placed cells and 12 SRAM macros, and is taken from RTL to GDS in three modes (func, shift, capture).

![floorplan of the routed layout](doc/layout_final.png)

*Floorplan of the routed layout of commit ff7b905, on the earlier outline of 154.98 x 232.47 um: the twelve macros by function, with a bar on their pin edge, the standard-cell density, the pins of each interface on their side, and a magnified strip of M7 tracks with the reserved ones in red. Drawn from the routed DEF by `make picture` (scripts/layout_picture.py).*

The routed layout of commit ff7b905 is **signed off**: `make signoff` ends with SIGNOFF PASS (28 checks passed, the rest not applicable) and every project check passes. The RTL is frozen from commit c0aa91c.

## Targets and results

The flow figures come from the run of commit ff7b905 (`make signoff` on the layout of `make final gds views`); the sign-off figures are its `signoff run --record` (runs/signoff.csv), and the other rows name their run. Timing is extracted, with 5 % OCV and the specification's uncertainty, in every mode.

| target (the specification's) | result | run |
|---|---|---|
| outbound throughput, one beat per host cycle (goal 1000 per 1000 cycles) | 1000 | sign-off `bench`, run `workload` |
| blocking call raises `stop_req` within 3 `dut_clk` cycles | 2 cycles | sign-off `bench`, run `stop` |
| about 50,000 placed cells | 58,861 placed (without taps and fill), 47,747 after synthesis | sign-off `placement`, `size` |
| outline 3:2, long edges west and east, about 50 % utilization | core 150.66 x 225.99 um, die 154.98 x 232.47 um, 53.3 % | sign-off `placement`, `make metrics` |
| setup and hold in func, shift and capture at SS, TT and FF | setup +56.9 ps (func SS), hold +17.2 ps (FF), 69 of 69 items | sign-off `slack` |
| clock insertion about 250 ps at TT, within 350 ps at SS | core_clk mean 231.7 ps at TT, latest register 311.1 ps at SS | `make metrics` (clock table) |
| skew within 80 ps in the core, host and dut domains | 30.7, 27.0 and 18.9 ps at SS | `make metrics` (clock table) |
| macro clock pins about 30 ps ahead of the flops | 28.3 to 38.5 ps ahead at SS | `make metrics` (clock table) |
| hold buffers at most 8 % of standard-cell area | 3.64 % (5,062 buffers) | `make metrics` (hold table) |
| SLVT at most 25 % of cells | 3.89 % | `make metrics` (SLVT table) |
| static IR drop at most 3 % per rail | 1.96 % (13.7 mV) | sign-off `ir` |
| DRC, LVS, routing, antennas | 0 markers beyond stock, LVS pass, 0 router violations, no antenna rules in the kit | sign-off `drc`, `lvs`, `routing`, `antenna` |
| power of the workload | 74.5 mW, 58.6 mW of it in the macros | sign-off `power` |
| bench catches 85 % of mutants, 70 % in control logic | default draw 28 of 30 (93.3 %), control 20 of 20; `--seed 1` 26 of 30, control 19 of 20; `--seed 2` 27 of 30, control 16 of 20 | sign-off `mutants`, runs `bench_survivors_seed0` to `_seed2` |
| line and branch coverage at least 90 % | lines 100 %, branches 100 % | sign-off `coverage`, run `bench_survivors_coverage` |
| every scan chain shifts a pattern unchanged | 16 of 16 chains, 18,926 flops | `make scan-flush` on `final.v` |
| no control output unknown after reset | none on the RTL or on `final.v` | `make reset-check`, `make reset-check-netlist` |

## Status

Closed: the specification, interface and review table (R1 to R10), the protocol models, the reference model, the RTL (frozen), the bench with mutants, coverage and the protocol counterexamples, the constraints of the three modes, and the flow from synthesis to GDS with scan chains, clock trees, routing, an ECO stage and the hand-off views (GDS, an abstract with the reserved M7 tracks open, a Liberty model per mode and corner, netlist, SPEF, a stand-alone SDC per mode), checked against the flat routed timing on the old outline ([Timing models on the old outline](runs/views_models.rst)). `signoff/pending` is empty. The run records [Clock trees and routing](runs/cts_route_first.rst) and [First sign-off run](runs/signoff_first.rst) give the figures and what was fixed on the way.

Open, or judged only in part:

- Two mutants of the default draw survive (93.3 % caught), and 3 and 7 of the draws `--seed 1` and `--seed 2`; each has its reason in doc/verification.rst. The RTL's own assertion `publish_one_step` fails in the simulator after a reset that ends while `dut_clk` is stopped (doc/verification.rst, Not covered).
- The sign-off's DRC ran on 77 of the die's 384 windows; the macros have typical views only, so paths through them and their power are estimates; crosstalk is not analysed.
- The scan flush and the reset check are zero-delay simulations; hold on the chains is judged by the sign-off's timing alone.
- The die outline that 50 % utilization gives at freeze is stated in doc/plan.rst (RTL freeze); it is not yet part of the locked limits.

## RTL freeze

The RTL is frozen from commit c0aa91c, the last RTL change, which gated `rpN_error` and `m_axis_call_tlast` by their valid after the four-state reset check found them unknown. A later RTL change needs a reason from a report, a review or a failing test, and is recorded in `runs/`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: the checks that continuous integration runs (model tests, bench with mutants, coverage, the flow through placement, equivalence, the early sign-off, the floorplan and design checks and their bad inputs, the metrics' bad inputs, the reset check). It took 6 min 48 s in a clean clone of commit 623b2bb; since the floorplan check reads the routed abstract, it now also runs the flow through the final stage, which has not been timed in CI |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final`, `gds`, `views` | the flow, each stage saving a database in `build/flow`; `views` writes the abstract, nine timing models and three stand-alone SDC files into `build/flow/views` |
| `make handoff` | the GDS, netlist, SPEF and views collected in `build/handoff`, with a list of the files |
| `make check-models`, `make check-models-fails` | each timing model against the flat routed timing of its port groups, and the check's bad inputs |
| `make check-abstract-route`, `make check-abstract-route-fails` | a small top routed across the abstract on the reserved M7 tracks, and the same top against the router's own abstract |
| `make ci` | the test command, run by `.ci/run` (6 min 48 s in a clean clone of commit 623b2bb): the checks that continuous integration runs (model tests, bench with mutants, coverage, the flow through placement, equivalence, the early sign-off, the floorplan and design checks and their bad inputs, the metrics' bad inputs, the reset check, the stop request rules and their bad input) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final`, `gds`, `views` | the flow, each stage saving a database in `build/flow` |
| `make signoff` | the full sign-off run, then the project's own checks: clock, hold, SLVT and utilization metrics, scan trace and flush, reset check |
| `make equivalence` | the placed netlist against the RTL |
| `make early` | the sign-off's early checks on the placed DEF |
| `make check-floorplan`, `make check-design` | the project's floorplan, scan, constraint, macro and supply checks |
| `make picture` | the floorplan picture above, from the routed DEF |
| `make stop-rules`, `make stop-rules-fails` | every bench run with the rules of the `stop_req` merge checked inside the engine, and the `stop` run on an RTL copy with a planted fault |
| `make picture` | the layout picture above |
| `make model` | the two protocol models (Murphi, run by rumur), outside CI |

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
| [doc/flow.rst](doc/flow.rst) | constraints and the implementation flow |
| [doc/metrics.rst](doc/metrics.rst) | the layout metrics that the sign-off does not measure |
| [doc/integration.rst](doc/integration.rst) | integration notes for the top level: outline and pins, reserved M7 tracks, supply and IR drop, clock insertion, port budgets, resets, clock stop, test mode, estimates |
| [runs/](runs/) | the run table and a record of each run that decided something |
