DRC window coverage of release 2.1
==================================

The die of ``cme_engine`` is 159.948 um by 239.922 um, a grid of 16 by 24 windows of 10 um. Each run of the
sign-off's DRC checks 77 of these 384 windows, drawn at random, and ``--seed N`` draws another set. Release
2.0's layout had 208 windows checked over five draws. On release 2.1 the draws were to go on until 346
windows (90 %) were covered, or until five draws in a row each added fewer than five new windows.

All figures below are from the layout of build/r21/flow/final.def, SHA-256 a39389d14d8bc059 (its
``final.gds`` has SHA-256 a48da1c3236517f3). Both sums were the same before the first draw and after the
last one.

Draws
-----

The default draw ran as ``signoff run signoff/cme_engine_2_1.toml --only drc --out
build/r21/drc_draws/default``, and seed 1 as ``make drc-draws DRC_SEEDS=1``, side by side from
``/work/main``. Each ran on two cores of its own (``taskset``), so that the pair kept to four threads beside
the full sign-off run. Seed 2 then ran alone on four cores, seeds 3 to 6 in pairs on four cores each beside the release run, and seeds 7 to 10 in pairs on seven cores each. The counts are from ``make drc-windows DRC_SEEDS="1 2 3 4 5 6 7 8"``.

.. list-table::
   :header-rows: 1

   * - draw
     - seed
     - windows
     - new windows
     - cumulative
     - verdict
     - seconds
   * - ``default``
     - none
     - 77
     - 77
     - 77 (20 %)
     - PASS
     - 3042
   * - ``seed1``
     - 1
     - 77
     - 56
     - 133 (35 %)
     - PASS
     - 3080
   * - ``seed2``
     - 2
     - 77
     - 33
     - 166 (43 %)
     - PASS
     - 1492
   * - ``seed3``
     - 3
     - 77
     - 20
     - 186 (48 %)
     - PASS
     - 2396
   * - ``seed4``
     - 4
     - 77
     - 22
     - 208 (54 %)
     - PASS
     - 2525
   * - ``seed5``
     - 5
     - 77
     - 14
     - 222 (58 %)
     - PASS
     - 1487
   * - ``seed6``
     - 6
     - 77
     - 10
     - 232 (60 %)
     - PASS
     - 1390
   * - ``seed7``
     - 7
     - 77
     - 6
     - 238 (62 %)
     - PASS
     - 896
   * - ``seed8``
     - 8
     - 77
     - 4
     - 242 (63 %)
     - PASS
     - 928

All nine counted draws passed, with no marker beyond the stock classes. The lines of the first three reports::

    PASS  drc          3 of 3 items passed, 3042 s
            note: the deck ran on 77 of the die's 384 windows; --seed draws others
            note: 37650 markers lie in 17 rules that stock blocks break too, and are not judged

    PASS  drc          3 of 3 items passed, 3080 s
            note: the deck ran on 77 of the die's 384 windows; --seed draws others
            note: 39093 markers lie in 16 rules that stock blocks break too, and are not judged

    PASS  drc          3 of 3 items passed, 1492 s
            note: the deck ran on 77 of the die's 384 windows; --seed draws others
            note: 36779 markers lie in 17 rules that stock blocks break too, and are not judged

Where it stopped
----------------

Neither stopping rule was reached. The draws stopped at 242 of 384 windows (63 %) because the session's time
ran out. Seed 8 was the first draw to add fewer than five windows; the rule asks for five such draws in a
row. Seeds 9 and 10 also ran and passed (762 s and 867 s), but ``make drc-windows`` stopped on seed 9
("77 windows fall on 76 places of the grid"): the script's median-centre rule placed two of its windows on
one grid place. The two draws are therefore not counted, and the rule was not mended in this session. A window took between about 65 s and 130 s of one core,
so a draw on two cores took 51 minutes and one on four cores 25 to 42 minutes, not the 10 minutes of a draw on
all 15 cores. The new windows fell from 77 to 56, 33, 20, 22, 14, 10, 6 and 4, well below the 48 or so that uniform
draws would add by the fourth: the draws return to some windows far more often than to others, so 90 % would
take many more draws than a uniform estimate gives, and at least some windows may never be drawn.

