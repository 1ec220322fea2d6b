RTL change after freeze: macro clock gates
==========================================

This change gates the clock pin of each of the twelve macros by that port's access. It is the third change
to the frozen RTL and the only RTL change of release 2.1. It adds no function and removes none, shrinks no
unit or memory, and leaves every port, register and the ID value (0x434D4502) as they were.

Reason
------

The power breakdown of release 2.0 (run record Power breakdown of release 2.0), taken from the sign-off's own
power run of release 2.0 (run ``signoff_2_0``, commit 8ed7fe5), puts 42.6 of the 60.1 mW of cell power in
the twelve macros, and almost all of it on their clock pins. The macros' Liberty views charge 1.345 pJ on
each edge of a clock pin, whatever the enable, and every macro clock ran at its clock's full rate, while
the workload enables each macro in only a small share of its cycles:

.. list-table::
   :header-rows: 1

   * - macros
     - count
     - power each (mW)
     - of which clock pins (mW)
     - enabled share of cycles in the workload
   * - staging banks, ``fakeram_256x64``
     - 8
     - 3.36 to 3.39
     - 3.23
     - ``ce_in`` 16.5 % to 19.0 %
   * - context, ``fakeram7_128x64``
     - 2
     - 3.36
     - 3.23
     - ``ce_in`` 17.6 % and 18.1 %
   * - return buffers, ``fakeregfile_64x64``
     - 2
     - 4.46
     - 4.33 (``wclk`` 3.23, ``rclk`` 1.10)
     - ``wen_in`` 2.0 %, ``ren_in`` 4.7 % and 7.3 %

The enabled shares are the duty of each enable pin in the sign-off's activity of the workload. The clock
energy of the cycles without access is the largest single cause in the ranking, about 35 mW, against a
recovery of 4.1 mW that release 2.1 needs to reach 76.43 mW. It lies in the RTL, because the memory
wrappers connect each macro clock pin to the free-running clock.

Change
------

``cme_sram_bank`` and ``cme_sram_context`` take ``test_enable`` and drive the macro's ``clk`` from a
``cme_clock_gate`` enabled by ``chip_enable``. ``cme_sram_return`` takes ``test_enable`` and drives
``wclk`` from a gate on ``write_clk`` enabled by ``write_enable`` and ``rclk`` from a gate on ``read_clk``
enabled by ``read_enable``. ``cme_bank_ctrl``, ``cme_tracker`` and ``cme_return_port`` pass their
``test_enable`` (``scan_en``) to the wrappers, as they do to every other clock gate. Fourteen clock gates are
added.

A macro reads and writes only in a cycle in which its enable is high, and holds its output while the
enable is low (Edge and infrastructure RTL, section Wrappers). A gated edge therefore changes nothing that
an ungated edge would have changed, and the enable is already the macro's own pin, timed to the same edge.
The clock gate latches the enable while the clock is low, so the gated clock cannot glitch.

The flow needed no change. The macro clock lead is given to the macro pins as before, and the tree builder
builds it at the gates, which stand next to the pins.

Checks of the changed RTL
-------------------------

- The locked bench, unchanged, passes with the sign-off's mutants at their bars: ``make bench`` (run
  ``r21_bench``, ``signoff run signoff/cme_engine_2_1.toml --only lock,design,bench,mutants``): lock, design,
  bench (19 of 19) and mutants passed, 27 of 30 caught (90 %, bar 85 %) with one proved equivalent, control
  20 of 20. The survivors are default mutants 5, 12 and 25, the same three as in release 2.0's draw.
  Mutant 19 of this draw holds a new gate's output high at a bank's clock pin and is caught.
- Coverage: ``make coverage`` (run ``r21_coverage``): lines 859 of 859 and branches 264 of 264 (100 %, bar 90 %), as in release 2.0.
- The placed netlist of release 2.1 is equivalent to the changed RTL: ``make equivalence`` (run
  ``r21_equivalence``) EQUIVALENT, exit 0.
- ID reads 0x434D4502 and every STATUS bit 3 check passes on the RTL and on ``final.v`` (``make id-read
  status-read``, in the release's own checks).

Releases 2.0 and 1.2 keep their RTL: both are built from their own commit (README, Releases).
