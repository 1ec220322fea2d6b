Hold margin of the 1.2 GHz grade: scan-shift ends and coupling
==============================================================

With its own guard left on, the router's hold repair of release 2.0's first layout padded 3,631 ends on
global routes that met the 10 ps margin "too narrowly for coupling and variation", against 37 on release
1.1's base, almost all of them on scan-shift paths (run record Release 2.0, section Hold buffers and
utilization of run 2). This record traces where that difference comes from and estimates, from the
sign-off's extraction, how much coupling the hold slack of release 2.0 has to cover.

The two layouts are release 1.1's base (commit 1a1ca86, core_clk 941.1 ps) and release 2.0's grade
(commit 09ff593, core_clk 833.3 ps, placement and clock trees of run 2). Both were built by the same
placement, clock tree and stitching scripts. All timing below is at FF, by the router's timer for the
layout stages and by OpenROAD's timer for the sign-off. The figures were made on 2026-12-24 in the build
folder of this study.

Hold ends after the clock trees
-------------------------------

Each part's ``cts.odb`` was timed with parasitics estimated from placement and the mode's constraints, one
corner per session, as the project's hold sessions do. The classes follow the hold breakdown: SI pins,
functional flop inputs (within and between domains), input ports, macro pins and output ports. Capture
gives the same figures as shift to within two ends, so it is left out of the table.

.. list-table:: Hold ends by slack at FF, release 1.1's base / release 2.0's grade
   :header-rows: 1

   * - slack (ps)
     - shift: SI
     - shift: flop D
     - shift: input port
     - shift: macro
     - shift: output port
     - func: SI
     - func: flop D
   * - under 10
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - 10 to 15
     - 43 / 66
     - 1 / 12
     - 0 / 0
     - 0 / 0
     - 134 / 0
     - 43 / 66
     - 0 / 1
   * - 15 to 20
     - 495 / 709
     - 155 / 192
     - 0 / 0
     - 1 / 0
     - 62 / 8
     - 495 / 709
     - 10 / 35
   * - 20 to 25
     - 11,177 / 10,785
     - 354 / 396
     - 30 / 50
     - 74 / 82
     - 57 / 11
     - 11,176 / 10,785
     - 60 / 130
   * - 25 to 30
     - 4,303 / 4,322
     - 369 / 509
     - 205 / 453
     - 196 / 263
     - 55 / 68
     - 4,300 / 4,321
     - 193 / 348
   * - 30 to 35
     - 1,335 / 1,382
     - 420 / 784
     - 598 / 713
     - 202 / 165
     - 34 / 98
     - 1,335 / 1,381
     - 359 / 736
   * - 35 to 40
     - 629 / 743
     - 534 / 1,026
     - 1,336 / 918
     - 57 / 62
     - 38 / 52
     - 624 / 742
     - 489 / 995

The 2 ps bins are in the study's build folder. Between 10 and 20 ps the grade has 775 SI ends against 538,
1.4 times as many, not twelve.

The scan-shift paths
--------------------

For every SI end under 40 ps in shift, the session took the launching flop's clock arrival (early), the
capturing flop's (late), the pessimism removed on their common part, the data delay from the launching
clock pin to SI, the library hold time, and the clock cell that drives each flop's clock pin.

.. list-table:: SI ends under 40 ps in shift at FF after the clock trees
   :header-rows: 1

   * - figure
     - release 1.1's base
     - release 2.0's grade
   * - SI ends under 40 ps
     - 17,974
     - 18,004
   * - launch and capture on the same leaf
     - 94.2 %
     - 95.6 %
   * - skew seen by hold, median and 90th percentile (ps)
     - 0.28, 1.18
     - 0.40, 1.32
   * - data delay, clock pin to SI, median (ps)
     - 39.7
     - 40.4
   * - hold time, median (ps)
     - 4.8
     - 5.8
   * - slack, 10th percentile and median (ps)
     - 21.0, 23.8
     - 20.8, 23.8
   * - launching flops of RVT / LVT / SLVT
     - 17,884 / 66 / 24
     - 17,647 / 226 / 131
   * - distance between the flops, median (um)
     - 2.2
     - 2.4

The chains do what the stitching intends. Flops of one leaf follow each other, so almost every SI path runs
between two flops of the same leaf buffer and the skew that hold sees is under 1.5 ps for nine in ten. The
few paths that cross leaves (1,042 on the base, 790 on the grade) see about 9 ps of skew and make up a
fifth to a quarter of the ends under 20 ps. The SI wires are short in both parts. The trees, the chain
order and the wire lengths are alike, and none of them explains a factor of twelve.