Each draw took 63 or 64 windows of standard cells and 13 or 14 windows over macros, of the die's 263 and
121. If later draws kept that split and were otherwise uniform, 90 % would take about 12 draws in all, so
at least 9 more. That is about four hours at four threads, and an hour and a half on all 15 cores. The
third draw added 33 new windows where such a draw would add about 48, so the true number is likely
higher.

Four earlier draws are void and are kept in ``build/r21/drc_draws/void``. The default draw and seed 1 started
on the layout of the run before (``final.def`` SHA-256 9845badde85a0814) and were stopped from outside after
four minutes, when a new layout run began to rewrite ``build/r21/flow``. Their logs end without a verdict.
Seeds 2 and 3 had started on that same layout and were stopped by hand a few seconds later. That layout run
ended with exit 143 and deleted ``final.def``. The run after it wrote the layout above, and every draw
was started again from the default.

Windows not covered
-------------------

``make drc-windows DRC_SEEDS="1 2 3 4 5 6 7 8"`` writes the 142 windows that no draw checked to ``build/r21/drc_draws/uncovered.txt``,
copied to ``runs/drc_coverage_2_1_uncovered.txt``. Each line gives the window's grid index (column, row),
its x and y range in um, and what lies there. A window that overlaps a macro of ``final.def`` is named by
the macro and the share of the window it takes. Otherwise it is "standard cells", or "die edge/margin"
when it lies wholly outside the core. The core starts 2.16 um in from the die's west edge and 3.24 um
from its south edge, so every window reaches into the core and none is listed as margin.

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
     - 55
     - 7
     - 48
   * - west bank column
     - 8 to 9
     - 80 to 100
     - 48
     - 30
     - 29
     - 1
   * - channel between the bank columns
     - 10 to 11
     - 100 to 120
     - 48
     - 11
     - 0
     - 11
   * - east bank column
     - 12 to 13
     - 120 to 140
     - 48
     - 33
     - 33
     - 0
   * - east strip
     - 14 to 15
     - 140 to 159.948
     - 48
     - 13
     - 0
     - 13
   * - die
     - 0 to 15
     - 0 to 159.948
     - 384
     - 142
     - 69
     - 73

Of the 69 windows over macros, 59 touch a ``fakeram_256x64`` bank, 9 a ``fakeram7_128x64`` context
memory and 1 a ``fakeregfile_64x64`` return buffer. The macros are black boxes in the GDS, so the deck
sees only their LEF pins in these windows, beside the standard cells and wires around them.

The count and the list
----------------------

``scripts/drc_windows.py`` takes ``--uncovered FILE`` with ``--def`` and one ``--lef`` for each macro. It
reads the die, the rows and the placed macros from the DEF, up to the end of the components. The list
fails on a DEF that ends before ``END COMPONENTS``, on one without rows or macros, and on a DEF whose die
differs from the die of the windows' GDS. ``make drc-windows`` now counts the default draw's folder
(``DRC_DEFAULT_DIR``) and the folders of ``DRC_SEEDS`` (1 to 8 by default), no longer the full sign-off run's
folder. ``make drc-windows-fails`` still fails the count on a run folder without windows. It now also
fails the list on a copy of ``final.def`` cut before ``END COMPONENTS`` and on one with its die ten times
as tall, each for its own reason. It passed on this layout::

    build/r21/drc_draws/bad/cut.def: ends before END COMPONENTS
    the DEF's die (0.000 0.000) (159.948 2399.220) um is not the windows' die (0.000 0.000) (159.948 239.922) um
    the window count failed on a run without DRC windows, and the list of windows left out on a cut DEF and on another die
