Verification plan
=================

The engine is verified at its ports by one self-checking testbench, ``cme_engine_tb``. It was written from the Engine interface specification alone, and every check in it but one (Checks) follows a rule of that document. The bench drives the four call sites, the host streams and the APB port, stops ``dut_clk`` as a clock generator of the emulator would, and compares everything the engine presents with a model of the specification. It builds with Verilator (``--binary --timing``) and also runs in the simulator named in tools/README.rst. Each run takes one entry of plusargs, ``+test=NAME +seed=N``, and ``+period_ns`` sets the ``core_clk`` period. ``+revision=NN`` makes the ID read expect revision NN in place of 02, for a part whose revision was changed in metal; ``make id-read`` runs the ``reset_apb`` run so on the RTL or on a netlist, and ``make status-read`` runs the ``status`` run (STATUS read). A run ends with ``BENCH PASS`` only when no check failed and at least one check was made, and otherwise with ``BENCH FAIL``.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - file
     - part
     - function
   * - tb/cme_engine_tb.sv
     - ``cme_engine_tb``
     - clocks, the engine as ``dut``, reset pulses, watchdog
   * - tb/tb_tests.svh
     - ``tb_tests``
     - the runs, as methods of one class
   * - tb/tb_call_site.sv
     - ``tb_call_site``
     - one driver per call site: random or queued calls, idle cycles, malformed calls
   * - tb/tb_return_consumer.sv
     - ``tb_return_consumer``
     - ``rpN_ready`` per return port, random or held low
   * - tb/tb_host_model.sv
     - ``tb_host_model``
     - takes packets with a ``tready`` pattern and answers each call with one return beat
   * - tb/tb_apb_master.sv
     - ``tb_apb_master``
     - APB4 transfers from a queue of accesses
   * - tb/tb_stop_clock.sv
     - ``tb_stop_clock``
     - ``dut_clk`` and ``stop_ack``, whose rise or fall can be held back
   * - tb/tb_scoreboard.sv
     - ``tb_scoreboard``
     - the model of the specification and every check
   * - tb/tb_pkg.sv
     - ``tb_pkg``
     - register map, call format, random generator

Every input of the engine changes 0.2 ns after the clock edge that launches it, and outputs are sampled at the edge. The design's clocks pass muxes, so an input changed at the edge itself could be seen at that edge. Inputs are driven only from module processes, because Verilator does not re-evaluate the design's combinational logic when a class method writes one of its inputs. The random stimulus comes from a generator of the bench's own, so a seed gives the same run in both simulators.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
   * - ``core_clk``
     - ``+period_ns`` (0.9411 ns)
     - free running
   * - ``host_clk``
     - 1.0 ns
     - free running
   * - ``dut_clk``
     - 2.0 ns
     - ``tb_stop_clock``, stops on request
   * - ``apb_clk``
     - 10 ns
     - free running
   * - ``scan_clk``
     - 10 ns, high 4 or 6 ns
     - runs only in test mode, ``scan_en`` and ``scan_in`` at 0

Every run starts with all four resets asserted together for 30 ns and released at one instant. A reset pulse of one domain lasts 25 to 40 ns and starts half a host cycle away from the host and APB edges. The same pulse is also given to three domains at once, except that the host reset comes 5 ns ahead of the others when the core is among them, so that the flush of the host reset has counted the epoch before the core reset holds it. After each reset, every port is offered an access in its first cycle: the call sites keep a beat offered, the return ports are ready, the host offers a return with a wrong epoch, and an APB read of ID follows an APB reset. Some cases drive a reset sequence instead, whose steps assert or release single domains at set times from one another, for orders that one pulse does not give, such as the four domains asserted one after another or a host reset inside a core reset. A sequence offers no return of its own.

The clock generator raises no further rising edge of ``dut_clk`` once ``stop_req`` is high, and raises ``stop_ack`` 0.3 ns after the clock has fallen and stopped. After ``stop_req`` falls it lowers ``stop_ack`` 0.4 ns later and restarts the clock 1.3 ns after that. Some phases change this timing, within what the Engine interface allows: four more edges after the request, so that a blocking call can be accepted while ``stop_req`` is already high; an acknowledge from 0 to 1.2 ns after the falling edge; and a slow generator that keeps ``stop_ack`` high for 60 ns after ``stop_req`` falls and restarts the clock 30 ns later, so that no ``dut_clk`` edge falls inside a reset. One phase stops ``dut_clk`` high, right after the rising edge at which ``stop_req`` rose, and raises ``stop_ack`` 0.05 to 0.8 ns after that edge. The interface does not say at which level the clock stops, and the constraints allow the acknowledge from 0 ns after the edge. Two switches of the generator hold the acknowledge back: one keeps ``stop_ack`` low after ``dut_clk`` has stopped, the other keeps it high after ``stop_req`` has fallen, each until the test releases it. The STATUS runs use them to place a change of ``stop_ack`` at a chosen point of the ``apb_clk`` cycle, and to model a generator that does not acknowledge. A further switch holds ``dut_clk`` low, as a clock that has not yet started, until the test releases it.

In test mode every bench clock follows ``scan_clk``, so that the drivers and the scoreboard run at the edges that the engine uses. Test mode is entered while all four resets are asserted and ``scan_clk`` is still. ``scan_clk`` then starts, and the resets are released 1 ns after its fourth falling edge. The reset synchronizers are bypassed in test mode, so the release falls in a low phase of ``scan_clk``.

The APB master leaves ``apb_psel`` low between transfers, except in one phase that queues transfers back to back with ``apb_psel`` held high. Another phase holds the setup phase for two ``apb_clk`` cycles (``apb_psel`` high, ``apb_penable`` low) before the access phase.

Checks
------

The scoreboard follows each call from acceptance to its result. A call is accepted when its header beat is transferred, and the model decides from the beats seen whether it is dropped. Calls of one thread wait in acceptance order, site 0 first within one edge, and each header on ``m_axis_call`` must match the oldest waiting call of its thread.

.. list-table::
   :header-rows: 1

   * - port
     - checked at every edge
   * - call sites
     - ``csN_ready`` low while the dut or core domain is in reset and while 32 result calls of the site hold slots, and high again within 100 cycles after a reset
   * - return ports
     - ``rpN_valid`` low in reset; a presented result is held until taken; data, header and error equal the oldest result call of the site; a result that has arrived is presented within 150 ns and 20 cycles; between results ``rpN_data`` and ``rpN_header`` keep the last result presented
   * - outbound stream
     - ``tvalid`` low in host reset; a beat is held until taken; ``tvalid`` stays high inside a packet; header fields, zero fields, epoch, sequence number per thread, unique tag, blocking and result bits as accepted, the outstanding limit of CONFIG; data beats word by word; ``tlast`` on the last beat only
   * - return stream
     - ``tready`` low in host or core reset, and high again after a reset; each return taken is dropped, taken or failed exactly as the specification's order of checks says
   * - APB
     - ``pready`` low in reset and high otherwise; ``pslverr`` of every access; ``prdata`` of every read of a listed register
   * - clock stop
     - ``stop_req`` up at the next edge after a blocking call, or within three cycles while a clear is on its way; never rising without a blocking call; falling only with ``stop_ack`` high and every blocking call answered; a second short stop after a blocking call accepted while ``stop_req`` was high; low during and after a dut or core reset
   * - scan
     - nothing: ``scan_out`` has no meaning in functional use, and carries the chains' last flops in the netlist. The chains are checked by the scan flush (Netlist simulations)

The hold of ``rpN_data`` and ``rpN_header`` between results is the one check that the Engine interface does not ask for, since it leaves both free while ``rpN_valid`` is low. The head register of a return port loads only when a result moves into it, so a change there while the port is idle is a load without a result. The check is dropped at every dut or core reset and starts again from the next value seen. It compares with ``===``, so that a head register never loaded, unknown in the four-state simulator, holds. It was seen to fail on an RTL copy whose head register loads in every cycle that it is free, made by the recipe ``return_head_load_idle.sed`` of the test cases and run by ``make id-read`` with that copy in ``ID_DESIGN``: the ``reset_apb`` run ends with ``BENCH FAIL`` and "rp0 data ... changed while idle" from 734.77 ns.