What sets the slack is the cell itself. A same-leaf SI path has a slack of the flop's clock-to-output
delay at FF (about 40 ps for SDFHx1 RVT), less the 10 ps hold uncertainty and the 5 ps hold time. That puts
some 2,000 ends in every picosecond between 20 and 24 ps, in both parts, just above the 10 ps margin plus
a guard of the order of 10 ps.

The guard on global routes
--------------------------

The routing stage of release 2.0 was replayed from each part's ``cts.odb`` up to its hold repair, with the
flow's own scripts of each commit: global routes, the repair of design rules and setup, then the hold
repair of the first mode in two steps, first the ends that miss the margin alone (``-hold_missed_only``),
then one pass with the router's own guard, as run 2 had it. The replay lands on the run logs: after the
guard pass the worst hold slack is 17.24 ps on the base and 15.52 ps on the grade, as in the routing logs
of the base and of run 2 (17.243 and 15.525).

.. list-table:: Hold ends on global routes, worst over the scenes
   :header-rows: 1

   * - figure
     - release 1.1's base
     - release 2.0's grade
   * - before the guard pass, ends under 19 / 20 / 21 / 22 ps
     - 538 / 1,043 / 2,432 / 4,279
     - 754 / 1,436 / 2,865 / 4,749
   * - ends the guard pass reports as narrow
     - 1,286
     - 1,330
   * - hold buffers it adds (0.6 % of the area)
     - 1,338
     - 1,305
   * - after the guard pass, worst slack (ps)
     - 17.24
     - 15.52
   * - after the guard pass, ends under 19 / 20 / 22 ps
     - 36 / 283 / 3,186
     - 82 / 596 / 3,678
   * - ends the next pass reports as narrow (routing log)
     - 37
     - 3,631

