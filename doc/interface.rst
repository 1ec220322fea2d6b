Engine interface
================

The engine takes imported-function calls from four call-site ports of the emulated design, sends them to host software on an AXI4-Stream master, takes the answers on an AXI4-Stream slave and presents the results on four return ports. A 32-bit APB4 slave holds the configuration and the counters. This document gives what is seen at the ports and registers, which is all that a testbench needs.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - ports timed by it
   * - ``core_clk``
     - 0.8333 ns (1.2 GHz) from release 2.0 on, 0.9411 ns (1.0625 GHz) in release 1.2
     - none (internal)
   * - ``host_clk``
     - 1.0 ns
     - ``m_axis_call_*``, ``s_axis_ret_*``
   * - ``dut_clk``
     - 2.0 ns or longer, may stop
     - ``cs0_*`` to ``cs3_*``, ``rp0_*`` to ``rp3_*``, ``stop_req``
   * - ``apb_clk``
     - 10 ns
     - ``apb_*``
   * - ``scan_clk``
     - 10 ns, high phase 4 to 6 ns
     - ``scan_*``, every register in the test modes

The four functional clocks are mutually asynchronous. Each has an active-low reset (``core_rst_n``, ``host_rst_n``, ``dut_rst_n``, ``apb_rst_n``), which may be asserted at any time and must be held for at least 20 ns. ``stop_ack`` is asynchronous to every clock.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``csN_valid``
     - in
     - 1
     - dut
     - call-site N offers a beat (N = 0 to 3)
   * - ``csN_ready``
     - out
     - 1
     - dut
     - the engine takes the beat at this edge
   * - ``csN_data``
     - in
     - 64
     - dut
     - argument word
   * - ``csN_header``
     - in
     - 16
     - dut
     - call header, read on the header beat
   * - ``csN_last``
     - in
     - 1
     - dut
     - header beat, closes the call
   * - ``rpN_valid``
     - out
     - 1
     - dut
     - return port N presents a result
   * - ``rpN_ready``
     - in
     - 1
     - dut
     - the design takes the result at this edge
   * - ``rpN_data``
     - out
     - 64
     - dut
     - result word
   * - ``rpN_header``
     - out
     - 16
     - dut
     - thread and function of the answered call
   * - ``rpN_error``
     - out
     - 1
     - dut
     - the result is not valid (see Returns); 0 while ``rpN_valid`` is 0
   * - ``m_axis_call_tvalid``
     - out
     - 1
     - host
     - outbound beat offered
   * - ``m_axis_call_tready``
     - in
     - 1
     - host
     - host takes the beat
   * - ``m_axis_call_tdata``
     - out
     - 128
     - host
     - header or data beat
   * - ``m_axis_call_tlast``
     - out
     - 1
     - host
     - last beat of a call; 0 while no beat is offered
   * - ``s_axis_ret_tvalid``
     - in
     - 1
     - host
     - return beat offered
   * - ``s_axis_ret_tready``
     - out
     - 1
     - host
     - engine takes the beat
   * - ``s_axis_ret_tdata``
     - in
     - 128
     - host
     - return beat
   * - ``s_axis_ret_tlast``
     - in
     - 1
     - host
     - not used (every beat is one return)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - apb
     - APB4 control
   * - ``apb_paddr``
     - in
     - 12
     - apb
     - byte address
   * - ``apb_pwdata``, ``apb_pstrb``, ``apb_pprot``
     - in
     - 32, 4, 3
     - apb
     - write data, byte strobes, protection (ignored)
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - apb
     - read data, ready, error
   * - ``stop_req``
     - out
     - 1
     - dut
     - asks the clock generator to stop ``dut_clk``
   * - ``stop_ack``
     - in
     - 1
     - asynchronous
     - ``dut_clk`` has stopped (also STATUS bit 3)
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan
     - scan shift enable, test mode (0 in functional use)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - scan
     - scan chains; ``scan_out`` has no meaning in functional use (0 in the RTL, where the chains are not yet stitched)

A transfer happens on a rising edge of the port's clock at which valid and ready are both high. Valid does not wait for ready. Once valid is high it stays high, with the same data, until the transfer.

Calls
-----

A call of n argument words (n = 0 to 15) is n beats at its call-site port, or one beat when n = 0. Every beat carries one word in ``csN_data``. The last beat has ``csN_last`` = 1, carries the last word (no word when n = 0) and the header:

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - 15:9
     - thread (0 to THREADS - 1; THREADS is 32)
   * - 8:4
     - function (0 to 31)
   * - 3:0
     - word count n

A call is accepted when its header beat is transferred. A call is dropped at acceptance, counted in CALLS_DROPPED and never sent, when its word count differs from the number of beats received (for n = 0, when any beat came before the header), or when its thread is THREADS or more. A dropped call takes no return slot and raises no stop request. Beats after the fifteenth word of a call are taken and discarded, and the call is then dropped.

