Bench against the surviving mutants
===================================

The first mutation run of the top-level bench caught 23 of 30 mutants over all modules (76.7 %, 85 % needed) and 15 of 20 in control logic. The survivors were traced to behaviour that the Engine interface states but that no run reached: single-thread throughput of threads other than thread 5, a thread queue full with its fifth call stalled, the priority of a thread holding a blocking call, the 32 staging slots of one site, a dut reset while ``dut_clk`` stays stopped through it, a result already in a later slot at a reset, and resets of several domains at once.

Cause
-----

The runs measured throughput for one thread only, filled no thread queue behind an outstanding limit, never opened every thread at the same instant, and never filled the staging slots of a site. The clock generator restarted ``dut_clk`` 1.3 ns after ``stop_req`` fell, so every reset inside a stop saw ``dut_clk`` edges, and the protocol models' link and set-toggle traces were never replayed. Resets came one domain at a time, so the power-on term of the epoch was checked only at time zero.

Fix
---

The ``one_thread`` run measures every thread alone, fills each thread's queue with CONFIG at 1, and holds every answer to see at least 246 calls go out (249 seen). The ``stop`` run opens all threads with one CONFIG write while one holds a blocking call, and sweeps the acknowledge delay from the falling edge. The ``same_edge`` run fills the staging slots of each site in turn while the next site keeps sending. The reset runs add a slow clock generator that keeps ``stop_ack`` high and ``dut_clk`` stopped through a dut or core reset, a reset behind a filled slot, released calls caught in the drain by a host reset, and a host with APB reset followed by a reset of all four domains. The errors run adds APB transfers back to back. Single mutants were rerun against the working bench, on the mutated design of the first sign-off run. The per-thread rate failed on mutants 28 and 104, the blocking priority on 24, the staging slots on 90 and 102, the header epoch after the host and APB reset on 10, and the existing checks of sent calls and presented results failed in the new reset scenarios on 94 and 105. The check of 246 outstanding calls failed once on a bad input of the bench, when its calls were result calls and the 32 return slots of each site held them back. The queue count behind the limit of 1, SEQUENCE_ERRORS after the full queues, the count of calls lost from the drain and the acknowledge sweep were not seen to fail.

Results
-------

Figures from ``signoff run signoff/cme_engine.toml --only lock,design,bench,mutants`` and ``--only coverage``, at the commit before the change (78dbd17) and after it (eaef279):

.. list-table::
   :header-rows: 1

   * - run
     - bench items
     - mutants, all modules
     - mutants, control logic
     - line coverage
     - branch coverage
     - bench run time, 12 runs
   * - before
     - 19 of 19
     - 23 of 30 (76.7 %)
     - 15 of 20
     - 859 of 859
     - 262 of 264
     - 3.5 s
   * - after
     - 19 of 19
     - 26 of 30 (86.7 %)
     - 20 of 20
     - 859 of 859
     - 262 of 264
     - 9.1 s

The bench figures did not change: 1000 outbound beats per 1000 host cycles, a stop latency of 2 cycles, and 998 shared-buffer results per 1000 ``dut_clk`` cycles.

Open
----

Four mutants survive (5, 12, 14 and 25), with their reasons in the Verification plan, section Mutants. None was proved equivalent. The mutants check still fails on its pending row, which must be removed now that the bar is met. No new test exposed an RTL fault. Released calls caught in the drain by a host reset were lost with their error results, as the interface's reset table says, while the protocol models' decisions expect them to be sent later with the old epoch; the bench follows the interface. The gate-level runs of the bench were not made.
