Protocol models
===============

The call ordering and clock-stop protocol of ``cme_engine`` is checked by two
Murphi models in ``formal/``. ``protocol.m`` follows calls, answers, tags,
return slots, the stop request and the domain resets message by message.
``release_pipeline.m`` follows the tracker's release pipeline cycle by cycle.
Both are explicit-state models checked by rumur at the smallest size at which
requests meet on one resource.

``make -C formal model`` generates each verifier with
``rumur --threads 4 --deadlock-detection stuttering``, compiles it with
``cc -O2 -mcx16`` and runs it with a limit of 300 s. Output goes to
``build/formal/``. A model passes only when its verifier ends by itself and
reports no error. A time-out, a failed invariant, a failed assertion, a
deadlock or a cover that is never reached fails the target.

Message model
-------------

``protocol.m`` contains the dut end of the call sites (return-slot rings, the
ingress FIFO write side, the set toggle with its rearm flag), the clock
generator of the testbench, the core end (ingress pop, tag allocation and
context, the drain, the scatter with its commit pointers and per-site pending
flags, the clear toggle, the host-reset flush and the dut link state machine
WAIT_ASSERT, WAIT_RELEASE and RUN), the outbound and return FIFOs and a host
that answers every call in order. Every call is a result call, and a blocking
call is one of them. Synchronizers are modelled as a copy that is taken at an
arbitrary later step of the receiving clock, so any delay is covered.

A message that the receiver cannot expect stops the check with an error. The
scatter rejects a current answer for a free tag or for another call, a slot
write outside the allocated slots, into a reused slot or twice into one slot.
The return port rejects a slot whose result belongs to another call, and the
ingress pop rejects an entry that was never written.

.. list-table:: Message model sizes
   :header-rows: 1

   * - item
     - size
   * - call sites
     - 2
   * - threads
     - 1 (the host answers in call order)
   * - tags
     - 2
   * - return slots per site
     - 1 (pointers of 2 bits)
   * - ingress FIFO
     - 1 entry of 2 lanes
   * - drain, outbound FIFO, host, return FIFO
     - 1 call each
   * - resets per run
     - 2, each a core, dut or host reset
   * - epoch
     - age of each call in flight, 0, 1 or 2 changes old

The epoch is kept as the number of epoch changes that each call or return in
flight has seen, which is exact for a 32-bit count that never wraps. A slot is
known by its site, pointer and a generation count that changes at every reset
of the dut crossing, so a result for a call lost in a reset is told apart from
the result for the new owner of its slot.

The model checks the following:

* a current call in flight owns the context of its tag, and no two calls in
  core hold one slot (ownership)
* a call in core that still has a slot holds a slot of the current generation,
  and every answer lands in the slot of its own call, while an answer from an
  earlier epoch is dropped (data)
* dut_clk restarts after a stop only when every blocking call accepted so far
  has its result committed, and stop_req is high only after a blocking call
  accepted since the last reset (clock stop)
* with new calls and resets ended, every run comes to rest with no call in
  flight, every slot read and dut_clk running. Any other state from which
  nothing changes is a deadlock.

The covers show that the model reaches a core reset while dut_clk is stopped,
a dut reset with an answer outstanding, a host reset with a blocking call
lost, an answer from two epochs back, a blocking call accepted while a request
is up, and calls of both sites in one FIFO entry.

The message model leaves out the following, to stay within the time limit:

* threads, thread queues, sequence numbers and outstanding limits, which are
  in the release pipeline model
* calls with words, calls without a result and calls dropped at acceptance
  (after a dut reset the model already has calls without a slot)
* the held phase of a reset. Each reset is one pulse, and its far ends stay in
  reset until their own synchronizers release.
* the host-side handshake after a core reset. The host clock never stops, so
  the host ends of both host FIFOs are reset with the core reset.
* the Gray pointer delay of the ingress write pointer and of the commit
  pointers, and the partial packet at the host side of the outbound FIFO
