DRC window coverage of release 2.1
==================================

The die of ``cme_engine`` is 159.948 um by 239.922 um. The sign-off's DRC divides a die into windows of
10 um and, on a die of over 36 windows, checks a fifth of them, drawn at random. ``--seed N`` draws another
set. Each draw's report counts the windows in a note of its drc check ("the deck ran on 77 of the die's 384
windows"). The total of 384 is the report's own figure. It agrees with windows of 10 um laid from the die's
lower-left corner, 16 columns by 24 rows with the last column 9.948 um wide, and the count holds every
report to that. Release 2.0's layout had 208 windows checked over five draws. On release 2.1 the draws were
to go on until 346 windows (90 %) were covered, or until five draws in a row each added fewer than five new
windows.

All figures below are from the layout of build/r21/flow/final.def, SHA-256 a39389d14d8bc059 (its
``final.gds`` has SHA-256 a48da1c3236517f3). Both sums were the same before the first draw and after the
last one, and every draw's report names these two files with these sums as its inputs.

Draws
-----

The default draw ran as ``signoff run signoff/cme_engine_2_1.toml --only drc --out
build/r21/drc_draws/default``, and each seed N as ``signoff run signoff/cme_engine_2_1.toml --only drc --seed
N --out build/r21/drc_draws/seedN`` (``make drc-draws``). The default draw and seed 1 ran side by side on two
cores each (``taskset``), seed 2 alone on four cores, seeds 3 to 6 in pairs on four cores each beside the
release run, and seeds 7 to 10 in pairs on seven cores each. The counts are from ``make drc-windows PART=2.1
DRC_SEEDS="1 2 3 4 5 6 7 8 9 10"``.

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - new windows
     - cumulative
     - verdict
     - seconds
   * - ``default``
     - 77
     - 77
     - 77 (20.1 %)
     - PASS
     - 3042
   * - ``seed1``
     - 77
     - 57
     - 134 (34.9 %)
     - PASS
     - 3080
   * - ``seed2``
     - 77
     - 33
     - 167 (43.5 %)
     - PASS
     - 1492
   * - ``seed3``
     - 77
     - 20
     - 187 (48.7 %)
     - PASS
     - 2396
   * - ``seed4``
     - 77
     - 23
     - 210 (54.7 %)
     - PASS
     - 2525
   * - ``seed5``
     - 77
     - 14
     - 224 (58.3 %)
     - PASS
     - 1487
   * - ``seed6``
     - 77
     - 11
     - 235 (61.2 %)
     - PASS
     - 1390
   * - ``seed7``
     - 77
     - 6
     - 241 (62.8 %)
     - PASS
     - 896
   * - ``seed8``
     - 77
     - 4
     - 245 (63.8 %)
     - PASS
     - 928
   * - ``seed9``
     - 77
     - 11
     - 256 (66.7 %)
     - PASS
     - 762
   * - ``seed10``
     - 77
     - 3
     - 259 (67.4 %)
     - PASS
     - 867

All eleven draws passed, with no marker beyond the stock classes. The lines of the default draw and of
seeds 9 and 10::

    PASS  drc          3 of 3 items passed, 3042 s
            note: the deck ran on 77 of the die's 384 windows; --seed draws others
            note: 37650 markers lie in 17 rules that stock blocks break too, and are not judged

    PASS  drc          3 of 3 items passed, 762 s
            note: the deck ran on 77 of the die's 384 windows; --seed draws others
            note: 36284 markers lie in 17 rules that stock blocks break too, and are not judged

    PASS  drc          3 of 3 items passed, 867 s
            note: the deck ran on 77 of the die's 384 windows; --seed draws others
            note: 37133 markers lie in 17 rules that stock blocks break too, and are not judged

How the windows are counted
---------------------------