Each function has two attribute bits in the APB registers ATTR_BLOCKING and ATTR_RESULT. A call is a result call when either bit of its function is set, and a blocking call when its blocking bit is set. The bits are read when the header beat is transferred; later register writes do not change a call already accepted.

``csN_ready`` is low while

* the site has no free return slot (32 result calls of the site are accepted and their results not yet taken from its return port),
* the engine's input queue is full,
* the dut or core domain is in reset, or the engine has not yet resynchronized the two after a reset (see Resets).

``csN_ready`` does not depend on ``csN_valid`` or ``csN_last``, so a site with no free return slot also stops taking argument beats.

Outbound stream
---------------

Each accepted call is sent as one packet: a header beat and then ceil(n/2) data beats, with ``m_axis_call_tlast`` on the last beat. Data beat i carries word 2i in bits 63:0 and word 2i + 1 in bits 127:64, the missing word of an odd count as zero. The header beat is:

.. list-table::
   :header-rows: 1

   * - tdata bits
     - field
   * - 6:0
     - thread
   * - 11:7
     - function
   * - 15:12
     - word count n
   * - 17:16
     - call site
   * - 25:18
     - sequence number of the call within its thread (modulo 256, 0 for the first call after a core reset)
   * - 33:26
     - tag
   * - 34
     - blocking
   * - 35
     - result call
   * - 63:36
     - zero
   * - 95:64
     - epoch
   * - 127:96
     - zero

A packet is offered only when all its beats are held by the engine, so ``m_axis_call_tvalid`` stays high from the header to the last beat whenever ``m_axis_call_tready`` is high.

Order. Calls of one thread are sent in the order in which they were accepted. Calls accepted at the same ``dut_clk`` edge on several sites count in site order, site 0 first. Calls of different threads may be sent in any order, except that a thread that holds a blocking call is served before threads that do not.

A thread is sent no further call while its outstanding calls (sent and not yet answered) equal the CONFIG limit. A thread holds at most four accepted calls waiting for release. When the next call to be taken from the input queue belongs to a thread with four waiting calls, the input queue stops for every site until that thread releases one (head-of-line stall). Released calls wait in a shared drain queue of eight calls before they are sent. The calls outstanding in the whole engine are limited by 256 tags, less a margin of up to ten that covers tags in flight, so at least 246 calls can be outstanding. Each site can hold at most 32 calls with words between acceptance and the end of their packets.

Throughput. With enough calls waiting and ``m_axis_call_tready`` held high, the engine sends one beat in every ``host_clk`` cycle. A call of n words takes ceil(n/2) + 1 beats.

Returns
-------

The host answers every sent call, result call or not, with exactly one return beat, and answers the calls of one thread in the order in which they were sent. It may answer different threads in any order, and must not wait for ``dut_clk`` to advance.

.. list-table::
   :header-rows: 1

   * - tdata bits
     - field
   * - 63:0
     - result word
   * - 71:64
     - tag of the answered call
   * - 72
     - error reported by the host
   * - 95:73
     - zero
   * - 127:96
     - epoch of the answered call

A return is checked in this order:

#. A return whose epoch differs from the current epoch, or whose tag is not outstanding, is dropped and counted in RETURNS_DROPPED.
#. Otherwise the tag is freed and the return counted in RETURNS_TAKEN. The answers of a thread are checked by their place: the k-th answer that a thread receives must carry the sequence number of its k-th call (modulo 256, counted from the thread's first call after a core reset). An answer in another place fails the sequence check and is counted in SEQUENCE_ERRORS, so two swapped answers both fail.
#. For a result call with a return slot, the result is written into the call's slot, with ``rpN_error`` = host error bit OR failed sequence check.

Each site's return port presents the results of its result calls in the order in which the calls were accepted, one transfer each. ``rpN_header`` is {thread, function, 4'b0000} of the call. A result is presented once every earlier result call of the same site has its result. Return ports are independent of one another.

Clock stop
----------

A blocking call raises ``stop_req`` at the next ``dut_clk`` edge after the edge at which its header beat is accepted. When a clear of an earlier request is still on its way to the dut domain at that edge, the request rises at the second or third edge instead, so it is always up within three ``dut_clk`` cycles of acceptance. ``stop_req`` comes from two toggle flip-flops through an exclusive-OR and an enabling AND gate, and does not glitch. The clock generator then stops ``dut_clk`` and raises ``stop_ack``. The engine lowers ``stop_req`` once ``stop_ack`` is high, every call accepted before the stop has left the input queue, and the result of every blocking call accepted so far is written into its site's return buffer. The clock generator then lowers ``stop_ack`` and restarts ``dut_clk``. After the restart the return port presents its site's waiting results in order: the first at the fourth ``dut_clk`` edge after the restart (the fifth when another port reads the same return buffer at that edge), and the later ones at the rates that Shared resources gives. With ``rpN_ready`` high, a blocking result behind one earlier result is taken at the sixth edge. ``stop_ack`` must stay high until ``stop_req`` falls, and low until ``stop_req`` rises again.

