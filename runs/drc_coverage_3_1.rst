DRC window coverage of release 3.1
==================================

The sign-off's DRC checks a fifth of the die's windows in a draw, at random; ``--seed N`` draws another
set. Release 3.1's die of 142.992 um by 214.488 um has 330 windows by the reports' own note ("the deck ran on
66 of the die's 330 windows"). The draws were to go on until 297 windows (90 %) were covered, or until five
draws in a row each added fewer than five new windows, the rule of ``make drc-draws-until``.

All figures below are from the layout of ``build/r31/flow/final.def``, SHA-256 0faba996834bf110 (the
archived release 3.1 layout, ``eco/release_3_1_final_def.sha256``), and its ``final.gds``, SHA-256
5349b8c095da53ec. Every draw's report names these two files with these sums as its inputs, with
``design_1200.json``. ``final.gds`` has since been written again without timestamps (commit 1ad6615,
SHA-256 f3d3b0e79894f7a9); a dated and an undated GDS of this DEF, both written on 2026-12-25, differ in
their timestamps alone. The draws ran on 2026-12-25 on commit 65d94d6 (the count's change below) and its
successor e5fc83a, which changes the README alone.

The windows on the smaller die
------------------------------

``make drc-draws-until`` had stopped in its count on release 3.0: the count laid windows of 10 um from the
die's lower-left corner, and no window GDS of the smaller die held one of them. The window GDS of the default
draw of run ``signoff_3_1b`` show the rule that the draws follow: the die is split evenly into as many
columns and rows as windows of 10 um need, 15 columns of 9.533 um and 22 rows of 9.750 um. Window 0 of that
draw, for example, gives the box (83.521 116.395) (95.925 127.342) um, which holds column 9 (85.795 to
95.328 um) and row 12 (116.993 to 126.743 um). ``scripts/drc_windows.py`` now lays the windows so
(commit 65d94d6), and every box of the 27 draws below holds one window of the die. On release 2.1's die
(159.948 um by 239.922 um, 16 by 24 windows) the even split gives columns of 9.997 um instead of 10 um; its
draws were not counted again.

``make drc-windows-fails PART=3.1 DRC_DEFAULT_DIR=build/signoff/signoff31b`` passed on this layout. It
gained one bad draw, the one-window copy shifted east by 5 um, which the count refuses::

    build/r31/drc_draws/bad/astride/drc/window0.gds: its box (88.521 116.395) (100.925 127.342) um holds no one window of the die

The other lines are those of the record for release 2.1 with this die's sizes, among them::

    build/r31/drc_draws/bad/outside/drc/window0.gds: its box (226.513 116.395) (238.917 127.342) um lies outside the die (0.000 0.000) (142.992 214.488) um
    build/r31/drc_draws/bad/total: the report counts 1330 windows on the die, a die of 142.992 by 214.488 um has 330 of at most 10 um

Draws
-----

The default draw ran as ``signoff run signoff/cme_engine_3_1.toml --only drc --out
build/r31/drc_draws/default``, and each seed N by ``make drc-draws PART=3.1 DRC_SEEDS=...``, which runs
the same command with ``--seed N --out build/r31/drc_draws/seedN``. The default draw and seeds 1 to 14 ran in
three lanes of four cores each (``taskset``), five draws a lane; seeds 15 to 26 in four lanes, three of four
cores and one of three, three draws a lane. The counts are from ``make drc-windows PART=3.1`` over all 27
draws; the seconds are each draw's drc check.

.. list-table::
   :header-rows: 1

   * - draw
     - new windows
     - cumulative
     - seconds
   * - default
     - 66
     - 66 (20.0 %)
     - 1320
   * - seed 1
     - 50
     - 116 (35.2 %)
     - 1324
   * - seed 2
     - 35
     - 151 (45.8 %)
     - 1323
   * - seed 3
     - 23
     - 174 (52.7 %)
     - 1254
   * - seed 4
     - 24
     - 198 (60.0 %)
     - 1355
   * - seed 5
     - 15
     - 213 (64.5 %)
     - 1309
   * - seed 6
     - 15
     - 228 (69.1 %)
     - 1098
   * - seed 7
     - 6
     - 234 (70.9 %)
     - 1073
   * - seed 8
     - 4
     - 238 (72.1 %)
     - 1138
   * - seed 9
     - 8
     - 246 (74.5 %)
     - 1158
   * - seed 10
     - 3
     - 249 (75.5 %)
     - 1121
   * - seed 11
     - 5
     - 254 (77.0 %)
     - 1180
   * - seed 12
     - 4
     - 258 (78.2 %)
     - 1114
   * - seed 13
     - 5
     - 263 (79.7 %)
     - 1117
   * - seed 14
     - 2
     - 265 (80.3 %)
     - 1123
   * - seed 15
     - 1
     - 266 (80.6 %)
     - 1476
   * - seed 16
     - 2
     - 268 (81.2 %)
     - 1459
   * - seed 17
     - 1
     - 269 (81.5 %)
     - 1468
   * - seed 18
     - 3
     - 272 (82.4 %)
     - 1731
   * - seed 19
     - 0
     - 272 (82.4 %)
     - 1584
   * - seed 20
     - 0
     - 272 (82.4 %)
     - 1532
   * - seed 21
     - 1
     - 273 (82.7 %)
     - 1545
   * - seed 22
     - 2
     - 275 (83.3 %)
     - 1918
   * - seed 23
     - 1
     - 276 (83.6 %)
     - 1366
   * - seed 24
     - 1
     - 277 (83.9 %)
     - 1383
   * - seed 25
     - 2
     - 279 (84.5 %)
     - 1363
   * - seed 26
     - 0
     - 279 (84.5 %)
     - 1698

Every draw checked 66 windows and passed, with no marker beyond the stock classes; between 29,865 and 33,245
markers a draw lay in 15 to 18 stock rules and were not judged. The lines of the default draw and of seed
26::

    PASS  drc          3 of 3 items passed, 1320 s
            note: the deck ran on 66 of the die's 330 windows; --seed draws others
            note: 30207 markers lie in 18 rules that stock blocks break too, and are not judged

    PASS  drc          3 of 3 items passed, 1698 s
            note: the deck ran on 66 of the die's 330 windows; --seed draws others
            note: 33245 markers lie in 17 rules that stock blocks break too, and are not judged

Where it stopped
----------------

``make drc-draws-until PART=3.1 DRC_UNTIL_DRY=1``, the stopping rule replayed on the draws, ended with::

    stop after seed18: the last 5 draws added 2, 1, 2, 1, 3 windows, each fewer than 5

Seeds 19 to 26 had already been started beside seeds 15 to 18 and were run to their end. Together the 27
draws cover 279 of the 330 windows (84.5 %), 18 short of 90 %. The last eight draws added 0 to 2 windows each.

The 51 windows left out are listed by ``make drc-windows`` in
``runs/drc_coverage_3_1_uncovered.txt`` (a copy of ``build/r31/drc_draws/uncovered.txt``, made by
``scripts/drc_windows.py --uncovered``, with what lies in each window): 34 over a macro, 32 of them with no
standard cell, 13 on the die's edge (6 south, 5 north, the south-west and north-east
corners), and 4 in the core at the north end of the west half (windows 4,19, 5,19, 4,20 and 5,20), which
hold 0 to 4 % standard cells. No window in the bank channel was left out. The draws favour windows with
logic in them; none of the left-out windows holds more than 17 % standard cells.