Each of ``csN_ready``, ``rpN_valid``, ``s_axis_ret_tready``, ``m_axis_call_tvalid`` and ``apb_pready`` is also checked 50 ps after its reset is asserted, and ``stop_req`` 10 ns after a dut or core reset.

``rpN_error`` must be 0 whenever ``rpN_valid`` is 0, and ``m_axis_call_tlast`` whenever ``m_axis_call_tvalid`` is 0. A reset drops these valids between clock edges, so each pair is sampled 20 ps after every change of either signal and not only at edges. The check starts with the first reset, and an unknown value fails it in the four-state simulator.

The epoch register has no reset, so its value after power-on is free. The scoreboard takes it from the first header after power-on and follows it from there. It increases by one at the end of every core reset and at every host reset, except a host reset asserted while the core domain is already in reset, and a reset of all four domains together does not restart it. When the host and core resets are asserted at the same instant, as in a reset of all four domains together, their order within the time step is the simulator's, so either count is accepted and the next header decides. A header with any other epoch fails, and the scoreboard then follows the header's value. The returns that the tests build with the current, an old or a future epoch take the value so learnt.

Registers are compared in full wherever the specification fixes their value. ID, CONFIG and the attribute registers are always compared. A counter is compared when its last event lies more than 100 ns back, since counts take up to 40 ns to arrive, and CALLS_SENT only when no call waits to be sent. STATUS bit 0 must read 1 when an attribute write has had no ``dut_clk`` edge since, and 0 once 40 edges have passed since the write and since the last dut reset, which restarts the copy. Bit 0 must also read 1 while no ``dut_clk`` edge has come since the end of an APB reset, or since a dut reset asserted more than 40 ns before the read was set up, because the copy that follows either reset needs ``dut_clk`` edges. A read of 0 there fails, and the scoreboard then takes the copy as done, so that the calls after it are judged by what the engine reported. Bit 1 must equal ``stop_req`` when it has been stable for 60 ns and the read was set up more than six ``apb_clk`` edges after the release of an APB reset, and bit 2 must read 0 more than 1.2 us after a host reset.

STATUS bit 3 is checked in every STATUS read of every run against the history of ``stop_ack``. The scoreboard numbers the ``apb_clk`` edges, records each change of ``stop_ack`` and the first setup edge of each read. The bit must equal a level that ``stop_ack`` held at some moment from the third edge before the first setup edge to the third edge before the edge that completes the read, which for a setup phase of one cycle is the second edge before the setup edge. This is the bound of the Engine interface (APB registers, STATUS bits) from both sides: a read must not show a change before the synchronizer can hold it, and must show it once the bound has passed. A read set up within six edges after the release of an APB reset may also read 0, and a read whose setup phase fell before the end of the reset, which takes wait states, must read 0. Each run prints the number of these checks (``STATUS bit 3 checks``).

The model resolves what a reset leaves open from what the engine does next. A dut reset loses the accepted calls still in the input queue, which the bench cannot see, so calls accepted before it may be sent or lost, and the function of the bench's calls changes between the two halves of the table at each dut or core reset, so that a lost call never matches a new one. A host reset leaves each unsent call either kept or lost in the outbound queue; a lost call takes its sequence number and gets an error result of 0, so a gap in the sequence numbers or an error result on its port decides it. A return taken less than 40 ns before a host reset may give either its own result or the flush's error result.

Runs
----