* a second engine stopping dut_clk. The clock generator stops the clock only
  for this engine's request, but at any time after it rises.

A progress property written with rumur's ``liveness`` took 312 s on an
earlier revision of the same size,
so progress is checked by deadlock detection instead. Rules that end new calls
and resets are always enabled, and an idle rule is enabled only in the rest
state. Every other activity of the model is finite, so a state from which the
model cannot reach rest ends in a state from which no rule makes progress.

Release pipeline model
----------------------

``release_pipeline.m`` is one rule per core_clk cycle, in which every unit
acts on the registered state. It contains the head entry of the ingress FIFO,
the lane-order pop with its queue-full stall, the thread queues with their
ready bits, the next sequence number and outstanding count of each thread, the
per-macro free-tag sets, the context macros, a scatter that reads one context
macro in one cycle and checks and frees the tag in the next, and a host that
answers each thread in call order. The packer's last-beat writes mark any
waiting queue entry ready in any cycle. The arbiter releases one eligible call
in every cycle in which a call is eligible, of a thread that the model picks
freely, so any arbitration order is covered. The only stalls are the ones of
the specification: a full thread queue stalls the pop, and a thread is not
eligible without a ready head entry, an outstanding count below the limit or a
free tag in the macro that the scatter does not read in that cycle. There is no
bypass. A place freed by a release is seen by the pop in the next cycle, and a
tag freed by the scatter is free from the cycle after its check.

.. list-table:: Release pipeline model sizes
   :header-rows: 1

   * - item
     - size
   * - threads
     - 2
   * - call sites (FIFO lanes)
     - 2
   * - queue depth
     - 2
   * - outstanding limit
     - 1
   * - tags
     - 4, two in each context macro
   * - sequence numbers
     - 2 bits
   * - return FIFO
     - 1

The model checks that the pop and the release keep the acceptance order of
each thread, that a call is released only after its last beat is written,
that the sequence check passes for every answer of a host that keeps the order
of each thread, that no context macro is read and written in one cycle, that
a tag is held by exactly one call, and that the outstanding count equals the
tags that the thread holds. Its covers reach two calls of one thread in one
FIFO entry with the first still waiting for its words, a pop stalled by a full
queue, and tags in use in both macros.

The limit of one outstanding call per thread keeps the run short. Two answers
of one thread therefore never meet in the scatter pipeline, which leaves that
case to the testbench. The model has no resets, epochs or return slots, which
the message model covers, and no staging banks or drain.

Results
-------

.. list-table:: Model runs (``make -C formal model``, 4 threads)
   :header-rows: 1

   * - model
     - state bits
     - states
     - rules fired
     - run time
     - result
   * - protocol.m
     - 184
     - 23,727,580
     - 164,358,698
     - 164 s
     - no error, all covers reached
   * - release_pipeline.m
     - 131
     - 3,724,016
     - 15,206,368
     - 47 s
     - no error, all covers reached

Findings
--------

The following faults were found in the protocol as first written. Each fix is
part of the specification, and each trace is a directed test of the testbench.

Sequence check
   The expected answer sequence was next sequence minus outstanding count.
   Because the sequence number is taken at the pop, a call still in the thread
   queue also counts. Thread 0 has one call released with sequence 0 and a
   second call popped with sequence 1, and the answer to the first call then
   fails the check. The expected sequence is next sequence minus queue
   occupancy minus outstanding count.

Dut reset and the link state machine
   Two result calls are accepted at one dut edge, and dut_rst_n is pulsed
   before the next dut edge (dut_clk stopped or slow). If a dut reset sends
   the state machine to WAIT_RELEASE, the flag from the dut is still low, the
   core enters RUN at once and pops the entry that the dut end has not yet
   cleared, so a call from before the reset is sent again. A dut reset sends
   the state machine to WAIT_ASSERT, as a core reset does.