The report gives the number of windows and the die's total, but not where each window lies. The only
record of a window's place is its GDS in the run folder's ``drc`` folder, which holds every shape of the
layout that reaches into the window or into a margin of about 0.6 um around it. ``scripts/drc_windows.py``
takes each window's box from that GDS as it stands: the least right edge, the least top edge, the greatest
left edge and the greatest bottom edge of its shapes, in database units. A window of the die is checked
when a passing draw's box holds at least 90 % of it, and more of it than of any other window. Every draw
that drew window 6,8, for example, gives it the box (59.382 79.379) (76.697 90.568) um, stretched east by a
single cell that the GDS carries whole.

The count fails when one window of the die has two different boxes in two draws, when two windows of one draw
hold the same window of the die, and when a box lies outside the die. It also fails on a report without its
note on windows, on a note that does not read as above or gives another total than the die's windows of 10 um,
and on a ``drc`` folder that does not hold exactly the windows the note counts. A draw is counted only if its
drc check passed and its report names the same inputs as the other draws, and the DEF given to the count must
be one of those inputs. The boxes of each folder are kept in ``build/r21/drc_draws/boxes`` with the SHA-256 of
its ``report.json`` and the size and time of each GDS file, and are read again when any of these changes. The
first count of the eleven draws read 847 windows in 4.5 to 5 minutes on two processes, and a count from the
kept boxes took 6 seconds.

The count before placed each window on a grid by the median centre of its layers' boxes. Over the bank
columns the pins along a macro's west edge pulled that centre one column west. Window 75 of seed 9 (column
12, row 14) was thus placed on 11,14 beside window 8, and the count stopped with "77 windows fall on 76
places of the grid". The same error had left out three windows of seeds 1 to 8 (windows 8,17, 12,11 and
12,19).

.. list-table::
   :header-rows: 1

   * - figure
     - median-centre count
     - count by box
   * - draws counted
     - default, seeds 1 to 8
     - default, seeds 1 to 10
   * - windows covered by default and seeds 1 to 8
     - 242 (63 %)
     - 245 (63.8 %)
   * - windows covered
     - 242 (63 %)
     - 259 (67.4 %)
   * - windows left out
     - 142
     - 125

``make drc-windows-fails PART=2.1`` makes a copy of the default draw with one window, whose report note is
edited to count one window, and shows that the count takes it (1 of 384 windows). It then edits that copy
into bad draws, each of which the count must refuse with the reason below. The list of windows left out must
also refuse a copy of ``final.def`` cut before ``END COMPONENTS``. It passed on this layout::

    build/r21/drc_draws/bad/outside/drc/window0.gds: its box (219.330 79.379) (236.645 90.568) um lies outside the die (0.000 0.000) (159.948 239.922) um
    build/r21/drc_draws/bad/empty: no DRC windows
    build/r21/drc_draws/bad/extra: the report names 1 windows, the drc folder holds 2 window GDS files
    build/r21/drc_draws/bad/unnoted/report.json: 0 notes on the deck's windows, not one
    build/r21/drc_draws/bad/unparsed/report.json: unparsed note on windows: the deck ran on 1 windows of 384; --seed draws others
    build/r21/drc_draws/bad/total: the report counts 1384 windows on the die, a die of 159.948 by 239.922 um has 384 of 10 um
    build/r21/drc_draws/bad/failed: drc is 'fail', not 'pass', so its windows are not counted
    build/r21/drc_draws/bad/inputs checked other inputs than build/r21/drc_draws/bad/one
    build/r21/drc_draws/bad/cut.def: ends before END COMPONENTS
    build/r21/drc_draws/bad/cut.def is not the layout that the draws checked

Where it stopped
----------------

Neither stopping rule was reached. The draws cover 259 of 384 windows (67.4 %), 87 short of 346. Seeds 8
and 10 each added fewer than five windows, but seed 9 added 11 between them. The draws stopped because the
session's time ran out.

``make drc-draws-until`` draws seed after seed, counts after each draw, and stops at the first draw that
meets either rule. It writes the table of new windows by draw to ``until.txt`` in the draws' folder. A seed
whose folder already holds a report is counted without a new draw, and ``DRC_UNTIL_DRY=1`` draws nothing.
``make drc-draws-until PART=2.1 DRC_UNTIL_DRY=1`` replayed the rules on the draws above, gave the same table
and ended with::

    go on after seed10: 259 of 384 windows, short of 346 (90 %), and the last draws added 11, 6, 4, 11, 3
    seed 11 has no draw and would be drawn next