A blocking call accepted while ``stop_req`` is already high is covered by that request. The engine raises the request once more after the clear, which it clears again as soon as ``stop_ack`` is seen (a short extra stop). A reset of the dut or core domain releases the request, and no reset raises it.

APB registers
-------------

APB4 transfers take no wait states outside reset. ``apb_pready`` is low at the first three rising edges of ``apb_clk`` after ``apb_rst_n`` rises, so a transfer whose setup phase falls in the reset takes three wait states after the release, one set up at the first edge after the release takes two, and one set up at the second edge takes one. Addresses not listed, addresses with bits 1:0 not zero, and writes to read-only registers complete with ``apb_pslverr`` = 1 and no effect. ``apb_pstrb`` selects the bytes of a write. ``apb_pprot`` is ignored.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - function
   * - 0x000
     - ID
     - RO
     - 0x434D4502
     - block identifier, with the revision 0x02 in bits 7:0
   * - 0x004
     - CONFIG
     - RW
     - 0x00000008
     - bits 7:0, outstanding calls allowed per thread (0 stops every thread); bits 31:8 read as 0 and ignore writes
   * - 0x008
     - STATUS
     - RO
     - 0x00000001
     - engine state, see STATUS bits
   * - 0x010
     - ATTR_BLOCKING
     - RW
     - 0
     - bit f, function f is blocking
   * - 0x014
     - ATTR_RESULT
     - RW
     - 0
     - bit f, function f returns a result
   * - 0x020
     - CALLS_DROPPED
     - RC
     - 0
     - calls dropped at acceptance
   * - 0x024
     - RETURNS_DROPPED
     - RC
     - 0
     - returns with an old epoch or a tag that is not outstanding
   * - 0x028
     - SEQUENCE_ERRORS
     - RC
     - 0
     - returns that failed the sequence check
   * - 0x02C
     - CALLS_SENT
     - RC
     - 0
     - calls queued for sending (counted as the header beat enters the outbound queue)
   * - 0x030
     - RETURNS_TAKEN
     - RC
     - 0
     - returns accepted (not dropped)
   * - 0x034
     - STOPS
     - RC
     - 0
     - rising edges of ``stop_req``

STATUS bits:

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - access
     - reset
     - meaning
   * - 0
     - attribute copy pending
     - RO
     - 1
     - an ATTR_BLOCKING or ATTR_RESULT value, the zero table that ends an APB reset, or the copy that follows a dut reset, has not yet reached the call sites
   * - 1
     - ``stop_req``
     - RO
     - 0
     - the engine asks the clock generator to stop ``dut_clk``
   * - 2
     - host-reset flush
     - RO
     - 0
     - the engine is answering the calls lost at a host reset
   * - 3
     - ``stop_ack``
     - RO
     - 0
     - the clock generator acknowledges a stop (``stop_ack`` through a two-flop ``apb_clk`` synchronizer)
   * - 31:4
     - reserved
     - RO
     - 0
     - read as 0

Bits 1, 2 and 3 each pass a two-flop ``apb_clk`` synchronizer, and follow a change of ``stop_req``, of the flush and of ``stop_ack`` within three ``apb_clk`` cycles. The first rising edge of ``apb_clk`` after the change may miss it, the second captures it at the latest, and the third moves it into the second stage, so a read whose setup phase is sampled at any later edge returns the new level. A read takes its data from the second stage, so one whose setup phase is sampled at the first or second edge after the change still returns the old level. An APB reset clears both stages. A read whose setup phase falls before the end of the reset returns bit 3 as 0, and bits 1 and 3 may read 0 in any read whose setup phase is sampled within the first six rising edges of ``apb_clk`` after ``apb_rst_n`` rises.

During a long stop, bit 1 high with bit 3 low means that the clock generator has not acknowledged, and both bits high mean that the engine still waits for the results of its blocking calls. At the end of a stop bit 1 falls, and bit 3 falls once the generator has lowered ``stop_ack``.

A read of an RC counter returns its value, and any write clears it. Counters are 32 bits and wrap. An event is counted within 40 ns, with the exceptions below.