Set toggle after a core reset
   A blocking call stops dut_clk and the acknowledge rises. A core reset then
   releases stop_req, but the dut end keeps set toggle 1 until dut_clk runs
   again. The core samples the old toggle and the old acknowledge after its
   reset, clears a request that no longer exists and so raises stop_req
   without a blocking call. The set toggle synchronizer is held in reset, and
   no clear is made, until the dut link state machine is in RUN.

Epoch of a call in the drain
   A call is released, and the host is reset while the call still waits in the
   drain. The flush frees its tag. If the header took the epoch when it was
   drained, the host would answer the call with the new epoch and its answer
   would match a new call that reuses the tag. The header carries the epoch
   captured at release.

Two further traces show what the environment and the timing must provide.
Both are stated as requirements and encoded in the model.

* A dut reset whose flag dut_xrst_q is high for a single dut edge can be
  missed by the core synchronizer, and the link then waits in WAIT_ASSERT
  forever. The flag stays high from the first dut edge in reset until two
  edges after the release, which is at least 4 ns at 500 MHz and more than
  two core_clk cycles, so the core always sees it.
* After a clear the core waits for the synchronized acknowledge to fall. If
  stop_ack fell and rose again within one core cycle, the core would wait
  forever with dut_clk stopped. The acknowledge stays low for at least three
  dut edges between stops (the clear crosses to dut_clk in two, and the next
  set toggle takes one), which the core always samples.

Decisions
---------

The models fix the following points, which the specification states:

* A dut reset, like a core reset, puts the dut link state machine in
  WAIT_ASSERT.
* The core end of the set toggle crossing, and the clear, stay in reset until
  the dut link state machine is in RUN.
* The expected answer sequence of a thread is next sequence minus queue
  occupancy minus outstanding count.
* The epoch in a call header is the one captured when the tracker released
  the call.
* The epoch changes when the core sees a host reset, before the flush, and no
  return is taken during the flush. The flush also retires tags of calls that
  are still in the drain. Those calls are lost with an error result, as the
  reset table of the Engine interface states, and an answer that still
  carries their old epoch is dropped.
* The link state machine steps in every core cycle once the core
  synchronizer of the far reset has released, and the far flag cannot fall
  before that release.
* When the scatter reads no context macro, the tracker may take the tag from
  either macro. Ordering and ownership hold for any choice.
* The pop sees a queue place freed by a release one cycle later, and a tag
  freed by the scatter is free from the cycle after the check.
* The sequence number has 8 bits. With an outstanding limit above 252, more
  than 256 calls of one thread can be in the tracker and the check can no
  longer tell every wrong order. Order faults inside a window of 256 calls are
  detected.

Rejection of broken models
--------------------------

``make -C formal mutants`` writes each broken copy below to
``build/formal/mutants/`` and passes only if rumur rejects every copy. The
target was run once and every copy was rejected as listed.

.. list-table:: Broken copies
   :header-rows: 1

   * - copy
     - change
     - reported violation
   * - protocol_link
     - dut reset goes to WAIT_RELEASE
     - call in core keeps a slot of its own generation
   * - protocol_set_sync
     - set toggle sampled before RUN
     - stop request only for a blocking call
   * - protocol_no_epoch
     - scatter skips the epoch check
     - current answer for a free tag
   * - protocol_epoch_bit
     - one-bit epoch
     - current call in flight owns its tag
   * - protocol_drain_epoch
     - header takes the epoch at drain
     - current call in flight owns its tag
   * - protocol_keep_slot
     - dut reset keeps has_slot
     - call in core keeps a slot of its own generation
   * - protocol_no_pending
     - clear ignores pending blocking calls
     - dut_clk restarted before a blocking result was committed
   * - release_pipeline_not_ready
     - head released before it is ready
     - call released before its last beat was written
   * - release_pipeline_sequence
     - expected sequence without queue occupancy
     - answer failed the sequence check
   * - release_pipeline_macro
     - tag taken from the macro being read
     - context macro read and written in one cycle

The target itself was also seen to fail. With ``TIMEOUT=5`` the first model
has no result in time, and ``make -C formal model`` stops with an error.