To see both ways out of the loop, the replay was repeated with the bar at 60 % (``DRC_UNTIL_PERCENT=60``),
which stopped after seed 6 at 235 windows, and with two draws under seven (``DRC_UNTIL_STALL="2 7"``), which
stopped after seed 8. The target has not run on release 3.0.

Seed 2, the third draw, added 33 new windows where uniform draws would add about 49. The windows left out are
nearly all sparse. Of the 125, 117 have at most 10 % of their area in standard cells other than fill, decaps
and taps (the list's cells column). The draws return to windows with logic in them, so 90 % may take many more
draws than a uniform estimate gives, and some windows may never be drawn. A window took between about 65 s and
130 s of one core, so a draw on two cores took 51 minutes and one on four cores 25 to 42 minutes, against 10
minutes for a draw on all 15 cores.

Four earlier draws are void and are kept in ``build/r21/drc_draws/void``. The default draw and seed 1 started
on the layout of the run before (``final.def`` SHA-256 9845badde85a0814) and were stopped from outside after
four minutes, when a new layout run began to rewrite ``build/r21/flow``. Their logs end without a verdict.
Seeds 2 and 3 had started on that same layout and were stopped by hand a few seconds later. That layout run
ended with exit 143 and deleted ``final.def``. The run after it wrote the layout above, and every draw
was started again from the default.

Windows not covered
-------------------

``make drc-windows PART=2.1 DRC_SEEDS="1 2 3 4 5 6 7 8 9 10"`` writes the 125 windows that no draw checked
to ``build/r21/drc_draws/uncovered.txt``, copied to ``runs/drc_coverage_2_1_uncovered.txt``. The script
reads the die, the rows and every placed component of ``final.def``, with the sizes and classes of the
macros' and standard cells' LEF files. Each line gives the window's column and row, its x and y range in
um, the share of its area under standard cells other than fill, decaps and taps, its place, and each macro
of ``final.def`` that it overlaps with the share of the window it takes.

.. list-table::
   :header-rows: 1

   * - place
     - window
     - not covered
   * - edge or corner
     - on the die's edge, named by side
     - 33
   * - macro
     - inside the die's edges, over a macro
     - 51
   * - channel
     - no macro, between two macros at most 30 um apart (here the 24.75 um between the bank columns)
     - 6
   * - core
     - any other window inside the die's edges
     - 35
   * - margin
     - wholly outside the core
     - 0

The core starts 2.16 um in from the die's west edge and 3.24 um from its south edge, so every window
reaches into the core and none is listed as margin.

.. list-table::
   :header-rows: 1

   * - region
     - columns
     - x um
     - windows
     - not covered
     - over macros
     - standard cells
   * - west part, with the two return buffers
     - 0 to 7
     - 0 to 80
     - 192
     - 50
     - 7
     - 43
   * - west bank column
     - 8 to 9
     - 80 to 100
     - 48
     - 24
     - 23
     - 1
   * - channel between the bank columns
     - 10 to 11
     - 100 to 120
     - 48
     - 10
     - 0
     - 10
   * - east bank column
     - 12 to 13
     - 120 to 140
     - 48
     - 29
     - 29
     - 0
   * - east strip
     - 14 to 15
     - 140 to 159.948
     - 48
     - 12
     - 0
     - 12
   * - die
     - 0 to 15
     - 0 to 159.948
     - 384
     - 125
     - 59
     - 66

Of the 59 windows over macros, 51 touch a ``fakeram_256x64`` bank, 7 a ``fakeram7_128x64`` context
memory and 1 a ``fakeregfile_64x64`` return buffer. The macros are black boxes in the GDS, so the deck
sees only their LEF pins in these windows, beside the standard cells and wires around them.