Every run ends by letting the engine drain and reading every register. The runs that contain resets end with a round of counters: they are cleared while the engine is quiet, traffic runs for 400 ns, and every counter is read back exactly.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - run
     - what it does
     - review cases
   * - ``+test=workload +seed=1``
     - Calls of 0 to 15 words on all sites and all threads, with ``tready`` high and the host answering in 8 to 40 cycles. Outbound beats are counted over 2,000 ``host_clk`` cycles. Then blocking calls and back-pressure on both sides for 1.5 us. This run gives the activity for power.
     - throughput
   * - ``+test=stop +seed=2``
     - Twelve single blocking calls with their stop latency measured. A long stop with STATUS read and an attribute write that cannot reach the sites while ``dut_clk`` is stopped. Six groups with the late clock generator, where a second blocking call is accepted while ``stop_req`` is high. Thirteen stops with blocking calls at the last two edges and the acknowledge 0 to 1.2 ns after the falling edge. Twice, CONFIG at 0, one call of every thread waiting and a blocking call on one of them, then CONFIG at 8: the blocking thread must be sent first. Then 2 us of traffic in which an eighth of the calls block, with acknowledge delays of 0 to 0.6 ns. Then 24 stops with ``dut_clk`` stopped high and the acknowledge 0.05 to 0.8 ns after the edge, each with a second blocking call accepted at the edge at which ``stop_req`` rises, so that a short extra stop follows. A blocking call is offered at one of the first three edges after the restart, so that some extra stops end with a plain call and then a blocking call at their last two edges. Then, with CONFIG at 1, for each site a blocking call whose thread already has one call sent and four waiting with the answers held, so that its header stalls in the engine while ``dut_clk`` is stopped for it. ``stop_req`` must stay high until the answers are let through and the result is ready. Then four stops whose acknowledge is held back and released 0.5 to 9.2 ns after an ``apb_clk`` edge, and held high after ``stop_req`` falls and released 0.9 to 9.6 ns after an edge, with eight STATUS reads back to back across each change (STATUS read). Last, a stop whose acknowledge is held low for 2 us after ``dut_clk`` has stopped. Every STATUS read in it must show bit 1 high and bit 3 low, the host must have answered the call meanwhile, and the call must complete once the acknowledge comes.
     - R5
   * - ``+test=reset_dut +seed=3``
     - Three dut resets in mid-traffic, one while ``dut_clk`` is stopped, and one with an answer outstanding whose result must be discarded while a new call of the same site gets its own. Three dut resets inside a stop of the slow clock generator, with calls from the last two edges before the stop in the input queue. A dut reset while site 2 has a result for a later slot behind a held one, after which a new held call of that site must not be presented early. For each site in turn, a dut reset while that site alone is inside a 15-word call, after which a short call on every site must be sent. A dut reset while site 0 is inside a 15-word call whose first beat was taken with a header of site 2 that stalls behind its thread (CONFIG at 1, one call sent and four waiting, answers held), with the answers let through 300 ns after the reset and a short call on every site after that. A dut reset inside a stop whose acknowledge the generator holds high after ``stop_req`` falls, after which STATUS must read bit 1 low and bit 3 high. For sites 1, 2 and 3 in turn, with CONFIG at 1, a dut reset while a 0-word header of site 0 stalls behind its full thread and the first word of a 2-word call of that site waits behind the header in the same input entry. The reset cuts that call, and the site's next call must be sent with its own words. A result whose host error bit is set held at its port with ready low across a dut reset, where ``rpN_error`` must fall with ``rpN_valid``. Twice, a dut reset inside a stop whose acknowledge is held high, after ATTR_BLOCKING = 0x0F and ATTR_RESULT = 0xFF have reached the sites, the second time with one more attribute copy before it and ATTR_BLOCKING = 0x01 written inside the stop. STATUS bit 0 must read 1 until ``dut_clk`` runs again, and the calls after the restart must use the table in force.
     - R6, R7, S2, B2
   * - ``+test=reset_core +seed=4``
     - Two core resets in mid-traffic and one while ``dut_clk`` is stopped. A 15-word packet half sent with ``tready`` low across a core reset, which must complete while the calls behind it are lost. An answer held over two core resets, which must be dropped by its epoch, while a new call of the same thread gets its own answer. Three core resets inside a stop of the slow clock generator, with ``stop_ack`` still high after them, and the filled-slot case of ``reset_dut`` and the reset inside a stop with the acknowledge held high, both with a core reset. The error result of ``reset_dut`` held across a core reset. Ten times, a host reset asserted 20 to 40 ns into a core reset and released 20 to 40 ns later, with the core reset released 0 to 12 ns after it (0.786 ns the first time), each followed by a call. The ports must stay right, and the host link must not come up before the host end has reset, which the RTL's assertions check in ``make stop-rules``.
     - R6, R7, S1, S5, S6, B2
   * - ``+test=reset_host +seed=5``
     - Two host resets in mid-traffic and one while ``dut_clk`` is stopped. A sent blocking call lost with the host, whose error result ends the stop, and a blocking call still in the outbound queue at the reset. Twice, sixteen calls of 12 to 15 words with ``tready`` low, so that released calls wait in the drain at the host reset; more than five must be lost, since the outbound queue holds at most five of these packets. A host and an APB reset together, then from quiet each set of three domains, all of which must leave the epoch counting, then all four resets together, after which the epoch still counts on. A one-beat packet offered with ``tready`` low at a host reset, where ``m_axis_call_tlast`` must fall with ``m_axis_call_tvalid``. Four result calls, one on each site, with their answers held across a reset of all four domains asserted one after another (apb, core, dut and host, held together for 100 ns), and four new result calls of the same threads after it. The new calls reuse the tags of the held ones, so the held answers must be dropped by their epoch and each new call gets its own result.
     - R6, R7, S3
   * - ``+test=reset_apb +seed=6``
     - An APB reset in mid-traffic with a transfer cut by it, one while ``dut_clk`` is stopped, and one while quiet after which every counter reads 0. Twice, an APB reset inside a stop held by an unanswered call, with eight STATUS reads back to back from the release, the first of them set up before the reset has ended in one of the two. Registers return to their reset values and the sites' attribute copy to zero. The run ends in test mode, with every domain on ``scan_clk``: 1.5 us of random result calls and answers at a high phase of 4 ns and again at 6 ns, each drained, checked as in functional use and followed by a read of every register. Each half must carry at least 50 calls. After drops on every site and a stop, a reset of all four domains with ``dut_clk`` held low from before it until 0.2 to 2 us after its release. Every counter must read 0 before any call, both before and after ``dut_clk`` starts. Then four times, an APB reset inside a stop held by an unanswered call, after ATTR_BLOCKING = 0x0F and ATTR_RESULT = 0xFF have reached the sites, with one more attribute copy before it in the second and fourth rounds and ATTR_BLOCKING = 0x01 written inside the stop in the last two. STATUS bit 0 must read 1 until ``dut_clk`` runs again, and the calls after the restart must use the zero table or the value written. Calls are offered at the first edges after the restart when the engine has already reported the copy done.
     - R6, R7, B1
   * - ``+test=errors +seed=7``
     - Eleven malformed calls (too few and too many beats, beats before a 0-word header, 17 and 20 beats, threads 32, 40, 64 and 127), including dropped blocking calls that must raise no stop. Then 72 calls of threads 32 to 127 on every site, which CALLS_DROPPED must count exactly, so that the count of each site passes every bit of its 6-bit transfer counter and wraps it. Random malformed calls and host errors. Returns with unknown tags and with old and future epochs for an outstanding tag. Two answers of a thread swapped, the later call blocking, and three plain calls with swapped answers. APB accesses to unlisted and unaligned addresses, writes to ID and STATUS, and writes with partial strobes. Sixteen register accesses back to back, and sixteen with a setup phase of two cycles.
     - R9
   * - ``+test=same_edge +seed=8``
     - Sixteen groups of four short calls offered at one edge, one of them blocking, checked beat by beat. Eight groups of one thread's 1-word and 0-word calls at one edge. An attribute rewrite while calls of that function wait behind a thread at its outstanding limit of 1. All 32 return slots of one site taken while its port holds ready low. For each site in turn, CONFIG at 0 and 32 calls with words on it, which fill its staging slots, while the next site must still have 48 calls taken. With CONFIG at 1 and answers held, waiting calls hold the first 24 staging slots of site 3 and the first 20 of site 0. Eight calls then pass through site 0's next slots and eight through site 3's, and every waiting call must later be sent with its own words. Two and then three calls of one thread at one edge, for each thread alone. Last, with CONFIG at 1, threads 0 to 7 each hold one call sent and four waiting with their answers held, while 64 calls with words of threads 16 to 31 on all sites must all be taken, since only a call of a full thread stops the input queue.
     - R1, R8, S4
   * - ``+test=zero_word +seed=9``
     - 0-word calls on all sites and threads with the host answering in 2 to 10 cycles. Outbound beats are counted over 2,000 ``host_clk`` cycles. Then 0-word result calls on all sites. Last, calls of 3 to 15 words on all sites, which must also give one beat per ``host_clk`` cycle over 1,000 cycles.
     - R2
   * - ``+test=shared_buffer +seed=10``
     - 0-word result calls on sites 0 and 1 at every ``dut_clk`` edge with the host answering in 1 to 2 cycles. Results are counted at both return ports over 1,000 ``dut_clk`` cycles. Then sites 2 and 3 with their ports ready half of the time.
     - R3
   * - ``+test=one_thread +seed=11``
     - CONFIG at 255 and 0-word calls of thread 5 on all four sites. Outbound beats are counted over 2,000 ``host_clk`` cycles, then over 250 cycles for each other thread alone, which must also reach one beat per cycle, then each thread fed from two sites only. With CONFIG at 1 and answers held, six result calls of each thread in turn: one sent, four waiting and one stalled in the input queue, and SEQUENCE_ERRORS must stay 0. With every answer held and eight calls of each thread offered, at least 246 calls must go out, and a return with an old epoch for each outstanding tag must be dropped and leave the tag taken. Then CONFIG at 2 and at 0, where no call may be sent, and back at 8. Sixteen input entries hold a word call and 0-word calls of thread 29, at every place of its queue. Each context macro is then filled alone, with two thirds of its calls result calls: dropped returns with tags of the other macro keep the scatter reading that one, and at most 5 tags of the filled macro may stay free. Last, one return for each of the 256 tags while none is outstanding, every one of which must be dropped and counted in RETURNS_DROPPED. Then, with CONFIG at 63 and answers held, three threads at a time are offered 66 calls each and must reach exactly 63 outstanding, which sets every bit of a thread's count below 64 at the limit. The calls over the limit may stall the sites, which the interface allows, so the run waits on the counts.
     - R4
   * - ``+test=random +seed=12``
     - Fourteen segments of random traffic, each with random sites, threads, lengths, idle cycles, back-pressure, host latency and host errors, some with new attributes or a new CONFIG, and some with a reset of a random domain.
     - R6, R8

R10 concerns capture-mode timing and has no bench run.

Protocol counterexamples
------------------------

Each finding of the protocol models (Protocol models, Findings) is a scenario of the bench.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - finding
     - run
     - scenario
   * - sequence check
     - ``one_thread``
     - With CONFIG at 1, every answer of a thread arrives while later calls of that thread wait in its queue, for all 32 threads. No result may carry an error and SEQUENCE_ERRORS must read 0.
   * - dut reset and the link state machine
     - ``reset_dut``
     - Result calls accepted at the last edges before a stop wait in the input queue while a dut reset comes and goes with ``dut_clk`` stopped. Any call sent twice, or a call of the old function half, fails.
   * - set toggle after a core reset
     - ``reset_core``
     - A core reset inside a stop, with ``stop_ack`` held high for 60 ns after ``stop_req`` falls and ``dut_clk`` restarted only 30 ns after that. ``stop_req`` must not rise again without a blocking call.
   * - epoch of a call in the drain
     - ``reset_host``
     - Released calls wait in the drain behind a full outbound queue at a host reset. Each must get exactly one error result, and every header after the reset must carry the new epoch, so that no answer can match a new call on a reused tag.

The two timing requirements of the same section (a dut reset flag seen by the core, and a low acknowledge of at least three dut edges) hold for every clock generator of the bench, but are not tested at their limits.

Stop request rules
------------------

``stop_req`` is the exclusive-OR of the set toggle (dut side) and the clear toggle (core side), gated by the stop enable, which is the dut crossing reset AND the link state, in ``cme_stop_merge``. The pin stays free of glitches only while exactly one input of the gate moves at a time. The sign-off lists this crossing as ``other`` and does not verify that reason, so the rules below are checked in simulation.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - signal
     - rule
   * - set toggle
     - Moves only at a ``dut_clk`` edge at which the dut side's synchronized view of the clear toggle equals both the clear toggle and the set toggle, that is, after the dut side has seen the last clear and while it sees no request up. A move by the crossing reset is exempt.
   * - clear toggle
     - Moves only at a ``core_clk`` edge at which the core's synchronized view of the set toggle equals the set toggle and differs from the clear toggle, that is, after the core has seen the last set. A move while the link is down is exempt.
   * - both toggles
     - While the enable is high, the two toggles never move within one ``core_clk`` period (0.9411 ns) of each other.
   * - enable
     - Rises only while both toggles are equal.
   * - ``stop_req``
     - Rises only in the time step of a set-toggle move, with the enable steady. Falls only with a clear-toggle move or with the enable.

