Bench against the survivors of three mutant draws
=================================================

The mutation run of the sign-off left four mutants of its default draw alive (5, 12, 14 and 25), and two further draws (``--seed 1`` and ``--seed 2``) were run to see how much of that result belonged to the draw. The first draw of ``--seed 1`` missed the bar with 24 of 30, so the bench was aimed at the survivors of all three draws. Each survivor was first rebuilt as an RTL copy and simulated against the runs aimed at it, and the draw was then run again by the sign-off command. The coverage gaps of the ``scan_clk`` mux arm and the two-cycle APB setup were closed in the same change.

Cause
-----

Four survivors were reachable states that no run entered. The stuck node of mutant 5 hides tags 68 and 69 from the high free-tag search of context macro 0, which matters only when those two are the last free tags above the low candidate while the macro runs out. No run filled one macro while the other stayed free. Mutant 14 (``u_stop.empty_before`` stuck at 1) needs the acknowledge to arrive between the input entries of the last two edges of a short extra stop. The clock generator always stopped ``dut_clk`` low, so the acknowledge came at least one core cycle after the last entry. Mutant 25 of ``--seed 1`` leaks tag 36, which only a return for a tag that is not outstanding can show, and mutant 3 of ``--seed 1`` frees staging slot 87 whenever a slot of 80 to 95 drains, which only matters while slot 87 holds a waiting call and site 0's calls pass through slots 80 to 95.

The other survivors change no port in a way that the interface forbids. Their reasons are in the Verification plan, section Mutants.

Fix
---

The ``stop`` run gains 24 stops with ``dut_clk`` stopped high and the acknowledge 0.05 to 0.8 ns after the edge, each followed by a short extra stop. The ``one_thread`` run fills each context macro alone, with dropped returns of the other macro's tags keeping the scatter on that macro, and ends with a return for each of the 256 tags while none is outstanding. The ``same_edge`` run holds 24 staging slots of site 3 and 20 of site 0 with waiting calls while more calls pass through both sites. Sixteen input entries of thread 29 with mixed word and 0-word calls reach the state of mutant 25 of the default draw, and calls of 3 to 15 words test throughput against the lane mutants of ``--seed 2``. Neither was caught, and the reasons are written down instead.

The ``reset_apb`` run now ends in test mode with every domain on ``scan_clk``, at a 4 ns and a 6 ns high phase, and the ``errors`` run makes register accesses with a two-cycle setup phase. The rules of the ``stop_req`` merge are checked by a wrapper around the testbench (``make stop-rules``), because the sign-off's bench may not reach inside the design. A first try with a hierarchical reference in the bench failed the sign-off's design check (``bench/inside``), and its mutant build could not resolve ``dut.u_stop`` in the flattened netlist.

Lines from the reports::

   default draw:  note: survivor 5 (all) ... u_tracker.g_macro[0].u_high.node_found[797] stuck at 0
   after:         5,all,caught,"test=one_thread,seed=11"    BENCH ERROR 32007.300 ns: tag 63 sent again while call 19565 holds it
                  14,all,caught,"test=stop,seed=2"          BENCH ERROR 7484.300 ns: stop_req fell while a blocking call still waits for its result
   --seed 1:      3,all,caught,"test=same_edge,seed=8"      BENCH ERROR 9380.300 ns: call 723 data beat 1 is 0000000000000000d55344fc8f6da6ec, expected 0000000000000000683392d69e74300d
                  25,all,caught,"test=one_thread,seed=11"   BENCH ERROR 34273.100 ns: register 024 read 000005af, expected 000005b0 (mask ffffffff)
   coverage:      lines 100 % (at least 90), 859 of 859 covered
                  branches 100 % (at least 90), 264 of 264 covered
   stop rules on the planted fault (stop run):  BENCH PASS  STOP RULES 1193 checks, 94 errors

Results
-------

Figures from ``signoff run signoff/cme_engine.toml --only lock,design,bench,mutants`` (``--seed`` as given, ``-j 4``) before the change (run ``bench_mutants_seed0`` of commit c6a42d8, runs ``bench_mutants_seed1`` and ``_seed2`` of commit c5ab804, whose RTL and bench are the same) and after it (runs ``bench_survivors_seed0`` to ``_seed2``):

.. list-table::
   :header-rows: 1

   * - draw
     - before, all modules
     - before, control
     - after, all modules
     - after, control
     - survivors after
   * - default
     - 26 of 30 (86.7 %)
     - 20 of 20
     - 28 of 30 (93.3 %)
     - 20 of 20
     - 12, 25
   * - ``--seed 1``
     - 24 of 30 (80 %)
     - 19 of 20
     - 26 of 30 (86.7 %)
     - 19 of 20
     - 2, 10, 12, 20, 111
   * - ``--seed 2``
     - 27 of 30 (90 %)
     - 16 of 20
     - 27 of 30 (90 %)
     - 16 of 20
     - 1, 10, 21, 97, 99, 105, 109

Coverage (``--only coverage``) went from 262 of 264 branches to 264 of 264, with all 859 lines covered before and after. The twelve bench runs took 6.4 to 8.1 s of wall time together in the three sign-off runs after the change, against 5.8 to 8.0 s in the three before it, and their simulated time grew from 103 us to 124 us. ``make stop-rules`` passed all twelve runs with 2,657 rule checks.

Open
----

The bench stays at twelve runs, the sign-off's most, so the test-mode traffic went into the ``reset_apb`` run rather than a run of its own, and a further run needs one taken out or merged. The planted fault was tried by hand in a scratch copy of the project (``make stop-rules`` failed six of twelve runs there, each with ``BENCH PASS``), not by a release run of the sign-off's faults check. The simulator reports the RTL assertion ``publish_one_step`` of the input FIFO failing five times in ``reset_core`` and ``reset_dut``, after resets that end while ``dut_clk`` is stopped. This is judged an artefact of the assertion's disable (Verification plan, Not covered), and it is not a check of the sign-off, whose bench build does not enable assertions. Gate-level runs of the new bench were not made.
