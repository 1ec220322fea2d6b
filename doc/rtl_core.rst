Core datapath
=============

The core datapath runs on ``core_clk`` and consists of four units. ``cme_packer`` takes the input FIFO entries, stages argument words in the banks and reserves a thread-queue entry for each call. ``cme_tracker`` holds the thread queues, releases one call per cycle, allocates tags and writes the call context. ``cme_bank_ctrl`` holds the eight staging banks and the drain queue and writes the outbound beats. ``cme_scatter`` checks returns, writes results into the return buffers, moves the commit pointers and runs the host-reset flush. Small shared modules are ``cme_find_first`` (tree priority encoder), ``cme_round_robin`` (one-hot round-robin pick after the last grant) and ``cme_decode`` (predecoded one-hot decoder).

Every control flip-flop has a synchronous reset from ``core_rst_n``. Storage (queue entries, bank write registers, data pipeline registers) has no reset, because a valid bit qualifies every use of it. The epoch alone is reset by ``por_rst_n``.

Packer
------

The packer copies the input FIFO head into its own entry register and raises ``ingress_pop`` in the next cycle. It takes the next head in the cycle in which the last pending lane of the current entry is consumed, but never while ``ingress_pop`` is high, so an entry consumed in one cycle costs two cycles. That is 0.53 entries per nanosecond, above the 0.5 that a 500 MHz ``dut_clk`` can deliver.

Lanes are consumed in lane order. A lane is consumed only in a cycle in which every earlier pending lane is consumed too, and only if the resources of the following table are free.

.. list-table::
   :header-rows: 1

   * - lane
     - needs
     - effect
   * - data beat, not dropped
     - a free write register for its bank, a new staging slot at the first word of a call
     - word written into its bank, word index advanced
   * - data beat, dropped
     - nothing
     - discarded
   * - header, not dropped
     - the header port (one header a cycle), room in the thread queue, a bank and a slot as for a data beat when n > 0
     - last word staged, thread-queue entry reserved
   * - header, dropped
     - the header port
     - the call's slot freed

One header is taken per cycle. Every call leaves as at least one outbound beat and the host takes one beat per nanosecond, so 1.06 headers per nanosecond are enough. Two lanes of one entry that write the same bank also go in separate cycles.

A call takes its staging slot from the quarter of its site (slot mod 4 = site), so each site has 32 slots. Each quarter keeps one registered candidate from a 32-bit priority encoder. Sites that stream long calls in step then write to four different bank pairs, and all four can open a call in the same cycle. A quarter whose candidate was taken in the previous cycle rests for one cycle, because the candidate lags the free set by a cycle.

Word w of a call in slot s goes to bank 2((w/2 + s) mod 4) + (w mod 2), row 2s + w/8. Each bank has one write register. The register writes its bank in every cycle in which the drain does not read that bank pair. The drain never reads one pair in two consecutive cycles (a header beat separates calls, and the beats of a call visit the pairs in turn), so a word waits at most one cycle. A word taken in cycle t is therefore written by the end of cycle t + 2.

The reservation is registered and written into the thread queue in cycle t + 1. A call without words is ready at once. A call with words is marked ready at the end of cycle t + 2, when its last word, and every earlier one, has been written. The drain therefore never reads a beat that is still queued.

When the dut link goes down, headers still in the entry register are reserved without a return slot. Once the entry register is empty, every call that has words staged but no header is abandoned, one site per cycle, and its slot is freed. No new entry is taken until that is done.

Tracker
-------

Each thread has a ring of QUEUE_DEPTH entries (a power of two, 4 by default) and the per-thread counters of the following table.