The rules read signals inside the engine, which the sign-off's testbench may not do: its design check fails a bench that reaches inside ``dut``, and its mutant runs use a flattened netlist in which these names do not exist. They therefore sit in ``stop_rules_tb`` (tb/rules/stop_rules_tb.sv), a wrapper that instantiates ``cme_engine_tb`` unchanged and adds the checks. A broken rule is reported with ``$error`` and ends the run with ``STOP RULES FAIL``.

``make stop-rules`` runs every plusargs entry of design.json through the wrapper in the simulator, with the RTL's concurrent assertions evaluated. A run passes only when the simulator exits with 0 and its log holds both ``BENCH PASS`` and ``STOP RULES PASS`` with no error line. A single failed RTL assertion therefore fails its run and the target. The summary (``summary.txt`` in the run folder) gives each run's verdict, rule checks, exit status and number of RTL assertion failures, and lists each failed assertion by its file and line with its count. CI runs the target and its two bad inputs.

On the RTL of release 3.1 all twelve runs pass, with 2,964 rule checks, 1,257 of them in the ``stop`` run, and no RTL assertion failure. The twelve runs took 87 s with four threads, beside other jobs (2026-12-25).

The first bad input is the planted fault of the sign-off configuration (tests/faults/stop_set_before_clear_seen.patch): the ingress compares its set toggle with the core's clear toggle itself rather than with its synchronized view. On that RTL the ``stop`` run still ends with ``BENCH PASS``, since the request then only rises a little earlier than the interface requires, while the set-toggle rules fire 94 times ("the set toggle moved before the dut side had seen the last clear"). ``make stop-rules-fails`` repeats that run in CI. The other rules were each seen to fire once, by hand, on further RTL copies: the clear-toggle rules, the one-period window and the ``stop_req`` rules when the core toggles its clear on every acknowledge without looking at the request, and the enable rule when a link reset no longer clears the clear toggle.

``make stop-rules-assert-fails`` is the second bad input. It applies each patch below to a copy of rtl/, runs ``stop-rules`` on the copy with the ``shared_buffer`` run alone, and passes only when that run is judged FAIL with the patch's assertion listed at its line.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - patch in tests/faults
     - change
     - result
   * - ``head_held_changed.patch``
     - ``head_held`` asks for a queue head that changes while it waits, so it fails whenever a head is not read at once
     - ``head_held`` fails 1,591 times, while the run still ends with ``BENCH PASS`` and ``STOP RULES PASS``, which the target also requires
   * - ``publish_after_burst.patch``
     - the published pointer of a queue without packets is held while the queue is written, so a burst of writes moves it several Gray steps at once
     - ``publish_one_step`` fails 335 times, and the bench fails on the return ports' throughput

STATUS read
-----------

The STATUS phases of the ``stop``, ``reset_dut``, ``reset_core`` and ``reset_apb`` runs follow STATUS bit 3 through every case of the Engine interface (APB registers, STATUS bits). Their reads are checked as every STATUS read is (Checks), and the phases add the following.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - phase
     - runs
     - what must hold
   * - acknowledge across the bound
     - ``stop``, ``status``
     - The generator's acknowledge is held back and let rise at 0.5, 3.4, 6.3 or 9.2 ns after an ``apb_clk`` edge, and later held high after ``stop_req`` falls and let fall at 9.6, 6.7, 3.8 or 0.9 ns after one. Eight STATUS reads back to back are set up at every other edge across each change, on odd edges after it in one stop and even edges in the next. Reads set up at the first or second edge after a change must show the old level, those from the fourth on the new one, and each train must have reads on both sides.
   * - acknowledge withheld
     - ``stop``, ``status``
     - ``dut_clk`` stops and the acknowledge is held low for 2 us (1 us in ``status``), about 200 ``apb_clk`` and 1,000 ``dut_clk`` cycles. Every STATUS read in that time must show bit 1 high and bit 3 low, the host must have answered the call, and the call must complete once the acknowledge comes.
   * - APB reset inside a stop
     - ``reset_apb``, ``status``
     - A stop is held by an unanswered call and the APB domain is reset. Eight reads follow back to back from the release, the first set up before the reset has ended (so taking wait states) or one edge later. The read set up in the reset must read bit 3 as 0, and the last read both bits 1 and 3 as 1.
   * - reset inside a stop
     - ``reset_dut``, ``reset_core``
     - A dut or core reset inside a stop whose acknowledge the generator holds high after ``stop_req`` falls. 60 ns after the release STATUS must read bit 1 low and bit 3 high.

The ``status`` run (``+test=status +seed=13``) gathers the first three phases into one short run, which is not among the sign-off's twelve. ``make status-read`` runs it in the simulator, on the RTL or on the netlist named by ``STATUS_DESIGN``, expecting the revision of ``STATUS_REVISION`` (that of ``ID_REVISION``, 02, by default), and passes only with ``BENCH PASS``. ``make status-read-fails`` runs it on three copies of the RTL made by the sed recipes tests/cases/status_bit3_*.sed, and passes only when each fails with its own message:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - copy
     - change
     - first failure
   * - ``tied_low``
     - bit 3 tied to 0
     - "STATUS bit 3 read 0, but stop_ack was 1 from 803.100 to 813.100 ns"
   * - ``unsynchronized``
     - bit 3 taken from ``stop_ack`` without the synchronizer
     - "STATUS bit 3 read 1, but stop_ack was 0 from 763.100 to 773.100 ns"
   * - ``sync_no_reset``
     - the synchronizer without its reset
     - "STATUS bit 3 read 1 in the read set up before the end of an APB reset, expected its reset value 0"

Each copy also fails some of the sign-off's runs, seen by hand in Verilator on 2026-12-23: ``tied_low`` fails ``stop``, ``reset_dut``, ``reset_core`` and ``reset_apb``, ``unsynchronized`` fails ``stop`` and ``reset_apb``, and ``sync_no_reset`` fails ``reset_apb``.

``make status-read`` on the RTL on 2026-12-23 ended with ``BENCH PASS`` after 894 checks, 61 of them on bit 3. In every train of the run, the RTL shows a change of ``stop_ack`` in each read set up from the third edge after it on, and in none before, for example:

.. code-block:: text

   stop_ack rose 3.4 ns after an apb_clk edge; STATUS bit 3 by setup edge after the change: -2:0 0:0 2:0 4:1 6:1 8:1 10:1 12:1
   stop_ack fell 6.7 ns after an apb_clk edge; STATUS bit 3 by setup edge after the change: -1:1 1:1 3:0 5:0 7:0 9:0 11:0 13:0
   stop_ack held low for 1060 ns with dut_clk stopped: 14 STATUS reads with bit 1 high and bit 3 low
   APB reset in a stop; STATUS bits 1 and 3 by setup edge after apb_rst_n rose: 2:00 5:11 7:11 9:11 11:11 13:11 15:11 17:11

The same run passed, with the same lines, on the synthesized netlist of the RTL (``make synth``, then ``make status-read STATUS_DESIGN=build/synth/cme_engine.v``). No netlist of a metal-only change that builds bit 3 from spare cells has been run.

Mutants
-------

The sign-off mutation run draws 30 mutants over all modules and 20 more in control logic, and ``--seed N`` draws another set. The table gives eight draws of ``signoff run signoff/cme_engine.toml --only lock,design,bench,mutants``: the default draw, ``--seed 1``, ``--seed 2``, ``--seed 4`` and ``--seed 5`` to ``--seed 8``. The default draw is the one that ``--seed 0`` gives.

