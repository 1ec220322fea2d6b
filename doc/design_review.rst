Design review
=============

The plan was reviewed twice before design work, each time by reviewers who had no part in it and got only the requirements and the plan. Each finding below was shown with a failing case. The table gives the fix taken into the specification and the bench run or flow run that covers it. Bench runs are those of the top-level testbench (Verification plan). For every high finding but R1, the sign-off plants a fault that undoes the fix and must fail the run named here (Verification plan, Review faults).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Four 1-word calls from sites 0 to 3 are popped together and queue four writes to one bank pair. The blocking one is released at once, and the drain reads that pair before the call's own write has left the queue, so the host gets the old row under the new header.
     - high
     - A descriptor is marked ready only after its last word is written, and only a ready head entry is released.
     - no fault. No bench run can fail with the ready flag removed, because the packer takes a header lane only together with its call's last word, which is in its bank two ``core_clk`` edges later at most, while the first data beat cannot be read before the eighth edge (Faults for the review findings, Why R1 has no fault). Every run checks the data words at the ports, and the bank controller's assertion ``queued_beat_not_read`` checks every drain read
   * - R2
     - With 0-word calls at one beat per host cycle the two single-port context macros see 0.94 writes and 0.94 reads per core cycle. Random tag placement collides half the time, and lowest-free allocation fills macro 0 first.
     - high
     - A free-tag set per macro, and the new tag comes from the macro that the scatter is not reading.
     - bench run ``zero_word`` (the tracker's context port assertion, and without it the throughput figure)
   * - R3
     - Sites 0 and 1 each issue a 0-word result call every dut cycle into buffer 0, whose one read port gives half that rate. Both rings fill and outbound falls to 0.5 beats per host cycle.
     - high
     - Slot k of every site lies in buffer (k mod 2), and each return port has a two-entry prefetch.
     - bench run ``shared_buffer`` (results per port figure)
   * - R4
     - Thread 5 issues 0-word calls on all four sites every dut cycle. Popping whole entries into a four-place queue gives four releases in five cycles.
     - high
     - The pop takes an entry's lanes in lane order as far as the queues have room.
     - bench run ``one_thread`` (throughput figure)
   * - R5
     - A blocking header is accepted at E0 and the request rises at E1. The generator stops ``dut_clk`` after E2 and raises ``stop_ack``, which a dut flop would capture only at E3, which never comes.
     - high
     - ``stop_ack`` goes straight into a ``core_clk`` synchronizer with a written maximum-delay exception, and the core waits two cycles for the input FIFO to stay empty.
     - bench run ``stop`` (stopping clock generator)
   * - R6
     - Core is reset alone with the input write pointer at 6 and the read pointer at 4. Core pops entries 0 to 3 again, slot pointers restart apart, and a pre-reset answer to tag 3 matches a new tag-3 call.
     - high
     - Both ends of every crossing are reset together, calls in flight are lost as specified, and a 32-bit epoch tells old answers from new ones.
     - bench runs ``reset_dut``, ``reset_core``, ``reset_host``, ``reset_apb``
   * - R7
     - ``dut_rst_n`` falls 0.5 ns after edge k with ``csN_ready`` registered high. The DUT counts the beat sent at k + 1 while the capture register resets.
     - medium
     - Every ready and valid at the pins is forced low with asynchronous assertion by the local reset and, through a reset synchronizer, by the far domain's.
     - bench runs ``reset_dut``, ``reset_core``, ``reset_host``, ``reset_apb``
   * - R8
     - Site 0 accepts result call P and reserves slot 7. The pop stalls and software clears the function's result bit, so core pops P without a slot and gives slot 7 to the next call.
     - medium
     - The attribute bits, a drop bit and the slot pointer are decided at acceptance from a dut-domain copy of the table and carried in each lane.
     - bench run ``same_edge`` (attribute rewrite while calls wait)
   * - R9
     - A blocking call for thread 80 with THREADS = 64 raises the request and is then dropped, so the clear waits for a result that never comes. A return that fails a check leaves its slot empty and stalls the ring.
     - medium
     - A call dropped at acceptance takes no slot and raises no request. A return that fails the sequence check is written into its slot with the error bit set. An unknown tag or old epoch is dropped and counted.
     - bench run ``errors``
   * - R10
     - In capture mode the ``scan_clk`` branches to the four muxes differ by up to 230 um, 62 to 97 ps of skew between domain trees. A core-to-dut synchronizer path at FF then misses hold.
     - medium
     - The ``scan_clk`` branches are balanced with delay in the test path, in a capture-mode clock run, and the capture target is stated from the ``scan_clk`` pin.
     - closed: the ``scan_clk`` branches are built in ``capture_slow`` (``flow/cts.tcl``); the mean ``scan_clk`` arrival of the four domains spreads by 22.5 ps at SS and 14.7 ps at FF (``make metrics``, clock table), and capture-mode hold is met by 17.3 ps at FF (sign-off ``slack``), both in the run of commit ff7b905

Lesser findings of the first review were taken into the specification without a separate test: the first beats of short calls now spread over all four bank pairs, the outbound FIFO is 32 beats (16 in the first fix, deepened when a packet had to be whole before it starts), thread and function are recorded beside the slot, the 256-ns round trip and the head-of-line stall are stated, the stop latency counts from acceptance, a reset of either domain releases the stop request, the host answers a thread's calls in order, the insertion target is stated at TT, and M8 and M9 get their resistance from the extraction rules.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A blocking call leaves the set toggle at 1 and ``dut_clk`` stopped. A core reset then either keeps ``stop_req`` high forever or lets it fall and rise again, and the core compares its cleared read pointer with the old write pointer and resends stale entries.
     - high
     - ``stop_req`` is gated by a stop enable that is low during either reset and until the dut side reports that its ends were reset by clock edges. The core ends of the dut crossings are held in reset until then.
     - bench run ``reset_core`` (reset while stopped)
   * - S2
     - After a dut reset alone, an outstanding call's answer passes every check and is written into slot 0, which a new call of the same site now owns.
     - high
     - A dut reset clears a has-slot flag in every queued descriptor and every outstanding tag, so the old answer only frees its tag.
     - bench run ``reset_dut`` (answer outstanding)
   * - S3
     - A host reset alone loses a released blocking call. Nothing answers it, so the DUT stays stopped, and lost calls keep their tags, outstanding counts and slots.
     - high
     - On a host reset the core walks every tag and answers each outstanding call itself with the error bit, and increases the epoch.
     - bench run ``reset_host`` (blocking call lost)
   * - S4
     - A 1-word call and then a 0-word call of one thread in one input entry. The word waits in a bank queue, the 0-word call is numbered first and the host runs it first.
     - high
     - The queue entry and sequence number are reserved at the header pop, in lane order, and the entry is marked ready when its last word is written.
     - bench run ``same_edge`` (a 1-word call waiting for a staging slot beside a 0-word call of its thread)
   * - S5
     - A core reset while the host holds ``tready`` low in the middle of a packet forces ``tvalid`` low and clears the FIFO, so the host sees the packet's first beats joined to the next call.
     - high
     - A packet starts only when whole, and a core reset lets the host side finish a started packet before its FIFO end is reset.
     - bench run ``reset_core`` (packet half sent, tready low)
   * - S6
     - Two core resets before an old answer arrives bring a 1-bit epoch back to its old value, and the old answer is written into a new call's slot.
     - medium
     - The epoch is a 32-bit count that only a reset of all four domains clears.
     - bench run ``reset_core`` (two resets before an old answer)

STATUS bit 3
------------

Revision 0x02 adds STATUS bit 3, ``stop_ack`` through a two-flop ``apb_clk`` synchronizer (Engine interface, APB registers). The two reviews predate it. The cases below are those that the new synchronizer opens, examined when the change was verified. Neither needed a change of the design, and the first is stated in the interface.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - case
     - severity
     - outcome
     - covered by
   * - B1
     - An APB reset during a stop, with ``dut_clk`` stopped and ``stop_ack`` high. The reset clears the synchronizer of bit 3 and that of bit 1, and they refill only after the reset ends.
     - low
     - Reads set up within six ``apb_clk`` edges of the release may show bits 1 and 3 as 0, and a read set up in the reset shows bit 3 as 0. Software that reads STATUS at once after its own APB reset can conclude that no stop is in progress. The next reads show the stop again, and in that window bit 0 already reads 1, since the attribute copy that ends the reset waits for ``dut_clk``.
     - bench runs ``reset_apb`` and ``status`` (APB reset inside a held stop). In both, the reads set up at the second and third edges after the release read bits 1 and 3 as 0, and every read from the fifth edge on reads both as 1
   * - B2
     - A dut or core reset during a stop, or ``dut_clk`` stopping, while a change of ``stop_ack`` is on its way through the synchronizer.
     - low
     - The synchronizer runs on ``apb_clk`` and only the APB reset clears it, so neither a stopped ``dut_clk`` nor a dut or core reset touches it. A dut or core reset releases ``stop_req`` and bit 1 falls, while bit 3 stays high until the generator lowers ``stop_ack``. Bit 1 low with bit 3 high shows a stop that is ending, as at the end of every stop, and does not mislead.
     - bench runs ``reset_dut`` and ``reset_core`` (reset inside a stop whose acknowledge is held high), and every STATUS read of every run is checked against ``stop_ack``