``[INFO RSZ-9495] 1286 endpoints meet hold too narrowly for coupling and variation.`` (base) and
``[INFO RSZ-9495] 1330 endpoints meet hold too narrowly for coupling and variation.`` (grade) are the
replay's lines. The two parts enter the guard with the same number of narrow ends, 3 % apart. The figures
of the run record are what the second pass found left after the first, whose padding stops at 0.6 % of
the area. On the base that first pass cleared the band above the margin. On the grade it spent the same
budget less on the band: of the ends at 19 to 21 ps it raised 282 against 474 on the base, and above 25 ps
it raised about 100 ends per picosecond against 10 to 75, while it resized 577 cells against 375 (run 2's
log and the base's). The later passes of run 2 then worked down the rest, 3,631, 2,295, 863, 78 and 9.

Cause
-----

The grade does not have twelve times as many ends near the hold margin. After the clock trees and on
global routes its near-margin counts are 1.0 to 1.4 times the base's, and its scan chains, clock leaves
and SI wires are like the base's. Both parts carry a dense band of some 18,000 same-leaf SI ends at 20 to
25 ps, fixed by the FF clock-to-output delay of the scan flops against the hold uncertainty and hold time.
The router's guard reaches into that band, so the count it reports moves by thousands for a picosecond,
and its first padding pass, capped in area, left the band of the grade largely in place where it cleared
the base's. The twelvefold figure is the count after that pass. What in the router's guard made the
grade's pass spend its budget away from the band was not traced; its criterion is not documented and the
grade's later passes were not replayed.

Since the cause lies neither in the chain order nor in the trees, no change to the stitching or the clock
tree script is proposed and none was tried. Release 2.0 keeps ``-hold_missed_only`` on routes.

Coupling on hold
----------------

``make coupling-hold`` (targets in the coupling make file, with ``COUPLING_DIR`` set to the study's build
folder) estimates the coupling delay of the 50 worst hold ends of each mode at FF from release 2.0's
sign-off run ``cme_engine_1200``: its per-end hold slacks, its ``final.odb`` and its SPEF at FF, which
holds 1,799,178 coupling entries. A session in OpenROAD's timer, with the sign-off's sequential Liberty,
times each end again (its slack agrees with the sign-off's to 0.01 ps on all 150) and lists every driver
on the launch clock path, the data path and the capture clock path, leaving out the drivers common to both
clock paths.

For each such net the estimate is the drive resistance of its driver times the net's total coupling
capacitance, at a Miller swing of 1. The timer counts coupling capacitance as grounded, a Miller factor
of 1. Aggressors switching the same way as a data or launch clock net take that to 0 and speed the victim
up; aggressors switching against a capture clock net take it to 2 and slow the capture edge down. Both
cost hold slack by R times C. The drive resistance is the slope of the driver's Liberty delay against load
at FF, between the first two loads of the table at an input slew of 10 ps, the larger of rise and fall.
The deltas of all nets on the three paths are summed.

.. list-table:: Estimated coupling delay against sign-off hold slack at FF, release 2.0
   :header-rows: 1

   * - end
     - mode
     - slack (ps)
     - data, launch, capture (ps)
     - delta (ps)
     - left (ps)
   * - ``u_host_if.u_outbound.g_entry[24].value[90]$_DFF_P_/SI``, from ``scan_in[9]``
     - shift, capture
     - 4.57
     - 10.82, 0.00, 5.82
     - 16.63
     - -12.07
   * - ``u_bank_ctrl.g_bank[6].u_bank.u_ram/wd_in[8]``
     - shift, capture
     - 5.67
     - 8.93, 3.24, 3.58
     - 15.74
     - -10.07
   * - ``u_bank_ctrl.g_bank[6].u_bank.u_ram/wd_in[8]``
     - func
     - 5.67
     - 8.93, 3.02, 3.19
     - 15.13
     - -9.46
   * - ``u_ingress.u_fifo.g_entry[1].value[75]$_DFF_P_/SI``, from ``scan_in[14]``
     - shift, capture
     - 6.82
     - 9.86, 0.00, 6.36
     - 16.22
     - -9.40
   * - ``u_bank_ctrl.g_bank[6].u_bank.u_ram/wd_in[36]``
     - shift, capture
     - 12.55
     - 14.04, 2.90, 3.58
     - 20.52
     - -7.97
   * - ``u_ingress.u_fifo.g_entry[5].value[293]$_DFF_P_/D``
     - shift, capture
     - 9.84
     - 6.74, 0.00, 7.00
     - 13.73
     - -3.89

.. list-table:: Summary by mode, 50 worst ends each
   :header-rows: 1

   * - mode
     - slack range (ps)
     - delta, median and largest (ps)
     - ends whose delta exceeds the slack
   * - func
     - 5.67 to 13.43
     - 2.45, 19.91
     - 3 (2 macro inputs, 1 SI)
   * - shift
     - 4.57 to 13.00
     - 6.24, 20.52
     - 14 (5 SI, 3 macro inputs, 6 flop D from ports)
   * - capture
     - 4.57 to 13.00
     - 6.24, 20.52
     - 14, the same ends as shift

By this estimate the margin does not cover coupling: 31 of the 150 rows, 14 distinct ends, would lose more
to coupling than their hold slack, and the check ends with
``FAIL  31 ends whose estimated coupling delta exceeds their hold slack``. Eight of the 14 are paths from
input ports (``scan_in`` and the ``cs2_data``/``cs3_data`` inputs), where the whole capture clock path is
counted. The others are write inputs of two bank macros and a few SI pins, whose data deltas sit on the
``QN`` nets of SDFHx1 RVT flops with a drive of about 5 kOhm. The largest delta is 20.5 ps, so a guard that
covers every end of the table would hold each end at 21 ps of sign-off slack, 11 ps above the router's
10 ps margin. By the sign-off's slacks that guard would pad 3,122 ends (2,885 in func, 3,122 in shift and
capture).

The estimate is an upper bound. It takes every aggressor as switching at once, in the worst direction and
inside the victim's transition, with no timing windows and no filtering of small aggressors. It puts the
whole coupling capacitance behind the driver's resistance and leaves the wire resistance out, takes the
drive slope at small loads, applies no derate to the delta and counts the launch and capture clock nets at
their worst together. For ends launched at a port it counts the whole capture clock path, although the
port budget's reference register shares much of it, so those deltas are overstated. It says nothing of
glitches. The 50 worst ends by slack are not the ends with the
largest coupling, so the guard may be short for ends not in the table. ``make coupling-hold-fails``
showed the check stopping on the SPEF with its coupling entries taken out and failing on an end whose
sign-off slack was cut to -20 ps.

What was not run or not checked
-------------------------------

- The histograms after the clock trees use the platform's sequential Liberty, as the project's hold
  sessions do. Its clock gates carry conditions on their clock arcs that can leave flops behind a gated
  branch unclocked, and such ends would be missing from the tables. How many was not counted. The
  coupling estimate reads the sign-off's copy and is not affected.
- The replay covers the first hold pass of the routing stage only; the later passes and the extracted
  wires were not replayed.
- The SS corner was timed after the clock trees only. There the grade has more SI ends under 50 ps (about
  190 against 40), all far above the margin.