.. list-table::
   :header-rows: 1

   * - draw
     - all modules
     - control logic
     - run
   * - default
     - 28 of 30 (93.3 %)
     - 20 of 20
     - sign-off mutants, ``--seed 0 -j 3``, 2026-12-23
   * - ``--seed 1``
     - 26 of 30 (86.7 %)
     - 19 of 20 (95 %)
     - ``bench_survivors_seed1``
   * - ``--seed 2``
     - 27 of 30 (90 %)
     - 16 of 20 (80 %)
     - ``bench_survivors_seed2``
   * - ``--seed 4``
     - 27 of 30 (90 %)
     - 18 of 20 (90 %)
     - sign-off ``mutants``, ``--seed 4 -j 3``, 2026-12-23
   * - ``--seed 5``
     - 26 of 30 (86.7 %)
     - 18 of 20 (90 %)
     - sign-off mutants, ``--seed 5 -j 3``, 2026-12-23
   * - ``--seed 6``
     - 26 of 30 (86.7 %)
     - 19 of 20 (95 %)
     - sign-off mutants, ``--seed 6 -j 3``, 2026-12-23
   * - ``--seed 7``
     - 27 of 30 (90 %)
     - 18 of 20 (90 %)
     - sign-off mutants, ``--seed 7 -j 3``, 2026-12-23
   * - ``--seed 8``
     - 28 of 30 (93.3 %)
     - 17 of 20 (85 %)
     - sign-off mutants, ``--seed 8 -j 3``, 2026-12-23

After STATUS bit 3 was added, the draws were run again on the bench with the STATUS phases on 2026-12-23: the default draw by ``make bench``, and ``--seed 1`` to ``--seed 4`` by the same sign-off command with ``-j 4``. The default draw and ``--seed 1`` and ``--seed 2`` gave the figures of the table again, with the same survivors. ``--seed 3`` caught 26 of 30 (86.7 %) and 18 of 20 in control logic (90 %). ``--seed 4`` caught 25 of 30 (83.3 %), below the bar of 85 %, and 17 of 20 in control logic (85 %). The survivors of ``--seed 3`` lie in the ingress's thread check, the host reset synchronizer and link, the stop core and the tracker, and have not been analysed.

The eight survivors of ``--seed 4`` were then analysed, and three of them answered by the bench: the hold of ``rpN_data`` and ``rpN_header`` between results (Checks), a dut reset inside a call of each site alone in the ``reset_dut`` run, and result calls in the context macro fills of the ``one_thread`` run. With these the same command on 2026-12-23 caught 27 of 30 (90 %) and 18 of 20 in control logic (90 %), the figures of the table. The default draw, run on the same bench by the command of ``make bench`` with ``-j 4``, again caught 28 of 30 and 20 of 20 with the same survivors.

The draws ``--seed 5`` to ``--seed 8`` were first run by the same command with ``-j 4`` on the bench of the ``--seed 4`` changes, on 2026-12-23. ``--seed 5`` caught 23 of 30 (76.7 %) and 17 of 20 in control logic (85 %), and ``--seed 6`` 24 of 30 (80 %) and 18 of 20 (90 %), both below the bar of 85 % over all modules. ``--seed 7`` caught 26 of 30 (86.7 %) and 17 of 20 (85 %), and ``--seed 8`` 27 of 30 (90 %) and 17 of 20 (85 %). Their 31 survivors were analysed against the Engine interface, and 10 of them are answered by the bench runs listed below. With these runs the same command gave the figures of the table for the four draws. The default draw and ``--seed 1``, ``--seed 2`` and ``--seed 4``, run by the same command with ``-j 4`` on the same bench, passed with no mutant on in every run. ``--seed 1``, ``--seed 2`` and ``--seed 4`` gave their figures of the table again, with the same survivors. The default draw then caught 27 of 30 (90 %) and 20 of 20, one fewer than before: its mutant 5, a node of the high free-tag search of macro 0 at tags 68 and 69, was caught by the fill of macro 0 in ``one_thread`` and was no longer caught once the phase at a limit of 63 came before that fill. That phase was moved to the end of the run, after the return of every tag. On that bench every draw of the table was run again by the same command with ``-j 3`` on 2026-12-23 and passed with no mutant on in every run: the default draw caught 28 of 30 and 20 of 20 with its earlier survivors 12 and 25, and the other draws gave the figures of the table with the survivors listed here. All twelve runs took 14.0 s of simulation, the sum of the simulator's wall times in ``signoff run signoff/cme_engine.toml --only lock,design,bench -j 4`` on that bench (8.2 s before these changes, in the ``--seed 5`` run), within the bound of 15 s of design.json.

At the 1.2 GHz grade (release 2.0) the bench is locked and runs at ``+period_ns=0.8333``, the first clock of
``design_1200.json``. The full sign-off runs of the grade (``make signoff RECORD=1`` on commits ce0e7a2 and 8ed7fe5, and the
release run ``release_2_0``; run record Release 2.0) passed the twelve runs and caught 27 of the default
draw's 30 mutants (90 %) and 20 of 20 in control logic. Its survivors are 12 and 25, as at 1.0625 GHz, and mutant 5, the node of the high
free-tag search of macro 0 at tags 68 and 69 that the fill of macro 0 in ``one_thread`` catches at 0.9411 ns.
At the grade's period the same runs leave it uncaught. The ratio of ``core_clk`` to ``dut_clk`` is the only
input that differs, and it moves the core's cycles against the beats of that fill; which tags the fill takes
at 0.8333 ns was not traced. This is a weakness of the locked bench that the grade shows: its reach into
the free-tag search depends on the ratio of the clocks.
It is listed and, the bench being locked, not mended in release 2.0.

Release 2.1 adds fourteen clock gates in the memory wrappers (run record RTL change after freeze: macro clock
gates) and keeps the bench locked. On its RTL ``make bench`` (``signoff run signoff/cme_engine_2_1.toml
--only lock,design,bench,mutants``, 2026-12-24) passed the twelve runs and caught 27 of 30 (90 %), one proved
equivalent, and 20 of 20 in control logic, with the same survivors 5, 12 and 25. The draw reached the new
lines once: its mutant 19 holds a bank's gated clock high and is caught by ``workload``. ``make coverage``
gave 859 of 859 lines and 264 of 264 branches. A mutant that held a gate's enable high would change only the power, since a macro changes
nothing while its enable is low, so no bench can catch it; none of the draw does so.

The sign-off draws over all modules, and no setting names lines or modules for the draw (``mutants.keep`` only takes a module out of it), so nothing makes sure that the lines of revision 0x02 are drawn: the bit 3 term of the STATUS read, the synchronizer ``u_stop_ack_sync`` and the revision tie cells. None of the 250 mutants of the default draw and ``--seed 1`` to ``--seed 4`` lies on them, and none of the 200 mutants of ``--seed 5`` to ``--seed 8`` either, nor any of the seven drawn again in place of mutants that were proved equivalent or set aside (mutant lists of the runs before and after the bench changes). The bad inputs of the STATUS read stand in for such mutants, since each is caught (STATUS read): the read term stuck at 0, the synchronizer left out, and the synchronizer's reset lost. A wrong revision bit fails the ID read of every run, as ``make id-read-fails`` shows.

Release 3.1 mends seven faults of the RTL (run record RTL change after freeze: faults seen at the ports of
release 3.0), and the bench gains the cases against them in the four reset runs. On that RTL and bench,
``signoff run signoff/cme_engine_3_1.toml --only coverage,mutants`` (run ``bench_3_1``, 2026-12-25) caught
26 of the default draw's 30 mutants (86.7 %), one proved equivalent, and 20 of 20 in control logic, and gave
862 of 862 lines and 266 of 266 branches. Its survivors are 5, 12 and 26 (the earlier 5, 12 and 25; the new
lines moved the numbers), and 10, the power-on term asserted while the host and APB resets are asserted
together and never while all four are. Since the epoch no longer takes that term, the bench reaches it only
through the core copy of CONFIG, the event counts and the attribute copy at the call sites, and each of
these then takes a value that the interface leaves free (row below).

