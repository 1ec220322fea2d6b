Reference model
===============

The reference model states at transaction level what the engine must do at its ports, as the Engine interface specification defines it. It is written in Python (``model/cme_model.py``) and serves two purposes. Driven with the inputs of a trace, it gives the calls that must leave on the outbound stream, the results that must appear at each return port, the counter values and the state of the clock-stop request. Given a whole observed trace, it reports the first event at which the engine departed from the specification.

The model has no clocks. It is driven by timed port events in the order in which they happened, and it knows nothing of the pipeline, queues or memories behind the ports. Where the ports leave an internal state open, the model keeps every state that agrees with what has been observed so far and drops each one that a later event contradicts (see Open outcomes).

Use
---

``Engine(threads=64)`` holds one reading of the trace. Each event method returns the list of engine states that agree with the trace after the event, which is ``[self]`` except where an event leaves a choice open, and raises ``Mismatch`` when no state agrees. ``check(trace)`` runs a whole trace through every reading and returns the first ``Mismatch``, or ``None`` when the trace agrees. A mismatch carries the event index, its time and the rule that failed.

.. list-table::
   :header-rows: 1

   * - query
     - result
   * - ``expected_calls()``
     - per thread, the calls still to be sent in the order in which they must leave, with header fields, words and whether the call must still be sent or may have been lost or flushed
   * - ``expected_results(site)``
     - the results still to be presented at one return port, in order, with header, data and error once the answer is known
   * - ``counters()``
     - the exact count of each RC counter since it was last cleared
   * - ``stop_state()``
     - ``stop_req``, the dut edge by which it must be high, whether an extra stop is owed and whether it may fall now

The test cases are JSON files in ``tests/cases``, and ``python3 -m model.cme_model FILE ...`` checks such files from the command line. ``python3 -m pytest -q tests/test_model.py`` runs the cases, the wrong-trace variants of each and a generated trace of about 4,000 events with some 900 packets.

Trace format
------------

A trace is a JSON object with ``events`` and an optional ``complete`` flag. Times are in ns. Numbers may be written as integers or as strings such as ``"0x1F"``.

.. list-table::
   :header-rows: 1

   * - ``ev``
     - fields
     - meaning
   * - ``dut``
     - ``cs``, ``rp``
     - one ``dut_clk`` edge. ``cs`` maps a site to the beat transferred at this edge (``data``, ``last``, ``header``). ``rp`` maps a port to the result transferred (``data``, ``header``, ``error``). A header may be an integer or an object with ``thread``, ``function`` and ``count``.
   * - ``beat``
     - ``tdata``, ``tlast``
     - one transfer on ``m_axis_call``
   * - ``packet``
     - header fields, ``words``, ``beats``
     - shorthand for the beats of one packet at consecutive ns, cut to its first ``beats`` beats when that field is given
   * - ``return``
     - ``tdata``, or ``result``, ``tag``, ``error``, ``epoch``
     - one transfer on ``s_axis_ret``
   * - ``apb_write``, ``apb_read``
     - ``addr``, ``data``, ``strb``, ``slverr``, ``setup``
     - one APB access, with the observed read data and error where given; ``setup`` is the time (ns) of the
       edge that sampled the setup phase, one ``apb_clk`` period before the event by default
   * - ``reset``
     - ``domain``, ``level``
     - a reset input changes (level 0 asserts it)
   * - ``stop_req``, ``stop_ack``
     - ``level``
     - the request or acknowledge changes

A complete trace is one in which the testbench let every call and result drain. At its end every call that must be sent has been sent, every result that can be presented has been taken, no packet is half sent and ``stop_req`` is not left high once its clear conditions hold.

Rules
-----

Each mismatch names the rule below that failed.

