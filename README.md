# Bengbu-CME call marshaling engine

`cme_engine` is the imported-function call marshaling engine of a co-emulation host interface chip. It takes calls from four call-site ports of an emulated design, stages their arguments in eight SRAM banks, sends them to host software as a 128-bit AXI4-Stream, takes the answers on a second stream and presents the results on four return ports. A blocking call stops the design clock until its result is ready. The block is built flat in ASAP7 at a 1.0625 GHz core clock, with 32 threads, about 54,000 placed cells and 12 SRAM macros.

![placed layout](doc/layout_place.png)

The design is **not signed off**. It is placed on its floorplan at the real clocks. Clock trees, routing and the full sign-off run are still to come (see Status). The figures below come from the runs named in the table, and `runs/` keeps their records.

## Targets and results

Figures are from the runs named. The flow figures come from `.ci/run` in a clean clone of commit c6950a7 (RTL at 4dc2df5). Placement timing is setup at SS 0.63 V 100 C with ideal clocks, scan flops, clock gates, 5 % OCV and the specification's uncertainty.

| target (the specification's) | result | run |
|---|---|---|
| outbound throughput, one beat per host cycle (goal 1000 per 1000 cycles) | 1000 | bench `workload` in `signoff --only lock,design,bench` |
| blocking call raises `stop_req` within 3 `dut_clk` cycles | 2 cycles | bench `stop` |
| about 50,000 placed cells (THREADS 32 to 96) | 54,053 at THREADS = 32 | `make place` in that CI run |
| outline 3:2, long edges west and east, 50 % utilization | core 150.66 x 225.99 um, 51.4 % placed | `make place` in that CI run |
| core_clk 1.0625 GHz, within 5 % of each period at placement | core_clk +85 ps, host_clk +177 ps, dut_clk +303 ps, apb_clk +1.5 ns, TNS 0 | `make place` in that CI run |
| SLVT at most 25 % of cells | 4.3 % | `make place` in that CI run |
| placed netlist equal to the RTL | equivalent | `make equivalence` in that CI run |
| bench catches 85 % of mutants, 70 % in control logic | 76.7 % (23 of 30), control passed | `signoff --only mutants` (open) |
| setup, hold, skew, insertion, hold-buffer share, IR drop, DRC, LVS | not run yet | needs clock trees and routing |


## Status

Closed: the specification and interface, the review table, the protocol models (`make model`, both pass), the reference model, the full RTL at THREADS = 32, the self-checking bench (19 of 19 items pass), constraints for func, shift and capture, and the flow through placement with the equivalence check, the early sign-off and the project's floorplan check.

Open, each with its reason:

- Mutants: 23 of 30 caught over all modules (85 % needed). The row stands in `signoff/pending`, and the survivors need sharper bench tests.
- `check_setup` on the placed design reports 19,256 unconstrained endpoints, the scan-enable pins of the swapped flops, and 22 inputs without an input delay. The flow does not yet stop on them, as CI should.
- Clock trees, routing, GDS, the full sign-off in every mode and corner, scan stitching and its flush simulation, coverage, the hold-buffer and skew scripts, and the hand-off views are not built yet.
- Review finding R10 (capture-mode skew) needs the clock tree.


## Use

| command | what it does |
|---|---|
| `make ci` | the test command: the checks that continuous integration runs |
| `make model` | the two protocol models (Murphi, run by rumur), outside CI |
| `make synth`, `make floorplan`, `make place` | the flow up to placement, each stage saving a database in `build/flow` |
| `make equivalence` | the placed netlist against the RTL |
| `make early` | the sign-off's early checks on the placed DEF |
| `make check-floorplan` | the project's own floorplan and scan check on the placed design |

Tools needed: the `signoff` command (the project's sign-off), the synthesis, placement and routing, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, Verilator, Python 3 with pytest, and rumur for `make model`. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. `build/` holds every result and is not part of the repository.

## Documents

| document | contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: clocks, units, sizes and margins, memories, floorplan |
| [doc/interface.rst](doc/interface.rst) | ports, formats, registers and reset behaviour, enough to verify from |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and the tests that cover them |
| [doc/protocol_model.rst](doc/protocol_model.rst) | the Murphi models of call ordering and clock stop |
| [doc/model.rst](doc/model.rst) | the Python reference model |
| [doc/rtl_edge.rst](doc/rtl_edge.rst), [doc/rtl_core.rst](doc/rtl_core.rst) | the RTL structure |
| [doc/verification.rst](doc/verification.rst) | the testbench and its runs |
| [doc/flow.rst](doc/flow.rst) | constraints and the implementation flow |
| [runs/](runs/) | the run table and a record of each run that decided something |