Each survivor was simulated against the runs aimed at it. None of the following was seen to change a port in a way that the Engine interface forbids, and each is reasoned as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - survivor
     - reason
   * - default 12, ``u_stop.u_dut_link`` brings the link up when the far flag rises instead of when it falls
     - The flag rises at the ``dut_clk`` edge that resets every dut end of the crossing, so the core meets cleared FIFO pointers and a cleared set toggle. The only change at the ports is that ``csN_ready`` rises one or two ``dut_clk`` edges earlier after a dut or core reset (seen in the ``reset_core`` and ``reset_dut`` runs). The interface fixes no such edge, and a check on it would pin an implementation latency.
   * - default 10 of release 3.1, the power-on term taken from the inverted OR of ``core_rst_n`` and ``dut_rst_n``
     - The term is then asserted while the host and APB resets are both asserted and the core and dut resets are not, and is never asserted at power-on. In a host and APB reset it sets the core's CONFIG copy to 8, which the APB reset's resend gives anyway, clears the event counts, which the APB end ignores until it has settled after the reset, and clears the attribute copy at the call sites at once instead of when the zero table arrives. The interface lets the limit be the last value written or 8 and the calls taken during an APB reset see the old table or zeros, so none of these is a forbidden change. At power-on the bench starts from zeros, which is what the term would have given. Gate-level runs from random starts would show it, but the mutant runs use the RTL bench only.
   * - default 25, ``g_thread[29].ready_view`` entry 2 seen ready at every 0-word reservation
     - Reached: the ``one_thread`` run reserves 0-word calls of thread 29 with entry 2 just past its tail or holding a word call that is not yet ready. Eligibility is registered and a grant follows three core cycles after the view, so an entry past the tail cannot be granted before it is recomputed. The only effect is that a word call in entry 2 may be released one core cycle earlier, two cycles after its ready mark and after its bank writes.
   * - seed 1 2, ``u_packer.bank_write_valid`` stuck at 1
     - The bank rewrites its last loaded word to its own row in every cycle that the drain leaves the pair free. Every later word of that bank passes the same register, so the row always holds the newest word written to it.
   * - seed 1 10 and seed 4 105 (control), ``u_apb_regs.config_toggle_last`` stuck at 0, and seed 2 109, stuck at 1
     - The core copies CONFIG whenever the synchronized toggle has one value instead of when it changes. The register is held between writes, and the toggle reaches the core two cycles after the register changes, so the copy takes the new value at most two cycles early. Only a simulation with delays could show the unsynchronized copy.
   * - seed 1 12, ``u_tracker.g_group[0].u_move`` treats the last grant as index 1 when it was 0
     - Thread 1 can be passed over in favour of thread 0 while both stay eligible. The interface leaves the order of different threads free, sets no bound on how long one may wait, and the throughput runs are unchanged.
   * - seed 1 20, entry 0 of the outbound FIFO clocked by the inverted ``core_clk``, and seed 2 21, return buffer 0 written on the inverted ``core_clk``
     - The entry or the buffer takes the same data half a cycle before the rising edge. Both are read only after a pointer has crossed, so no simulation without delays can see the difference.
   * - seed 1 111 (control), the index of site 3's words is not held in reset by a core reset
     - The index then moves only if a beat of site 3 is taken at a reset edge. The lanes in the packer are cleared at the first edge of the reset, and the next edge of the reset clears the index again, since every reset lasts at least 20 ns.
   * - seed 2 1, thread queue heads reset to 3 instead of 0
     - The queues are rings addressed from their heads, so every position is relative to where the ring starts.
   * - seed 2 10, ``u_stop.ack_wait`` inverted
     - The core then waits for a high acknowledge only every other cycle, which delays a clear by at most one core cycle. A second clear against the same acknowledge needs a new request while the old acknowledge is still high, which the clock generator cannot give, since it lowers ``stop_ack`` before it restarts ``dut_clk``.
   * - seed 2 97 and 105 (control), site 3's beat waits for a pending beat of site 2 in the packer
     - Order is kept, and an input entry still leaves within two core cycles, faster than ``dut_clk`` brings entries. The ``zero_word`` run's calls of 3 to 15 words keep one beat per ``host_clk`` cycle with either mutant (runs of the mutant itself).
   * - seed 4 9, a node of the high free-tag search of macro 0 never reports a free tag
     - The tags under that node are still found by the low search of the same macro, which takes the lowest free tag, so no tag is lost and at least 246 calls can still be outstanding (``one_thread``). Only the choice of tag changes, and the Engine interface leaves it free as long as every outstanding tag is unique, which the scoreboard checks.
   * - seed 4 15, ``g_group[2].u_stay`` treats every thread as following the last grant when that was thread 23
     - Thread 23 can then be granted again ahead of threads 16 to 22 while it stays eligible, as in seed 1 12. Threads that hold a blocking call still win, since they form the class that is arbitrated first, and the interface leaves the order of other threads free.
   * - seed 4 16, the first flop of ``u_stop.u_link_sync`` resets to 1
     - After a dut reset with ``dut_clk`` running, ``dut_link_run`` rises one ``dut_clk`` edge earlier, so ``csN_ready`` rises one edge earlier, as with default 12. By reasoning, the core end of the link is up by then, since it rises a few core cycles after the dut end leaves reset, so a beat taken at that edge reaches the input queue normally. A trial ``reset_dut`` run with calls offered on every site from inside four dut resets passed with the mutant, and was not kept in the bench. The interface fixes no such edge, so this is listed as a weakness.
   * - seed 4 92 (control), the almost-full term of ``lane_room`` true for every thread that a lane holds
     - A lane then sees no room while a reservation of its own thread is in flight and no release of that thread is, so the lane waits one core cycle. The input queue is still emptied faster than ``dut_clk`` fills it, the limit of four waiting calls per thread is kept, and the ``one_thread`` run of the mutant itself still gives 1000 beats per 1,000 cycles, its slowest single thread too. No port was seen to change.
   * - seed 2 99 (control), entry 3 of the return FIFO written in every cycle that the write pointer rests on it
     - While the FIFO has room that entry is not yet published, and the next push overwrites it. The FIFO fills only while the core walks the tags after a host reset, when every waiting return carries an old epoch, so the entry is dropped and counted in RETURNS_DROPPED once, whichever of the two returns it holds.

