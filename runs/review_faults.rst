Faults for the review findings
==============================

The design review names a bench run for every finding. For the eleven high findings (R1 to R6, S1 to S5) the sign-off configuration now holds a fault whose patch undoes the finding's fix in the RTL, as the fix is described in the review table and the specification, and whose ``fails`` names the bench item of that run. Ten faults were written, and each was seen to fail its named run. R1 has none, because no run can fail with its fix removed (see Why R1 has no fault).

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

R2's entry named the throughput figure, but the fault fails the run first on the tracker's context port assertion. The table names both.

Why R1 has no fault
-------------------

R1's fix is the ready flag of the thread queues. With the flag undone, so that a reserved entry is ready whatever its word count (``ready_next`` of the tail entry set to 1 in ``cme_tracker``), every run still passes, both by hand and in the sign-off's bench check on the patched copy:

.. code-block:: text

   $ signoff run signoff/cme_engine.toml --only bench -j 2 --out build/r1_patch
   PASS  bench        19 of 19 items passed, 50 s

The flag cannot be seen at the ports, because the packer already keeps a call's last word ahead of the drain. R1 therefore has no fault entry. A fault that no run can catch would only fail the sign-off's faults check.

The packer has no write queue of several words. Each bank has one write register (``row_q``, ``data_q`` and ``bank_write_valid`` in ``cme_packer``). A lane is taken only when its bank's register is empty or is written in that cycle (``bank_free``). A later lane for the same bank waits for the next cycle (``clash``), only one header lane is taken per cycle, and lanes go in lane order. Words that need one bank therefore wait in the entry register (``pending_q``), and the next input FIFO entry is loaded only when every lane of the current one has gone (``load``, then ``ingress_pop``). The last beat of a call carries both its last word and its header, so one take loads that word into the write register and makes the reservation (``reserve_valid``). A wait in the entry register delays the reservation by as many cycles as the write.

A word waits in the write register for at most one drain read, because the drain never reads one pair in two consecutive cycles. Consecutive data beats step the pair (``read_pair_q`` in ``cme_bank_ctrl``), and a new call starts with a header beat, which reads no bank. The assertions ``write_waits_one_cycle`` and ``pair_rests_after_read`` check this in every run. Counted in ``core_clk`` edges from the edge at which the header lane is taken, the fastest release with the flag removed is:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - edge
     - last word
     - call
   * - 0
     - loaded into the write register
     - reservation registered (``reserve_valid``)
   * - 1
     - written, unless the drain reads its pair in this cycle
     - queue entry written, and eligible (``eligible_one_q``) if the reservation counts as ready in its own cycle
   * - 2
     - written at the latest
     - group candidate (``candidate_q``)
   * - 3
     -
     - grant (``grant_q``)
   * - 4
     -
     - released to the drain queue (``release_q_valid``)
   * - 5
     -
     - drain queue entry (``count_q``)
   * - 6
     -
     - header beat issued (``beat_q``)
   * - 7
     -
     - first data beat issued (``read_valid_q``, ``read_row_q``)
   * - 8
     -
     - first data beat read from its bank

With the fix the entry turns ready at edge 2 (``ready_mark_valid_q``), and the earliest read is at edge 10. With the flag set at the reservation alone, the earliest read is at edge 9. Edge 8 also needs the new entry counted as ready in its reservation cycle, as a 0-word call is (``ready_view``). At least six edges separate the latest write from the earliest read in every case, whatever the wait in the entry register.

The margins were measured in a copy of the RTL with a monitor added to ``cme_engine``, over the twelve runs. It counted the core cycles from a word's load to its bank write, and from the take of each header lane with a word to the first data read of that call's slot.

.. list-table::
   :header-rows: 1

   * - RTL
     - longest load to write
     - shortest take to first read
     - runs
   * - as frozen
     - 2
     - 10
     - 12 pass
   * - ready at the reservation
     - 2
     - 9
     - 12 pass
   * - ready at the reservation and in its own cycle
     - 2
     - 8
     - 12 pass

The sign-off's bench check also passed 19 of 19 items on the copy of the last row. A drain read held the write in about one load in ten, and never twice.

A directed phase was also tried, in a copy of the bench ending ``same_edge``. Sites 0 to 2 each ran a 15-word call, started so that their words 6, 4 and 2 met bank 6 at one edge, and site 3 offered at that edge a 1-word call of the idle thread 31, whose slot in quarter 3 puts its word in bank 6 too. Long calls of threads 8 to 11 drained ahead of them, so that pair 3 was read while the group waited. In 24 rounds the 1-word header waited three cycles in the entry register behind the other lanes, and four when a drain read of pair 3 held the bank. Its first data beat was still read no earlier than nine cycles after its take on the first patch and eight on the second, and the run passed on the frozen RTL and on both patches. The phase was not added to the bench, because it cannot fail on either.

The review's own case does not reach one pair in this RTL. Each site takes its slots from its own quarter, so four 1-word calls from sites 0 to 3 put their words in four different pairs, and their headers are taken one per cycle. ``same_edge`` offers that case, but it is no test of the fix.

The earlier reasoning counted from the header's input FIFO pop. A header lane can wait long after the pop (a 1-word header on site 3 waited 66 cycles in ``one_thread``, whose phases fill the thread queues), so the bound holds from the take of the lane, not from the pop.

Not checked
-----------

* The sign-off's faults check, which needs a release run on a routed layout.
* Whether that check counts a run stopped by an RTL assertion as a catch. Its bench check reports those runs as failed, quoting the assertion.
* The S1 fault leaves the ``stop_req`` enable in place and undoes only the hold of the core ends of the dut crossings.
* The mutants and the gate-level runs of the bench after the new phase.
* The margin of R1 rests on the one-word write register of each bank and on the one-cycle wait. A packer that let words queue behind their header would need the ready flag, and no run would show it missing until then.
* R1's monitor and directed phase ran in Verilator only, in copies, and not at gate level.
