Faults for the review findings
==============================

The design review names a bench run for every finding. For the eleven high findings (R1 to R6, S1 to S5) the sign-off configuration now holds a fault whose patch undoes the finding's fix in the RTL, as the fix is described in the review table and the specification, and whose ``fails`` names the bench item of that run. Ten faults were written. Each was seen to fail its named run, and R1 has none, because no run fails with its fix removed.

How the faults were run
-----------------------

The sign-off plants faults only in a release run, and a release run cannot be narrowed to the faults check:

.. code-block:: text

   $ signoff run signoff/cme_engine.toml --release --only faults --out build/faults_probe
   SIGNOFF ERROR: a release runs every check: drop --only

A release run needs the routed layout, which this tree has not built, so the faults check itself was not run. Each patch was instead applied with ``patch -p1`` to a copy of the tree under /tmp. The bench was built there with Verilator (``--binary --timing``, the RTL, the macro models and the bench files of design.json, and simple models of the five kit cells that the RTL instantiates), and the named run was started with its plusargs and ``+period_ns=0.9411`` last. The sign-off's own bench check was then run on the same patched copy (``signoff run signoff/cme_engine.toml --only bench``, each with its own folder under build/faults), and its item for the named run was read from report.json.

Results
-------

Every named run failed on its patch, in both ways of running it. The first failure in the run's log:

.. list-table::
   :header-rows: 1
   :widths: 8 26 16 50

   * - finding
     - fault
     - run
     - first failure
   * - R2
     - ``review_r2_tag_macro``
     - ``zero_word``
     - ``[444000] %Error: cme_tracker.sv:718: Assertion failed in cme_engine_tb.dut.u_tracker`` (``context_port_shared``)
   * - R3
     - ``review_r3_buffer_by_site``
     - ``shared_buffer``
     - ``BENCH ERROR 2902.770 ns: return ports 0 and 1 deliver 500 and 499 results per 1000 dut_clk cycles``
   * - R4
     - ``review_r4_whole_entry_room``
     - ``one_thread``
     - ``BENCH ERROR 2943.300 ns: one_thread_beats_per_kcycle is 398, below one beat per host_clk cycle``
   * - R5
     - ``review_r5_ack_dut_flop``
     - ``stop``
     - ``BENCH ERROR 2589.300 ns: stop_req stays high although every blocking call has its result``
   * - R6
     - ``review_r6_dut_end_core_reset``
     - ``reset_core``
     - ``BENCH ERROR 850.982 ns: cs0_ready did not fall at core reset``
   * - S1
     - ``review_s1_link_wait``
     - ``reset_core``
     - ``BENCH ERROR 3299.300 ns: call of thread 9 function 1 site 0 sent, none queued``
   * - S2
     - ``review_s2_has_slot``
     - ``reset_dut``
     - ``BENCH ERROR 1179.180 ns: rp3 presents a result with no result call waiting (header 2860 data a64312c0eb59a598)``
   * - S3
     - ``review_s3_flush_answers``
     - ``reset_host``
     - ``BENCH ERROR 3127.300 ns: stop_req stays high although every blocking call has its result``
   * - S4
     - ``review_s4_lane_order``
     - ``same_edge``
     - ``BENCH ERROR 9259.300 ns: thread 24 sent function 0 words 0 site 1, expected call 684: function 4 words 1 site 0``
   * - S5
     - ``review_s5_packet_reset``
     - ``reset_core``
     - ``BENCH ERROR 2491.300 ns: m_axis_call_tvalid fell inside a packet``

Six runs end with ``BENCH FAIL``. The runs of R2, R6, S1 and S2 end when an assertion of the RTL stops the simulation, after the bench's own errors in all but R2, and the sign-off's item then quotes the assertion (for R6, ``push_with_room`` of the input queue). With assertions off (``+verilator+noassert``), R2's run still fails on its throughput figure, which reads 0. Most patches fail other runs too (R2 all twelve, R5 nine, R4 four), which the faults do not name. The first failures fall in the scenarios that the table names, except for S2 and S3. S2's run fails at its first dut reset in mid-traffic, ahead of the held answer. S3's run fails at its first host reset inside a stop, ahead of the phase aimed at a lost blocking call, but in the same way, since the blocking call lost there is never answered.

The R6 fault undoes the common reset of the dut and core crossing, so only ``reset_core`` fails on it. The other three runs that the table names for R6 passed on this patch, and their crossings have no fault.

Table corrections
-----------------

S4's patch lets a later header lane be queued ahead of an earlier one that waits. Every phase of ``same_edge`` passed on it, because none of them makes a header lane wait. A last phase was added to that run: for sites 0 to 2, one thread's 1-word call on the site and 0-word call on the next site at one edge, while CONFIG at 0 holds all 32 staging slots of the first site. The sign-off allows twelve runs, and the bench already has twelve, so the phase ends the ``same_edge`` run instead of standing as a run of its own.

.. list-table::
   :header-rows: 1

   * - bench
     - ``same_edge`` on the RTL
     - ``same_edge`` with the S4 patch
     - simulated time
   * - before (c6a42d8)
     - BENCH PASS
     - BENCH PASS
     - 9 us
   * - after (54cafca)
     - BENCH PASS
     - BENCH FAIL
     - 11 us

After the change the sign-off's bench passes 19 of 19 items, with 5.6 s of simulation for all twelve runs, and coverage is unchanged (lines 859 of 859, branches 262 of 264).

R1's patch marks a call ready when it is queued. All twelve runs passed on it. The last word of a call is in its bank at most two core cycles after the header pop, since a bank write waits at most one cycle behind a drain read, and the call needs more than that to pass the arbiter and the drain queue. The flag is therefore not observable at the ports, and a fault for it would fail the sign-off's faults check. The table now says that ``same_edge`` replays R1's case without proving the fix.

R2's entry named the throughput figure, but the fault fails the run first on the tracker's context port assertion. The table names both.

Not checked
-----------

* The sign-off's faults check, which needs a release run on a routed layout.
* Whether that check counts a run stopped by an RTL assertion as a catch. Its bench check reports those runs as failed, quoting the assertion.
* The S1 fault leaves the ``stop_req`` enable in place and undoes only the hold of the core ends of the dut crossings.
* The mutants and the gate-level runs of the bench after the new phase.