.. list-table::
   :header-rows: 1

   * - state
     - bits
     - function
   * - head, count
     - 2, 3
     - ring position of the oldest entry and number of entries
   * - entry descriptor
     - 24 each
     - function (5), word count (4), site (2), staging slot (7), result (1), return slot (5)
   * - ready, blocking, has slot
     - 1 each per entry
     - entry may be released, entry is a blocking call, entry still owns its return slot
   * - next sequence
     - 8
     - sequence number of the next call released
   * - outstanding
     - 8
     - calls released and not yet answered

The sequence number of a call is given by its position, because a thread releases its calls in reservation order. The expected answer of a thread is next sequence less outstanding. A release increments both, so only an answer changes the expected value.

Release arbitration
~~~~~~~~~~~~~~~~~~~

The arbiter is a pipeline of three stages. Threads are grouped by eight (THREADS is padded to a multiple of eight).

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - c
     - eligibility
     - per thread, credit k = (k contiguous ready entries from the head) and (limit - outstanding >= k), for k = 1 to 4, reduced by the grant being committed in this cycle, registered as levels 1 to 3. The urgent bit is set while the queue holds a blocking call.
   * - c + 1
     - group
     - per group, a round-robin pick among urgent eligible threads, else among all eligible threads. The pick is made twice: once as if the top stage does not take the group in this cycle, and once as if it does, in which case the current candidate needs level 2 to stay eligible. The top stage's choice selects one of the two.
   * - c + 2
     - top
     - round-robin pick among the groups, urgent candidates first, if the release enable is set. The grant is registered one-hot.
   * - c + 3
     - commit
     - head, count, outstanding and next sequence updated, head descriptor read (one-hot AND-OR), registered for the context write.

The eligibility levels account for every grant that is not yet in the thread state, so a thread can be released in every cycle and never beyond its ready entries or its outstanding limit. The packer's queue-room check counts the reservation and the release in flight. With calls without words, an entry is reserved, released and reserved again four cycles apart, so one thread fed from four sites is released once per cycle with four queue entries.

The release enable is registered and needs the host link up, no flush running, at most four entries in the eight-entry drain queue and at least five free tags in each context macro. Up to four releases can follow the cycle in which it is computed, which is what the margins cover. At most about 250 tags are therefore outstanding when every thread is waiting for answers.

Tags and context
~~~~~~~~~~~~~~~~

Tag bit 7 selects the context macro and bits 6:0 the row. Each macro has a 128-bit free set with two registered candidates, the lowest and the highest free tag. A candidate that equals the tag taken in the previous cycle is skipped. At the context write the tracker takes its tag from the macro that the scatter does not read in that cycle, and otherwise from the macro with more free tags. The margin above guarantees a candidate in either macro.

.. list-table::
   :header-rows: 1

   * - context bits
     - field
   * - 21:15
     - thread
   * - 14:13
     - call site
   * - 12:5
     - sequence
   * - 4:0
     - return slot
   * - 63:22
     - zero

The word count and the blocking bit are not stored, since no return check uses them. Whether a call owns its return slot is a flip-flop per tag and per queue entry. Both are cleared in every cycle in which the dut link is down.

Bank controller
---------------