The 21 survivors of ``--seed 5`` to ``--seed 8`` that remain after the bench changes are listed below. Each was simulated on the runs aimed at it, some also on an RTL copy with the same change. A survivor whose change at the ports the Engine interface permits, or whose forbidden change the bench does not reach, is a weakness of the bench.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - survivor
     - kind
     - reason
   * - seed 5 3, bit 0 of one node index of the high free-tag search of macro 1 stuck at 0
     - weakness, forbidden change not reached
     - While the highest free tag of macro 1 lies under that node, the high candidate names the busy tag beside it, and a tag given twice is forbidden. The fill of macro 1 in ``one_thread`` did not expose it, since there the high candidate only walks from the top of the macro to about its middle.
   * - seed 6 9, the low free-tag search of macro 1 takes the inverse of the free bit of tag 167
     - weakness, forbidden change not reached
     - While tag 167 is free and tag 166 busy, the low candidate skips the pair, which only changes the choice of tag. It names the busy tag 167 once tags 128 to 167 are all busy, and tag 167 can only have been taken by the high candidate, with every tag above it busy. No run fills macro 1 in that order.
   * - seed 7 27, record 22 of site 3 written in every cycle that the record pointer rests on it
     - weakness, forbidden change not reached
     - The pointer rests on a record that holds a call only while site 3 holds 32 result calls with slot 22 the oldest. The record would then take the thread and function of ``cs3_header``, and ``rp3_header`` of that result would be wrong. The bench fills all 32 slots of site 1 only.
   * - seed 5 96 (control), the drain discards on ``flush_busy`` alone, without the host link
     - weakness, permitted change
     - In the one cycle between the fall of the host link and the rise of ``flush_busy``, the drain may still issue a header into the outbound queue, which is in reset, so CALLS_SENT counts one packet that is lost. The engine counts packets when they enter the outbound queue, and those lost in it at a host reset stay counted, so the bench does not compare CALLS_SENT across a host reset. The call itself is answered by the flush as before.
   * - seed 5 9, the top stage never counts group 3 as following the last grant
     - weakness, permitted change
     - Group 3 (threads 24 to 31) is then granted only when no other group requests. The interface leaves the order of different threads free and sets no bound on how long one may wait. Threads that hold a blocking call still form the class that is arbitrated first.
   * - seed 6 15, ``g_group[3].u_stay`` with bit 0 of a thread index inverted in the last-grant compare
     - weakness, permitted change
     - As with seed 4 15, a thread of group 3 can be granted again ahead of the others while it stays eligible. The order of different threads is free.
   * - seed 8 111 (control), ``top_last_q`` never updated
     - weakness, permitted change
     - The top stage always starts its round after group 0, so group 0 waits while other groups request. The order is free and no bound is set.
   * - seed 7 25, ``group_last_q`` not reset by a core reset
     - weakness, permitted change
     - Only the order of the first grants after a core reset changes.
   * - seed 5 28, group 0 takes the three-call level of thread 6 also when thread 6 is not being committed
     - weakness, permitted change
     - The group then picks thread 6 again at once only when it has three eligible calls instead of two, so its second call is released a cycle or more later. The drain queue hides this at the ports, and the interface fixes no release time.
   * - seed 6 24, bit 3 of the free count of macro 0 stuck at 1 in the macro preference
     - weakness, permitted change
     - Only the macro of a new tag changes. A release still needs five free tags in each macro, so at least 246 calls can still be outstanding, and every outstanding tag stays unique.
   * - seed 7 0, the high free-tag search of macro 1 never sees tag 251 free
     - weakness, permitted change
     - As with seed 4 9, the low search still finds the tag, so no tag is lost and only the choice of tag changes.
   * - seed 7 104 (control), the read arbiter of return buffer 1 keeps site 0 as its last winner
     - weakness, permitted change
     - The order in which two ports read buffer 1 changes, which the interface leaves free. Each site reads both buffers in turn, and the ``shared_buffer`` run of the mutant still gives at least 990 results per 1,000 cycles on both ports.
   * - seed 6 19, the dut power-on reset never asserted in functional mode
     - weakness, permitted change
     - After the four resets together the sites keep their old attribute copy until the zero table arrives, which STATUS bit 0 reports, and the interface lets calls accepted before that use the old value. The dut ends of the drop and stop counters keep their old counts, and the APB end takes only differences after it has settled, so the counters read the same.
   * - seed 5 102 (control), context macro 0 enabled in every cycle
     - no port change
     - Macro 0 is then also read in cycles without a read of the scatter. The scatter takes the data one cycle after its own read only, so no output uses the extra reads.
   * - seed 6 100 (control), entry 21 of the outbound FIFO written in every cycle that the write pointer rests on it
     - no port change
     - The write side asks for four free entries before it pushes, so the entry under the write pointer never holds an unread beat. The next push overwrites it before it is published.
   * - seed 7 99 and seed 8 98 (control), the almost-full term of ``lane_room`` true for every thread that a lane holds
     - no port change
     - The same change as seed 4 92, with the same reason.
   * - seed 5 11, ``apb_psel`` left out of the release of the read capture
     - no port change
     - The capture flag then stays set only where a setup phase is followed by no access phase with ``apb_psel`` low, which APB4 does not allow the master. Every legal sequence clears it at the access phase, where ``apb_penable`` is high.
   * - seed 8 6, the acknowledge wait of the stop core held for one cycle only
     - no port change
     - The wait only matters while a new request reaches the core with the acknowledge of the last stop still high in its synchronizer. A new request needs ``dut_clk`` edges after the restart, and the clock generator lowers ``stop_ack`` before it restarts the clock, so the core sees the acknowledge fall at least a ``dut_clk`` cycle before the request.
   * - seed 8 8, the functional input of the bypass of ``u_dut_apb_reset`` stuck at 1
     - no port change
     - In functional mode the bypass gives the settle flop as before. In test mode it gives the raw reset OR the settle flop, and the settle flop is held at 0 while the raw reset is low, so the output is the raw reset, as before.
   * - seed 8 103 (control), the release wait of the host link never reset
     - no port change
     - ``host_clk`` never stops, so the far flag of the host link is already high at the end of every core or host reset of 20 ns or more, and the release wait then takes the value 1 that the mutant keeps.