* CALLS_DROPPED and STOPS count at the ``dut_clk`` edge after their event (the edge after the one that accepted the dropped call, or after the one at which ``stop_req`` rose), and within 40 ns of that edge. A stop is therefore not in STOPS while ``dut_clk`` is stopped for it.
* A return taken during a host-reset flush (STATUS bit 2) waits in the return queue and is counted within 40 ns of the end of the flush.
* A return taken after a core reset, before the core end of the host link is back, waits in the return queue and is counted within 40 ns of the link's return. The link is back within 12 ns after ``core_rst_n`` rises, or within 12 ns after the end of a packet that was on offer across the reset.
* Events in the first five ``apb_clk`` cycles after ``apb_rst_n`` rises may go uncounted. After a reset of all four domains, CALLS_DROPPED and STOPS also add nothing until five ``apb_clk`` cycles after the dut domain's reset has ended, which takes two ``dut_clk`` edges.
* Calls lost in the outbound queue at a core or host reset stay counted in CALLS_SENT.

 A write to ATTR_BLOCKING or ATTR_RESULT takes effect at the call sites once STATUS bit 0 is 0 again. Calls accepted before that use the old value. While ``dut_clk`` is stopped, STATUS bit 0 stays 1. A CONFIG write takes effect within 40 ns.

Epoch
-----

The epoch is a 32-bit count that no reset clears, so its value after power-on is free. It increases by one at the end of every core reset and at every host reset. A host reset asserted while the core domain is in reset (up to two ``core_clk`` cycles after ``core_rst_n`` rises) adds nothing. Every call header carries the epoch captured when the tracker released the call, and the host returns it unchanged.

Resets
------

A reset of one domain resets both ends of every path that crosses between that domain and another. Calls and returns in flight across it are lost as the table states. No port takes or gives a transfer while the logic behind it is in reset: ``csN_ready`` and ``rpN_valid`` are low while the dut or core domain is in reset, ``s_axis_ret_tready`` while the host or core domain is, ``m_axis_call_tvalid`` while the host domain is, and ``apb_pready`` while the apb domain is. Each falls asynchronously when its reset is asserted.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``dut_rst_n``
     - Calls not yet accepted are lost. Accepted calls still in the input queue are lost. Calls already taken from the input queue are still sent and answered, but their results are discarded. Every return slot and every result not yet taken from a return port is lost. ``stop_req`` falls.
   * - ``core_rst_n``
     - Every call accepted and not yet sent, and every outstanding call, is lost, with its result. Beats of a call whose header has not been accepted are discarded, so the rest of that call is dropped by its word count. Every return slot and every result not yet taken from a return port is lost. A packet whose header is already offered on ``m_axis_call`` when the reset is asserted is completed with normal handshakes before the outbound queue is cleared, and no other packet is offered. Return slots, thread state, sequence numbers and tags restart, and the epoch increases. ``stop_req`` falls. Answers to calls sent before the reset are dropped by their epoch.
   * - ``host_rst_n``
     - Packets not yet sent completely, and returns not yet taken, are lost. Every outstanding call, including those lost in the outbound queue, is answered by the engine with ``rpN_error`` = 1 and result 0 (result calls only), and its tag is freed. These answers are counted in no counter. The epoch increases, so late answers are dropped. Calls accepted and not yet sent are kept and sent after the reset.
   * - ``apb_rst_n``
     - Registers return to their reset values and counters to 0. The engine keeps running. The attribute copy at the call sites is set to zero when the reset ends. While ``apb_rst_n`` is asserted, the per-thread limit is the last value written or 8, and calls taken during the reset see the old attribute table or zeros.

A return taken from ``s_axis_ret`` less than 40 ns before a host or core reset is asserted may be lost or handled.

After ``core_rst_n`` or ``dut_rst_n``, the call-site ports stay not ready until the engine has seen ``dut_clk`` edges in the dut domain's reset, because ``dut_clk`` may be stopped during the reset. A reset asserted while ``dut_clk`` is stopped releases ``stop_req``, and the engine replays no call.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - header beats of one thread on several sites at one edge
     - sent in site order
   * - calls of different threads at one edge
     - order is free, blocking threads first
   * - write to ATTR_* while calls of that function wait in the input queue
     - the waiting calls keep the bits they were accepted with
   * - APB write to a counter in the cycle of an event
     - the counter is cleared and the event is counted after the clear
   * - a return for a tag in the same cycle as a reset
     - lost or handled at a host or core reset, handled at a dut or APB reset
   * - two return ports whose results lie in one return buffer
     - both are served, the order of their reads is free, and the sustained rate is one result per ``dut_clk`` cycle per port
   * - four return ports taking results at once
     - each port is served, and the sustained rate is one result per two ``dut_clk`` cycles per port; while a port's results wait and its ``rpN_ready`` stays high, each of its results follows the one before within four ``dut_clk`` cycles
   * - staging of a call's words and the reading of earlier calls from the staging memory
     - the words are always sent as they were received