.. list-table::
   :header-rows: 1

   * - rule
     - the engine
   * - ``order``
     - sent a call that is not the next call of its thread, or a call that was lost
   * - ``dropped``
     - sent a call that was dropped at acceptance
   * - ``sequence``, ``epoch``, ``header``, ``tag``
     - sent a header beat with a wrong sequence number, epoch, attribute bit or reserved bit, or with a tag that is still outstanding
   * - ``data``, ``packet``
     - sent a wrong argument beat, a wrong ``tlast``, or cut a packet that a core reset must let finish
   * - ``limit``
     - sent a call while its thread already had CONFIG calls outstanding
   * - ``slot``, ``result``
     - presented a result for the wrong call, before its answer, or with the wrong data or error bit
   * - ``ready``
     - completed a transfer while the logic behind the port was in reset, or took a call beat with no free return slot
   * - ``stop``
     - raised ``stop_req`` late, without a blocking call or during a reset, lowered it before its clear conditions held, or kept it high over a reset
   * - ``counter``, ``apb``
     - returned a counter value outside its allowed range, a wrong register value or a wrong ``apb_pslverr``
   * - ``drained``
     - left a call unsent or a result untaken at the end of a complete trace
   * - ``trace``
     - the trace itself breaks the environment's rules, for example a ``dut_clk`` edge while ``stop_ack`` is high
   * - ``undecided``
     - more than 512 readings of the trace remain open, so the model cannot decide

A trace that the model cannot decide is a failure, never a pass.

Open outcomes
-------------

Several outcomes depend on state that the ports do not show. The model keeps each of them open and settles it from later observations.

.. list-table::
   :header-rows: 1

   * - event
     - what is open
     - what settles it
   * - dut reset
     - which accepted calls were still in the input queue (a suffix in acceptance order, lost) and which had left it (sent later)
     - the calls and sequence numbers of later packets
   * - host reset
     - which waiting calls of each thread were already released to the outbound queue and are therefore flushed (a prefix of the thread's calls)
     - the sequence number of the thread's next packet, or an error result at a return port
   * - return within 40 ns before a host or core reset
     - whether it was handled or lost in the return FIFO (a suffix of the recent returns)
     - the result presented at the return port
   * - ATTR_BLOCKING or ATTR_RESULT write
     - the ``dut_clk`` edge at which the call sites take the new bits
     - the header bits of the affected calls, or a STATUS read with bit 0 clear
   * - counter read
     - events less than 40 ns old, and events less than 40 ns before a clear
     - nothing, the read may return any count in that range
   * - CONFIG write
     - the old and new limit for 40 ns
     - nothing, the larger limit is checked

Interpretations
---------------

The specification leaves the following points open. The model makes the choice given here.

* The epoch increases when a core or host reset is released, except a host reset asserted while the core domain is in reset. No reset clears it, and its value after power-on is taken from the first call header.
* A core reset loses every result not yet taken from a return port, as a dut reset does, because both ends of the return buffers are reset.
* A core reset discards the argument beats of a call that is half received at a call site, so a call continued after the reset is dropped by its word count.
* The flush after a host reset counts in no counter. It applies to the calls outstanding and to the calls waiting when the reset is asserted. Calls accepted during the host reset are kept.
* A sequence number is taken when a call leaves the input queue. A call lost in the input queue at a dut reset takes none, and a call flushed by a host reset takes one.
* A call is outstanding from its header beat on, for the tag, the outstanding limit and the return checks.
* A blocking call accepted while ``stop_req`` is high requires one extra stop after the clear, which may come at any time before the end of the trace. A blocking call accepted while an earlier request is due but not yet raised is covered by that request, and an extra stop is then allowed but not required.
* ``stop_req`` must be seen high before the second ``dut_clk`` edge after the edge that accepted the blocking call, or by the end of the trace when the clock has stopped.
* A blocking call has its result ready when its result and every earlier result of its site have been written, or when its result has been taken.
* ``stop_req`` must be low by the release of a dut or core reset.
* A return beat with reserved bits set is rejected as a fault of the trace, because the specification does not state how the engine treats it.
* An apb reset acts as a counter clear that lasts from its assertion to five ``apb_clk`` cycles (50 ns) after its release.

Limitations
-----------

The model does not check timing beyond the rules above. It does not check that a thread holding a blocking call is served first, that the head-of-line stall, the input queue or the four waiting calls per thread limit acceptance, that the call sites stay not ready for some edges after a reset, that the input queue is empty before a clear, or the throughput. STATUS bits 1 and 2 are not checked, and STATUS bit 0 is used only to settle the attribute copy. STATUS bit 3 is checked against the ``stop_ack`` events: a read shows a level that ``stop_ack`` held between three ``apb_clk`` edges and two edges before its setup edge, or 0 within six edges of an APB reset's release. It treats a return near a reset permissively for the counters, and a return that it treats as lost in the FIFO does not undo an earlier ``stop_req`` clear that relied on it. When a call is open to both a dut reset and a host reset, it assumes that a flushed call was flushed at the later host reset. Scan and test modes are outside the model.