The bench runs that were added against the survivors, and the mutants they were seen to catch in the sign-off runs of their draws:

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - scenario
     - run
     - caught
   * - short extra stops with ``dut_clk`` stopped high
     - ``stop``
     - default 14 (``u_stop.empty_before`` stuck at 1): "stop_req fell while a blocking call still waits for its result"
   * - each context macro filled alone
     - ``one_thread``
     - default 5 (a node of the high free-tag search of macro 0, tags 68 and 69, stuck at 0): "tag 64 sent again while call 19571 holds it"
   * - a return for every tag while none is outstanding
     - ``one_thread``
     - seed 1 25 (tag 36 never freed): RETURNS_DROPPED one short, SEQUENCE_ERRORS 1
   * - staging slots of sites 3 and 0 held by waiting calls
     - ``same_edge``
     - seed 1 3 (slot 87 freed whenever a slot of 80 to 95 drains): a waiting call sent with the words of a later one
   * - ``rpN_data`` and ``rpN_header`` held between results
     - every run
     - seed 4 100 (control, site 0's head register loaded in every cycle that it is free): "rp0 data ... changed while idle" in ``shared_buffer`` and ``workload``
   * - a dut reset while one site alone is inside a 15-word call, for each site
     - ``reset_dut``
     - seed 4 1 (a packer lane cleared when another site's call is abandoned, and kept when its own is): "the engine did not drain: queued 4"
   * - each context macro filled with two thirds result calls
     - ``one_thread``
     - seed 4 3 (one output of the decoder of released tags never set, so that tag's call has no return slot): "rp1 does not present the result of call 19630"
   * - every set of three domains reset from quiet, the host 5 ns ahead where the core is in the set
     - ``reset_host``
     - seed 5 18 (power-on reset term without ``host_rst_n``) and seed 6 14 (without ``dut_rst_n``): "header epoch 1, expected 13" and "header epoch 1, expected 11"
   * - 72 calls of threads 32 to 127 on every site, counted exactly in CALLS_DROPPED
     - ``errors``
     - seed 5 1 (one bit of the count of site 2's drops inverted): "register 020 read 000001ab, expected 0000012b"
   * - CONFIG at 63, three threads at a time up to the limit
     - ``one_thread``
     - seed 5 5 (bit 5 of thread 8's outstanding count stuck at 0): "thread 8 sent with 63 calls outstanding, limit 63"
   * - a return with an old epoch for every outstanding tag
     - ``one_thread``
     - seed 6 29 (an output of the decoder of freed tags enabled without a commit, so that tags of dropped returns are freed): later answers are dropped, first seen as "thread 6 has 62 calls outstanding at a limit of 63", then as results with "error 1, expected ... error 0"
   * - a dut reset while site 0 is inside a call and a header of site 2 stalls behind its thread
     - ``reset_dut``
     - seed 5 95 (control, the abandon of open calls ends with the link): "call 365 data beat 1 is ..., expected ..."
   * - a blocking call stalled behind its thread while ``dut_clk`` is stopped for it, on each site
     - ``stop``
     - seed 6 107 (control, that blocking header not counted as waiting): "stop_req fell while a blocking call still waits for its result"
   * - two and then three calls of one thread at one edge, for each thread alone
     - ``same_edge``
     - seed 7 26 (thread 11 looks at the queue head of thread 27): "call of thread 11 function 3 site 1 sent, none queued"; seed 8 28 (the third-call level of thread 10 always set): "call of thread 10 function 3 site 1 sent, none queued"
   * - calls with words beside eight threads held at their limit
     - ``same_edge``
     - seed 7 107 (control, every lane, not only a header, waits for room in the queue of the thread that its header bits name): "a call site could not finish its calls"


Review faults
-------------

The sign-off configuration holds a fault for each high finding of the design review but R1: ``review_r2_tag_macro``, ``review_r3_buffer_by_site``, ``review_r4_whole_entry_room``, ``review_r5_ack_dut_flop``, ``review_r6_dut_end_core_reset``, ``review_s1_link_wait``, ``review_s2_has_slot``, ``review_s3_flush_answers``, ``review_s4_lane_order`` and ``review_s5_packet_reset``. Each patch in tests/faults undoes the fix of its finding in a copy of the RTL, and the bench run that the finding names must then fail. The sign-off plants them in a release run only.

.. list-table::
   :header-rows: 1
   :widths: 8 42 14 36

   * - finding
     - fix undone
     - run
     - first failure
   * - R2
     - the new tag comes from the preferred macro, even while the scatter reads it
     - ``zero_word``
     - the tracker's context port assertion
   * - R3
     - sites 0 and 1 keep their slots in buffer 0, sites 2 and 3 in buffer 1
     - ``shared_buffer``
     - 500 and 499 results per 1,000 cycles
   * - R4
     - a call is queued only into an empty thread queue, the room a whole entry of four needs
     - ``one_thread``
     - 398 beats per 1,000 cycles
   * - R5
     - ``stop_ack`` passes a ``dut_clk`` flop before its synchronizer
     - ``stop``
     - ``stop_req`` stays high after every blocking call is answered
   * - R6
     - a core reset leaves the dut end of the dut crossings running
     - ``reset_core``
     - ``csN_ready`` does not fall at the core reset
   * - S1
     - the core ends of the dut crossings leave reset without the dut end's report
     - ``reset_core``
     - calls sent again after a core reset inside a stop
   * - S2
     - a dut reset leaves the has-slot flags set
     - ``reset_dut``
     - a result presented with no result call waiting
   * - S3
     - the host-reset walk answers no call
     - ``reset_host``
     - ``stop_req`` stays high after a host reset inside a stop
   * - S4
     - header lanes are queued in the order they can go, not in lane order
     - ``same_edge``
     - a 0-word call sent ahead of its thread's 1-word call
   * - S5
     - a core reset resets the host end of the outbound queue inside a packet
     - ``reset_core``
     - ``m_axis_call_tvalid`` falls inside a packet

R1 has no fault. With the ready flag removed, so that a call is ready as soon as it is queued, every run still passes. The packer takes a header lane only together with its call's last word, and a bank write waits at most one cycle behind a drain read, so the word is in its bank two core cycles after the take at most. The call's first data beat is read eight cycles after the take at the earliest (Faults for the review findings, Why R1 has no fault).


RTL faults
----------

Some cases of the reset runs are aimed at faults of the RTL of commit c42238b, and each fails on that RTL. Verilator checks the RTL's concurrent assertions in the sign-off's runs and stops a run at the first that fails, so the port checks of ``reset_dut`` and ``reset_core`` were seen with ``+verilator+noassert`` added to the run's command line. The table gives the first failures in the sign-off's bench (Verilator, ``core_clk`` at 0.8333 ns), and the RTL assertions that ``make stop-rules`` lists for each case.

.. list-table::
   :header-rows: 1
   :widths: 22 12 44 22

   * - fault
     - run
     - first failure at the ports
     - RTL assertion
   * - a dut reset cuts a call whose first word waits behind a stalled header in the same input entry
     - ``reset_dut``
     - "call 461 data beat 1 is c8097ddf3eb2c83756016cdadf0a8a50, expected 180715cbf5b54067c8097ddf3eb2c837", whose low word is the first word of the call that the reset cut, once for each of sites 1, 2 and 3
     - ``header_closes_call`` of ``g_lane_check`` (cme_packer.sv:416), three times, which stops the Verilator run at 10661 ns
   * - the attribute copy after a dut reset inside a stop completes against a stale acknowledge
     - ``reset_dut``
     - "register 008 read 00000008, expected 00000001" in the dut reset with the acknowledge held high (8783 ns) and in both new rounds, then "call 489 sent with blocking 1 result 1, accepted with 0 1" after the write inside the stop
     - none
   * - the same after an APB reset inside a stop
     - ``reset_apb``
     - "register 008 read 0000000a, expected 00000003" at the APB reset in mid-stop (2553 ns), then "call 733 sent with blocking 0 result 1, accepted with 0 0". Three of the four new rounds fail, all but the one with an extra copy and no write.
     - none
   * - the epoch is cleared by a reset of all four domains, so old answers match new calls
     - ``reset_host``, ``reset_apb``
     - "header epoch 1, expected 16 to 17" after the reset of all four domains together, then "header epoch 1, expected 3" and "header epoch 1, expected 2" after the two in order, where the held and the new calls both carry tags 0, 127, 128 and 255 with epoch 1
     - none
   * - ``rpN_error`` and ``m_axis_call_tlast`` stay high when a reset drops their valid
     - ``reset_dut``, ``reset_core``, ``reset_host``
     - "rp2_error is 1 while rp2_valid is 0", "rp3_error is 1 while rp3_valid is 0" and "m_axis_call_tlast is 1 while m_axis_call_tvalid is 0". In the four-state simulator every run also fails at 0.070 ns with "rp0_error is x while rp0_valid is 0", since neither output is held low during the power-on reset.
     - none
   * - CALLS_DROPPED and STOPS count the first ``dut_clk`` edges after a reset of all four domains with the clock idle
     - ``reset_apb``
     - "register 020 read 000000f6, expected 00000000" and "register 034 read 00000036, expected 00000000"
     - ``gray_one_step`` (cme_event_gray.sv:56) of three counts when ``dut_clk`` starts
   * - a host reset released just before a core reset brings the host link up before the host end has reset
     - ``reset_core``
     - none
     - ``run_without_far_reset`` (cme_link_reset.sv:38) nine times, which stops the Verilator run at 7310 ns

``publish_one_step`` needs no case of its own (Not covered). On the RTL of commit c42238b the four reset runs fail in Verilator, and every run fails in the simulator.


Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - bound
   * - ``outbound_beats_per_kcycle``
     - workload
     - at least 1000
   * - ``stop_latency_cycles``
     - stop
     - at most 3
   * - ``zero_word_beats_per_kcycle``
     - zero_word
     - at least 1000
   * - ``shared_buffer_results_per_kcycle``
     - shared_buffer
     - at least 990
   * - ``one_thread_beats_per_kcycle``
     - one_thread
     - at least 1000

The beat figures count the beats taken per 1,000 ``host_clk`` cycles, so one beat in every cycle gives exactly 1000. The shared-buffer figure is the lower of the two ports' results per 1,000 ``dut_clk`` cycles. Its bound allows 1% because the order of the two ports' reads is free, and a window can cut one port's results a few short of the other's. The stop latency counts ``dut_clk`` cycles from the accepting edge to the edge after which ``stop_req`` is high.

Runs that fail stand in tb/pending with their cause.

Coverage
--------

Line and branch coverage of the RTL over all twelve runs, from ``signoff run signoff/cme_engine.toml --only coverage`` in run ``bench_survivors_coverage``:

.. list-table::
   :header-rows: 1

   * - measure
     - covered
     - bound
   * - lines
     - 859 of 859 (100 %)
     - at least 90 %
   * - branches
     - 264 of 264 (100 %)
     - at least 90 %

With the STATUS phases, the same command on 2026-12-23 gave the same figures, and so it did with the runs added against the mutants of ``--seed 5`` to ``--seed 8``.

The ``scan_clk`` arm of ``cme_clock_mux`` is taken by the test-mode part of the ``reset_apb`` run, and the idle arm of the read capture in ``cme_apb_regs`` by the accesses with a setup phase of two cycles in the ``errors`` run.

Not covered
-----------

* Scan shift and capture. Test mode is run only with ``scan_en`` low and functional traffic, at the two ends of the ``scan_clk`` duty range.
* ``dut_clk`` periods longer than 2 ns, and THREADS other than 32.
* STATUS bit 2 while a flush runs, since the specification gives the flush no duration.
* The rule that a thread holding a blocking call is served before other threads, other than when every thread becomes eligible at one CONFIG write.
* The outcome of an APB write to a counter in the very cycle of an event, since counters are compared only in quiet windows.
* That ``csN_ready`` does not depend on ``csN_valid`` or ``csN_last``, other than through the drivers' random valid patterns.
* The exact cycle at which the call sites become ready after a reset, and that no more than 32 calls with words per site, or no more than 256 outstanding calls, are taken.
* Counter wrap.
* CALLS_SENT across a host reset, since the engine counts packets when they enter the outbound queue and those lost in it stay counted.
* A full return ring of any site but site 1, and the free-tag searches of macro 1 over the parts that a fill from an empty macro does not walk (Mutants, the weaknesses of ``--seed 5`` to ``--seed 8``).
* The short extra stop whose acknowledge falls between the input entries of its last two edges is reached only with ``dut_clk`` stopped high. With the clock stopped low, the acknowledge comes at least one core cycle after the last entry, and ``u_stop.empty_before`` makes no difference.