Released calls enter an eight-entry drain queue. The sequencer sends the header beat and then ceil(n/2) data beats, one beat per cycle, with no gap between calls. Data beat i of a call in slot s reads pair (i + s) mod 4 at row 2s + i/4. The slot is freed when its last beat is read.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - t
     - beat chosen from the drain queue head, if ``outbound_ready`` is high
   * - t + 1
     - bank pair read (the read has priority over the packer's write)
   * - t + 2
     - bank data selected by pair, missing word of an odd count set to zero, header beat built with the current epoch
   * - t + 3
     - ``outbound_valid``, ``outbound_data``, ``outbound_last``

A beat is in flight for three cycles after ``outbound_ready`` is sampled, so ``outbound_ready`` must promise room for four beats. The bank output passes a 4:1 pair multiplexer and the header multiplexer before its register. The macro's clock-to-output of 218 ps leaves most of the cycle for these two levels.

While the host link is down or the flush runs, the sequencer empties the drain queue one call per cycle and frees their slots. Those calls hold tags, so the flush answers them.

Scatter
-------

Returns move through a pipeline of five stages, one return per cycle. ``return_pop`` is a registered ready, and a return is taken in every cycle in which it and ``return_valid`` are high.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 1
     - context read by tag, epoch compared with the current epoch
   * - 2
     - context word registered from the macro
   * - 3
     - thread's next sequence and outstanding count read, expected sequence computed
   * - 4
     - tag outstanding, epoch current, sequence equal to the expected one
   * - 5
     - tag freed, outstanding count decremented, result written into the return buffer, slot marked filled, events

The expected sequence read in stage 3 misses the two older returns of the same thread that commit in that cycle and the next. Stage 4 adds them back. A tag freed in the cycle of a stage 4 check is treated as not outstanding, so a repeated tag is dropped.

.. list-table::
   :header-rows: 1

   * - check
     - outcome
   * - old epoch or tag not outstanding
     - dropped, ``event_return_dropped``
   * - accepted
     - tag freed, ``event_return_taken``
   * - accepted, sequence differs
     - also ``event_sequence_error``, error bit set in the slot
   * - accepted, call owns a slot
     - result and error (host error OR sequence error) written into the slot

Slot k of site s is in return buffer k mod 2 at row 16s + k/2. Both buffer ports take one address and one data register. Per site, a filled flag per slot lets the commit pointer advance over one filled slot per cycle. Its Gray code is registered for the crossing. The error flags are written with the result and held until the slot is filled again. ``blocking_waiting`` is high while a blocking header waits in the packer's entry register or a site's commit pointer has not passed the slot of its last blocking call. These flags and pointers are held in reset while the dut link is down.

Host-reset flush and epoch
~~~~~~~~~~~~~~~~~~~~~~~~~~

A falling host link starts the flush. The epoch increases in that cycle, ``return_pop`` falls and the tracker stops releasing. Two cycles later, after the last release has written its context, the scatter walks tags 0 to 255 through its own pipeline, one per cycle. An outstanding tag is committed as an accepted return with result 0 and the error bit set, and its slot is written if the call owns one. The flush counts no events and lasts 257 cycles.

The epoch is a 32-bit count reset only by ``por_rst_n``. It increases in the first cycle after every core reset and at every flush start.

Sizes
-----

Synthesis to generic gates (Yosys ``synth``, SRAM macros and clock gates as black boxes) gives the following counts. The tracker grows by about 136 flip-flops and 670 cells per thread, most of it in the queue entries and their read multiplexer.

.. list-table::
   :header-rows: 1

   * - unit
     - flip-flops
     - clock gates
     - cells
   * - tracker, THREADS = 32
     - 4,981
     - 128
     - 26,557
   * - tracker, THREADS = 64
     - 9,339
     - 256
     - 47,938
   * - tracker, THREADS = 96
     - 13,697
     - 384
     - 69,344
   * - packer
     - 1,181
     - 9
     - 7,080
   * - bank controller
     - 583
     - 8
     - 1,647
   * - scatter
     - 858
     - 0
     - 2,493

Assertions
----------

.. list-table::
   :header-rows: 1

   * - unit
     - property
   * - packer
     - one header per cycle, a header closes its call with the expected word index, a bank write waits at most one cycle, an allocated slot is free, a freed slot is busy
   * - tracker
     - the released entry is the ready head of a non-empty queue, a reservation fits, at most one grant, the outstanding limit holds, no tag is taken twice, the tracker and the scatter never use one context macro in the same cycle, no context write during the flush walk, a commit frees a busy tag of a thread with calls outstanding
   * - bank controller
     - the drain never reads a beat whose write is still queued, a pair is never read in two consecutive cycles, the drain queue never overflows
   * - scatter
     - no return is taken during the flush walk, a slot is filled once before the commit pointer passes it
