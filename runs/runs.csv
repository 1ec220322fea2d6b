run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
synth_threads64,2026-12-22,f71be03,synthesis,-0.003,,,,,17714.7,"THREADS = 64: 62,642 cells, 23,298 flops; slack by the synthesis estimate; area with the macros' Liberty area"
synth_threads48,2026-12-22,f71be03,synthesis,-0.021,,,,,16548.4,"THREADS = 48: 55,556 cells, 21,122 flops"
synth_threads32,2026-12-22,f71be03,synthesis,-0.003,,,,,15252.5,"THREADS = 32: 47,754 cells, 18,945 flops"
floorplan_m8_over_rails,2026-12-22,f71be03,floorplan,,,,,,,"no grid: 138 rail bands without a via under 1.6 um M8 straps"
floorplan_reserve_first,2026-12-22,f71be03,floorplan,,,,,,,"grid after the M7 blockages: 210 supply parts with 3,408 cells cut off"
place_threads64_core162,2026-12-22,f71be03,placement,0.0737,0.0,,,,20222,"THREADS = 64 in 162.0 x 243.0 um: 51.4 % utilization, 68,670 cells"
place_threads32_core162,2026-12-22,f71be03,placement,0.0604,0.0,,,,17491,"THREADS = 32 in 162.0 x 243.0 um: 44.4 % utilization, below the floorplan target"
place_threads32,2026-12-22,f71be03,placement,0.0667,0.0,,,,17452,"THREADS = 32 in 152.82 x 229.23 um: 49.8 % utilization, 53,242 cells, SLVT 2.9 %; ideal clocks"
place_threads32_core150,2026-12-22,f71be03,placement,0.0460,0.0,,,,17487,"THREADS = 32 in 150.66 x 225.99 um, sized for 50 % at the floorplan: 51.4 % placed, 53,394 cells, SLVT 2.8 %; ideal clocks"
crossings_placed,2026-12-22,f71be03,placement,,,,,,,"sign-off crossing check on place.def: every crossing listed but STATUS bit 2 (flush_busy), decoded from a two-bit state"
place_flush_flag,2026-12-22,f71be03,placement,0.0704,0.0,,,,17539,"RTL with the registered flush flag: 51.5 % placed, 54,154 cells, SLVT 4.0 %; the equivalence check passes; crossings pass 13 of 13"
bench_first,2026-12-22,e44ab6c,bench,,,,,,,"19 of 19 bench items; mutants 23 of 30 (76.7 %), control passed"
ci_clean_clone,2026-12-22,c6950a7,placement,0.0851,0.0,,,,17477,"make ci in a clean clone: model tests, bench 19/19, mutants open (23/30), place 54,053 cells at 51.4 %, SLVT 4.3 %, equivalence check equivalent, early PARTIAL, floorplan check and its bad input pass; 14 min"
coverage_first,2026-12-22,78dbd17,coverage,,,,,,,"lines 859 of 859 (100 %), branches 262 of 264 (99.2 %); not taken: scan_clk arm of the clock mux, two-cycle APB setup arm"
bench_mutants,2026-12-22,eaef279,bench,,,,,,,"19 of 19 bench items, 12 runs in 9.1 s; mutants 26 of 30 (86.7 %), control 20 of 20; survivors 5, 12, 14, 25"
coverage_bench_mutants,2026-12-22,eaef279,coverage,,,,,,,"lines 859 of 859 (100 %), branches 262 of 264 (99.2 %)"
cts_route_stitch_at_place,2026-12-22,c87a7b5,clock tree,,,,,,,"working copy before f31f153; chains stitched after global placement: 11,975 hold buffers at the clock tree stage, repair in func only"
cts_route_stitch_by_leaf,2026-12-22,f31f153,clock tree,,,,,,,"chains stitched after the tree by leaf and location: 3,474 hold buffers on the same placement"
route_grid_faults,2026-12-22,f31f153,detailed route,,,,,148,,"148 router faults on the grid: 132 M8 islands under reserved M7 tracks, 16 V8 cut spacing at macro straps; fixed in 8d89aac"
final_ff7b905,2026-12-22,ff7b905,final,0.0497,0.0,0.0173,0,0,11160.7,"extracted, worst over func/shift/capture at slow and fast; 5,062 hold buffers (3,127 tree, 1,322 route, 631 ECO)"
signoff_run1,2026-12-22,690de6e,signoff,,,,,11,,"SIGNOFF FAIL, 20 passed: structure, gatesim, power, ir (bench), electrical (scan_out), constrained, exceptions, drc (V7.M7.EN.1), record"
signoff_run2,2026-12-22,d575409,signoff,0.0726,,0.0164,,0,11106.3,"SIGNOFF FAIL, 25 passed: gatesim (stop_req rise at 0 ns), structure (s_axis_ret_tlast), ir 4.56 % at the return buffers"
signoff_run3,2026-12-22,ff7b905,signoff,0.0569,0.0,0.0172,0,0,11160.7,"SIGNOFF PASS, 28 passed; IR 1.96 %, power 74.5 mW, 58,861 cells, 53.3 %; own checks pass"
ci_clean_clone_2,2026-12-22,623b2bb,placement,0.0723,0.0,,,,17416,"make ci in a clean clone with an empty HOME: model tests, bench 19/19, mutants 26/30, coverage 100 %/99.2 %, place 52,804 cells, equivalence, early PARTIAL (4 passed), floorplan and design checks with their bad inputs, metrics bad inputs, reset check; 6 min 48 s"
insertion_ff7b905,2026-12-22,ff7b905,final,,,,,,,"clock insertion per corner by scripts/clock_insertion.tcl on final.odb and final.spef of the layout of commit ff7b905, one session per corner and mode, 2 threads: core_clk latest 311.1, 243.4, 208.4 ps at SS, TT, FF; scan_clk in capture latest 374.9, 289.8, 248.0 ps; core_clk macro lead 28.3 to 35.9, 21.6 to 28.9, 17.7 to 25.9 ps"
bench_lane_order,2026-12-22,54cafca,bench,,,,,,,"19 of 19 bench items, 12 runs in 5.6 s; same_edge ends with the lane-order phase (11 us simulated, 9 us before)"
coverage_lane_order,2026-12-22,54cafca,coverage,,,,,,,"lines 859 of 859 (100 %), branches 262 of 264 (99.2 %), unchanged"
review_faults,2026-12-22,59a37c1,bench,,,,,,,"10 review faults (R2-R6, S1-S5), each seen to fail its named run in a patched copy, built by Verilator and by the sign-off's bench check; the R1 patch passes all 12 runs and has no fault; the release faults check was not run"
views_models_old_outline,2026-12-22,4e6a2c4,views,,,,,,,"make check-models PASS on the old-outline layout of ff7b905: 66 port-group slacks of the nine models within 4.22 ps of the flat run; the SS models against the FF flat run up to 332 ps apart (make check-models-fails); abstract with 808 of 808 reserved M7 tracks open"
review_r1_margin,2026-12-22,115c833,bench,,,,,,,"R1 ready flag undone (ready at the reservation, and also in its own cycle): 12 runs pass by hand and 19 of 19 bench items in the sign-off; a monitor in a copy gives load to bank write at most 2 core cycles and take to first data read at least 10 on the RTL, 9 and 8 on the two patches; a directed bank-6 phase passes on all three; R1 has no fault"
bench_mutants_seed0,2026-12-22,c6a42d8,bench,,,,,,,"signoff --only lock,design,bench,mutants, default draw: 26 of 30 (86.7 %), control 20 of 20; survivors 5, 12, 14, 25; lock failed on the limits file that c5ab804 takes in; bench runs 7.8 s"
bench_mutants_seed1,2026-12-22,c5ab804,bench,,,,,,,"the same with --seed 1: 24 of 30 (80 %, below the 85 % bar), control 19 of 20; survivors 2, 3, 10, 12, 20, 25 and 111 (control)"
bench_mutants_seed2,2026-12-22,c5ab804,bench,,,,,,,"the same with --seed 2: 27 of 30 (90 %), control 16 of 20; survivors 1, 10, 21 and 97, 99, 105, 109 (control)"
bench_survivors_seed0,2026-12-22,885d42b,bench,,,,,,,"default draw: 28 of 30 (93.3 %), control 20 of 20; 5 caught by one_thread, 14 by stop; survivors 12, 25; bench 19 of 19 items, runs 7.2 s"
bench_survivors_seed1,2026-12-22,885d42b,bench,,,,,,,"--seed 1: 26 of 30 (86.7 %), control 19 of 20; 3 caught by same_edge, 25 by one_thread; survivors 2, 10, 12, 20, 111"
bench_survivors_seed2,2026-12-22,885d42b,bench,,,,,,,"--seed 2: 27 of 30 (90 %), control 16 of 20; survivors unchanged"
bench_survivors_coverage,2026-12-22,885d42b,bench,,,,,,,"signoff --only coverage: lines 859 of 859, branches 264 of 264"
stop_rules,2026-12-22,885d42b,bench,,,,,,,"make stop-rules: 12 of 12 runs pass, 2,657 rule checks, 21.9 s; publish_one_step of the input FIFO fails 2 times in reset_core and 3 in reset_dut, listed only"
insertion_71e2451,2026-12-22,71e2451,final,,,,,,,"clock insertion per corner by scripts/clock_insertion.tcl on final.odb and final.spef of the layout of commit 71e2451 on the frozen outline, one session per corner and mode, 2 threads: core_clk latest 326.1, 253.7, 216.1 ps at SS, TT, FF; scan_clk in capture latest 389.5, 303.0, 257.9 ps; core_clk macro lead 21.0 to 40.4, 16.3 to 30.3, 13.8 to 25.5 ps; dut_clk macro lead 34.5 to 37.0, 26.1 to 28.9, 21.8 to 25.0 ps; functional clocks and leads as in make metrics"
signoff_outline_1,2026-12-22,a04c05c,signoff,0.0469,0.0,0.0163,0,0,11256.2,"frozen outline, columns at x 82.944 and 124.416 um: SIGNOFF FAIL on electrical (40 scan enables at 328 ps at SS) and record; die 38,375 um2, goal met; IR 2.97 %"
signoff_outline_2,2026-12-22,71e2451,signoff,0.0464,0.0,0.0163,0,0,11256.5,"as outline_1 with scan_en freed for the ECO slew repair: SIGNOFF PASS, 29 passed; own checks pass; IR 2.97 % (20.8 mV) beside bank 3"
drc_seeds_71e2451,2026-12-22,71e2451,signoff,,,,,0,,"signoff --only drc --seed 1 to 5: each 77 windows, 0 markers beyond stock"
signoff_outline_b,2026-12-22,212f68b,signoff,,,,0,,,"columns back at x 79.488 and 120.96 um: IR 2.09 %; electrical failed on scan_out_buffer_10 at 324.1 ps at SS; run stopped"
signoff_outline_3,2026-12-22,212f68b,signoff,0.0318,0.0,0.0182,0,0,11323.6,"SIGNOFF PASS, 29 passed, recorded; own checks pass; IR 2.09 % (14.7 mV), power 74.8 mW, 61,142 cells, 50.4 %, hold buffers 6,968 (4.81 %)"
drc_seeds_212f68b,2026-12-22,212f68b,signoff,,,,,0,,"signoff --only drc --seed 1 to 5: each 77 windows, 0 markers beyond stock; 217 distinct windows with the default draw"
insertion_212f68b,2026-12-23,212f68b,final,,,,,,,"clock insertion per corner by scripts/clock_insertion.tcl on final.odb and final.spef of the layout of commit 212f68b on the frozen outline, one session per corner and mode, 2 threads: core_clk latest 285.9, 224.5, 192.8 ps at SS, TT, FF; scan_clk in capture latest 358.7, 278.3, 237.2 ps; core_clk macro lead 10.6 to 36.5, 4.9 to 28.8, 1.6 to 25.4 ps; dut_clk macro lead 33.9 to 34.7, 26.7 to 27.0, 23.0 to 23.1 ps; functional clocks and leads as in make metrics"
release_1_0,2026-12-22,b244646,signoff,0.0318,0.0,0.0182,0,0,11323.6,"signoff run --release in a clean clone after make final gds views: SIGNOFF PASS, 29 passed, faults 11 of 11, record 20 of 20; own checks of make signoff pass in the same clone"
ci_clean_clone_3,2026-12-22,8c5d5e2,placement,,,,,,,".ci/run in a clean clone with an empty HOME: passed in 500 s"
ci_clean_clone_b244646,2026-12-22,b244646,placement,,,,,,,".ci/run failed on check-design-fails: the bad context macro no longer left the core after the east strip widened; fixed in 8c5d5e2"
metal_eco_scratch,2026-12-23,16e9b44,metal eco,0.0275,0.0,0.0189,,0,,"make metal-eco ECO=tests/cases/metal_eco_scratch.txt on release 1.0 rebuilt at c0fed8b, 4 threads: 164 s, 3 nets routed again, 0 violations, placement as the base, timing as the base; check-base-layers pass in 297 s; check-base-layers-fails failed the moved, resized and added layouts in 1093 s; metal-eco-fails refused 7 lists in 14 s"
signoff_1_1_first,2026-12-23,a612063,signoff,0.0678,0.0,0.0162,,0,11329.0,"make signoff RECORD=1 on the first layout with spares and revision cells: SIGNOFF FAIL on ir, VDD 3.24 % at a clock leaf buffer at the west end of an east-strip row fed from 11 um away; supply stacks at macro keep-outs rebuilt on their straps"
signoff_1_1_second,2026-12-23,0a0bd8f,signoff,0.0699,0.0,0.0172,,0,,"make signoff RECORD=1 with the rebuilt stacks: ir 1.91 %, SIGNOFF FAIL on electrical, 9 pins of the inverted test_mode net at up to 339 ps of slew at SS; the ECO stage frees test_mode for slew repair"
signoff_1_1,2026-12-23,760d68c,signoff,0.0707,0.0,0.0172,19,0,11406.6,"make signoff RECORD=1 on the release 1.1 layout (flow inputs of e0672b2): SIGNOFF PASS, 29 passed, lock compared; every own check passed; ir 1.91 %, 76.4 mW, 60,459 placed cells, 4,517 hold buffers (3.15 %); overflow is global-route edges over adjusted capacity after repair"
eco_trial_revision_0x02,2026-12-23,914f4bd,metal eco,0.0707,0.0,0.0172,,0,,"make eco-trial on the release 1.1 layout: 2 nets routed again, 0 violations, base layers pass, ID read 0x434D4502 on eco.v, sign-off rtl, lvs, slack, electrical, routing pass; frozen passed once M1 was left out of its layers; equivalence checker inconclusive on the routed netlist"
hold_breakdown_1_1,2026-12-23,914f4bd,final,,,,,,,"make hold-breakdown on the release 1.1 layout: 4,517 buffers, scan shift 1,149, input ports 1,822, capture-mode between domains 794, macro inputs 512, output ports 190, in one domain 42, removal 8"
release_1_1,2026-12-23,760d68c,signoff,0.0707,0.0,0.0172,19,0,11406.6,"signoff run --release in a clean clone beside the locked limits after make final gds views: SIGNOFF PASS, 30 passed, lock compared, faults 11 of 11, record 20 of 20; final.def equal to the working build's; own checks of make signoff pass in the same clone"
ci_clean_clone_f1b5953,2026-12-23,f1b5953,placement,,,,,,,".ci/run failed on check-design in 495 s: 2,192 supply pins of the spares and revision twins unconnected on the placed layout, and 192 spare flop clocks unclocked; fixed in 1a1ca86"
rebuild_1a1ca86,2026-12-23,1a1ca86,final,0.0611,0.0,0.0175,,,,"make final gds views from the floorplan of signoff_1_1 with the supplies connected at placement: final.def and final.v equal to signoff_1_1's, dates aside"
ci_clean_clone_1a1ca86,2026-12-23,1a1ca86,placement,,,,,,,".ci/run in a clean clone with an empty HOME: passed in 513 s"
release_1_1_1a1ca86,2026-12-23,1a1ca86,signoff,0.0707,0.0,0.0172,19,0,11406.6,"signoff run --release in a clean clone beside the locked limits after make final gds views: SIGNOFF PASS, 30 passed, lock compared, faults 11 of 11, record 20 of 20; final.def equal to signoff_1_1's; own checks of make signoff pass in the same clone"
eco_stop_ack_y015,2026-12-23,183bd1e,metal-eco,0.0611,0.0,-0.0131,,0,11406.6,"first stop_ack list, synchronizer and read term in spare_centre2_y015 from the stop_ack input buffer: hold -13.1 ps at FF in shift and capture on stop_ack into the first stage; router's timer on the stage's extraction"
eco_stop_ack_buffers,2026-12-23,183bd1e,metal-eco,0.0611,0.0,0.0175,,0,11406.6,"three spare buffers on stop_ack: hold as the base; sign-off equiv failed at u_apb_regs.apb_prdata[3] (read term of the wrong polarity)"
eco_stop_ack_mended,2026-12-23,c2adec4,metal-eco,0.0611,0.0,0.0175,,0,11406.6,"read term mended: equiv, rtl, frozen, lvs, slack, electrical, drc, power, ir pass; 12 masks changed (V1 to M7) by nets of the base routed up to M7"
eco_stop_ack_low_nets,2026-12-23,7eeb53e,metal-eco,0.0611,0.0,0.0175,,0,11406.6,"nets of the base on M1 to M3 only, no buffer: 6 masks (two other nets moved on V3 and M4); with one spare buffer on stop_ack: 4 masks V1 M2 V2 M3, no other net moved (kept)"
signoff_1_2,2026-12-23,6af3e62,signoff,0.0707,0.0,0.0172,,0,11406.6,"make signoff RECORD=1 on make layout: SIGNOFF PASS, 30 passed, lock compared; every project check passes"
ci_clean_clone_46cdf56,2026-12-23,46cdf56,placement,,,,,,,".ci/run in a clean clone with an empty HOME: passed in 446 s"
release_1_2_base_first,2026-12-23,46cdf56,final,0.0611,0.0,0.0175,,,,"clean-clone make layout: the base's route.def differed from release 1.1's in 326 lines with equal stage stamps, so check-base-def failed; routing again from cts.odb gave release 1.1's final.def"
release_1_2,2026-12-23,7914d6c,signoff,0.0707,0.0,0.0172,,0,11406.6,"signoff run --release in a clean clone of 7914d6c beside the locked limits, after make synth layout views: SIGNOFF PASS, 31 passed, lock 2/2, faults 11/11, record 20/20; the base final.def passed at the first attempt; every project check passes; make handoff"
ci_clean_clone_0e8dcc3,2026-12-23,0e8dcc3,placement,,,,,,,".ci/run in a clean clone with an empty HOME: passed in 531 s"
release_1_2b,2026-12-23,1a88944,signoff,0.0707,0.0,0.0172,,0,11406.6,"signoff run --release in a clean clone of 1a88944 (bench phases against the survivors of seeds 5 to 8) beside the locked limits: SIGNOFF PASS, 31 passed, lock 2/2, faults 11/11, record 20/20, default mutants 28/30 and 20/20; every project check passes; make handoff"
ci_clean_clone_1a88944,2026-12-23,1a88944,placement,,,,,,,".ci/run in a clean clone with an empty HOME: passed in 635 s"
g1200_run1,2026-12-23,662c7f5,signoff,0.0281,0.0,0.0128,,,,"release 2.0 run 1 (release 1.2's spare spacing): place +38.5 ps, final +25.6/+14.0 ps by the flow; signoff run signoff/cme_engine_1200.toml --only slack,electrical (g1200_slack): 69 of 69 and 28 of 28 passed; not kept, spare reach"
g1200_run2,2026-12-23,ce0e7a2,signoff,0.0415,0.0,0.0193,,0,12010.5,"release 2.0 run 2 (13 spare rows): make signoff RECORD=1: SIGNOFF PASS, 29 passed; make metrics failed: hold buffers 8.37 % (13,092), utilization 52.30 %, from the hold repair's padding on routes"
route_repeat_base,2026-12-23,3c30c63,routing,,,,,,,"make route-repeat PART=1.2: release 1.1's routing stage twice at once from its cts.odb, 8 threads each on 15 cores: both route.def equal the base's (e8e49067...), logs differ only in run times and paths"
signoff_2_0,2026-12-24,8ed7fe5,signoff,0.0360,0.0,0.0046,,0,11244.0,"release 2.0 run 3 (hold repair without padding): make signoff RECORD=1: SIGNOFF PASS, 29 passed; every project check passed; hold buffers 2,902 (2.10 %), utilization 50.19 %, SLVT 7.48 %, power 80.52 mW, IR 2.12 %"
drc_draws_2_0,2026-12-24,8ed7fe5,drc,,,,,0,,"signoff --only drc --seed 1 to 4 on run 3: every draw passed; with the default draw 208 of 384 windows (make drc-windows)"
r12_slack,2026-12-24,b17c4e4,signoff,0.0707,0.0,0.0172,,,,"release 1.2's layout with the constraints that take CORE_PERIOD_PS: signoff run signoff/cme_engine.toml --only slack: 69 of 69 passed, as signed off"
release_2_0,2026-12-24,2847455,signoff,0.0360,0.0,0.0046,,0,11244.0,"signoff run signoff/cme_engine_1200.toml --release in a clean clone of 2847455 beside the locked files: SIGNOFF PASS, 30 passed, lock 3/3, faults 11/11, record 20/20; final.def rebuilt equal to the committed SHA-256; make signoff-own passed"
ci_clean_clone_5635f77,2026-12-24,5635f77,placement,,,,,,,".ci/run in a clean clone with an empty HOME: passed in 1222 s"
r12_own,2026-12-24,7ba8135,signoff,,,,,,,"make signoff-own PART=1.2 on release 1.2's layout rebuilt with this release's sources: every project check passed; ECO final.def c1a04142... as before"
signoff_1_2c,2026-12-24,5635f77,signoff,0.0707,0.0,0.0172,,0,11406.6,"release 1.2 with this release's sources (constraints from CORE_PERIOD_PS=941.1): signoff run signoff/cme_engine.toml: SIGNOFF PASS, 31 passed, record 20/20; with make signoff-own PART=1.2 every project check passed"
r21_bench,2026-12-24,6953309,rtl,,,,,,,"release 2.1 RTL (macro clock gates): make bench: lock, design, bench 19/19, mutants 27 of 30 (90 %, 1 equivalent), control 20 of 20, survivors 5, 12, 25; make coverage 859/859 lines, 264/264 branches; make equivalence on place.v EQUIVALENT"
r21_run1,2026-12-24,6953309,signoff,0.0402,0.0,0.0111,,,,"release 2.1 run 1: place +71.3 ps, cts +23.1/+12.0, final +31.3/+7.6 by the flow; signoff run --only power,slack,electrical (r21_quick): power 45.37 mW, slack 69/69, electrical FAIL: clkbuf_leaf_0__19738_ drives 33 pins (a lockup latch on a 32-pin leaf)"
r21_run2,2026-12-24,3de315a,signoff,0.0452,0.0,0.0109,,,,"release 2.1 run 2 (lockup latch rule): cts +28.6/+12.0, final +36.7/+10.6; r21_quick2: power 45.48 mW, slack 69/69, electrical 28/28; hold buffers 3,417 (2.48 %), util 50.35 %; make coupling-hold (400 ends a mode): 7 rows, 3 ends short by up to 3.6 ps"
r21_run3,2026-12-24,3de315a,eco,,,,,,,"release 2.1 run 3: coupling guard as hold uncertainty of the shortfall alone: no end missed the 5 ps ECO margin, no buffer added; final.def equal to run 2's"
r21_run4,2026-12-24,3de315a,eco,,,,,,,"release 2.1 run 4: guard measured after another mode's guard was set on the same clock pin (a pin's uncertainty holds in every mode); stopped before final"
r21_run5,2026-12-24,9ebe654,final,,,,,,,"release 2.1 run 5: guard per clock pin from the slack before any guard: 3 hold buffers; final +36.7/+10.6 by the flow; final.def a39389d1..."
rebuild_2_0,2026-12-24,8a9524d,final,,,,,,,"make rebuild-2.0 (sources of 09ff593 in ../cme-release-2.0): synthesised netlist equal; cts.def and global_route.odb equal; route.def differs from the signed-off one by one M2 via (23 lines), twice; final.def 4a5cd184... not the committed c4257897...; cells and placement unchanged"
rebuild_1_2,2026-12-24,8a9524d,route,,,,,,,"make rebuild-1.2: release 1.1's base rebuilt from 1a1ca86: cts.def equal; route.def differs by 261 lines and final.def (ECO stage) by 8,970 lines from release 1.1's; check-base-def stopped the build"
route_again_rel20,2026-12-24,2847455,route,,,,,,,"the route stage run again in the clean clone of release 2.0's release run (/var/cache/rel20/cme), from the same cts.odb and global routes: route.def 74735195..., as in the releases' tree, where the same clone had given the signed-off b97b7e45... on 2026-12-23"
signoff_2_1,2026-12-24,f3aa063,signoff,0.0452,0.0,0.0109,,0,11301.1,"release 2.1, layout of run 5: make signoff RECORD=1: SIGNOFF PASS, 29 passed; 45.48 mW (idle 33.42), IR 1.27/1.82 %, hold buffers 2.49 %, SLVT 3.71 %, util 50.35 %; every project check passed, coupling estimate least left 0.67 ps"
release_2_1,2026-12-24,099c08a,signoff,0.0452,0.0,0.0109,,0,11301.1,"signoff run signoff/cme_engine_2_1.toml --release in a clean clone beside the locked files (built on f3aa063): SIGNOFF PASS, 30 passed, faults 11/11, record 20/20; final.def rebuilt equal to the committed SHA-256; make signoff-own passed"
ci_clean_clone_f6b8857,2026-12-24,f6b8857,placement,,,,,,,".ci/run in a clean clone with an empty HOME: passed in 1283 s"
drc_draws_2_1,2026-12-24,f6b8857,signoff,,,,,0,,"release 2.1: signoff --only drc, default draw and --seed 1 to 10, all PASS; 242 of 384 windows (63 %) counted over seeds 1 to 8; the count stopped on seed 9 (two windows on one grid place); stopped for time"
layout_3_0_run1,2026-12-24,9d8ef2a,route,0.0361,0.0,0.0098,0,375,,"release 3.0 run 1, compact 3:2 outline 142.992 x 214.488 um, east column at x = 105.408 um: placement +39.3 ps, global route 14 gcell edges over the adjusted capacity by 14 tracks, all with free tracks; detailed route left 375 end-of-line and minimum-area faults on VSS M2 rails starting under an M9 strap's via column at x = 123.2 um; stopped"
layout_3_0_run2,2026-12-24,75567e7,final,0.0354,0.0,0.0102,0,0,,"release 3.0 run 2, east column at x = 103.68 um: placement +54.1 ps, CTS +28.4/+10.5 ps, global route 9 gcell edges over the adjusted capacity by 9 tracks, all with free tracks, +13.1/+9.1 ps after repair; 0 router violations; ECO 3 hold buffers; final +35.4/+10.2 ps (flow's timer); final.def eed4866f..."
coupling_hold_all_2_1,2026-12-24,f4d592c,signoff,,,,,,,"release 2.1: make coupling-hold PART=2.1 on every hold end from run signoff_2_1's FF extraction: FAIL, u_tracker.g_thread[20].g_entry[1].stored[14]$_DFF_P_/SI short of its estimated delta by 0.36 ps (func) and 0.79 ps (shift, capture); 13 min 21 s; coupling-hold-fails passed"
signoff_3_0,2026-12-24,75567e7,signoff,0.0417,0.0,0.0104,0,0,11235.2,"release 3.0, layout of run 2: make signoff RECORD=1: SIGNOFF PASS, 29 passed; die 30,670 um2, util 62.99 %, 46.14 mW (idle 34.13), IR 2.36/1.22 %, hold buffers 2.29 %, SLVT 4.69 %; make signoff-own beside it: every project check passed but coupling-hold (186 ends short on every-end estimate, worst -16.29 ps)"
drc_draws_3_0,2026-12-24,75567e7,signoff,,,,,0,,"release 3.0: make drc-draws-until: default draw PASS (66 of 330 windows); the count stopped, window 0's box holds no one 10 um tile of the smaller die; no seeded draw"
ci_clean_clone_9703c90,2026-12-24,9703c90,placement,,,,,,,".ci/run in a clean clone with an empty HOME: passed in 1328 s (release 3.0 through placement); the first attempt on a0f493a stopped at the first stage stamp, the host-facts make include not yet committed"
layout_3_1_run1,2026-12-25,fb10b9a,final,,,,0,0,,"release 3.1 run 1, mended RTL on release 3.0's floorplan and flow: synthesis 48,314 cells; 0 router violations; congestion map: M3 busiest, 35.6 % mean, 12 gcells over 100 %, none on a blocked edge"
pre_3_1,2026-12-25,fb10b9a,signoff,0.0422,0.0,0.0089,0,0,,"signoff run signoff/cme_engine_3_1.toml --only crossings,parasitics,slack,structure on run 1: all passed (crossings 14 of 14 with the two new synchronizers)"
coupling_pre_3_1,2026-12-25,fb10b9a,signoff,,,,,,,"make coupling-hold on every hold end of run 1 (run pre_3_1's extraction): FAIL, 45 ends short, worst u_bank_ctrl.first_last_q/SI in shift, 27.8 ps slack against 43.1 ps delta; make coupling-guard wrote flow/coupling_guard.tcl from it"
bench_3_1,2026-12-25,7bafcc6,rtl,,,,,,,"signoff run signoff/cme_engine_3_1.toml --only coverage,mutants: mutants 26 of 30 (survivors 5, 10, 12, 26), control 20 of 20; lines 862 of 862, branches 266 of 266; make stop-rules: 12 of 12 runs pass, no RTL assertion failure"
layout_3_1_run2,2026-12-25,9e74f7f,final,0.0344,0.0,0.0094,0,0,,"release 3.1 run 2: ECO stage and later on run 1's route with release 3.1's guard (45 ends): 115 hold buffers; final +34.4/+9.4 ps (flow's timer); final.def 0faba996..."
signoff_3_1,2026-12-25,9476f58,signoff,0.0422,0.0,0.0089,0,0,11286.6,"release 3.1, layout of run 2: make signoff RECORD=1: SIGNOFF FAIL, 28 passed, faults failed (review_s5_packet_reset no longer applied to the mended host interface); 46.54 mW, IR 1.85/1.52 %, util 63.17 %, hold buffers 2.38 %, SLVT 4.70 %; make signoff-own: see README"
signoff_own_3_1,2026-12-25,9476f58,signoff,,,,,,,"release 3.1: make signoff-own after run signoff_3_1: every check passed (final.def SHA-256, metrics, hold breakdown, coupling on every hold end: none short, least 0.16 ps; spares 68 clusters, farthest 19.6 um; 16 chains flushed; reset check on RTL; ID and STATUS reads on final.v; EQUIVALENT; abstract and routed top; 66 model slacks, largest difference 5.39 ps) but reset-check-netlist, which found no epoch flops in a copy that its recipe had not yet made; passed on the same final.v once the copy was made a prerequisite (commit after 9476f58)"
signoff_3_1b,2026-12-25,e0a63b5,signoff,0.0422,0.0,0.0089,0,0,11286.6,"release 3.1: signoff run signoff/cme_engine_3_1.toml with review_s5_packet_reset rebased: SIGNOFF PASS, 30 passed, record 20 of 20, faults 1 of 1; the same figures as signoff_3_1"
ci_clean_clone_0f63314,2026-12-25,0f63314,placement,,,,,,,".ci/run in a clean clone with an empty HOME: passed in 1087 s (release 3.1 through placement, bench with mutants, coverage, stop-rules with both bad inputs)"
rebuild_3_1_clean_clone,2026-12-25,4dd8bef,final,,,,0,0,,"clean clone beside the locked limits: make synth layout views; floorplan, place, cts, route, eco and final.def equal to the archive (final.def 0faba996...)"
release_3_1,2026-12-25,4dd8bef,signoff,0.0422,0.0,0.0089,0,0,11286.6,"release 3.1: signoff run signoff/cme_engine_3_1.toml --release in a clean clone beside the locked limits: SIGNOFF PASS, 30 passed, lock 2 of 2, faults 11 of 11, record 20 of 20"
drc_draws_3_1,2026-12-25,65d94d6,signoff,,,,,0,,"release 3.1 layout (final.def 0faba996...): signoff --only drc, the default draw and seeds 1 to 26, each 66 windows, 0 markers beyond stock; together 279 of 330 windows (84.5 %); make drc-draws-until stopped after seed 18 at 272 (82.4 %)"
ci_clean_clone_e5fc83a,2026-12-25,e5fc83a,placement,,,,,,,".ci/run in a clean clone with an empty HOME on three cores beside the DRC draws: passed in 2400 s"
signoff_3_1c,2026-12-25,532cabd,signoff,0.0422,0.0,0.0089,0,0,11286.6,"release 3.1 with final.gds written without timestamps (f3d3b0e7...): signoff run signoff/cme_engine_3_1.toml: SIGNOFF PASS, 30 passed, record 20 of 20; the same figures as signoff_3_1b"
ci_clean_clone_532cabd,2026-12-25,532cabd,placement,,,,,,,".ci/run in a clean clone with an empty HOME: passed in 959 s"
