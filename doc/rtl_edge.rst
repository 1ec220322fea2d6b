Edge and infrastructure RTL
===========================

The edge units connect the core datapath to the four outside clock domains. The dut-domain units take calls from the call sites and present results on the return ports, the host interface holds the host ends of the two host queues, and the APB unit holds the registers and counters. Every crossing between domains is built from one of four schemes: a two-flop synchronizer, a Gray-coded pointer or count, data held under a synchronized toggle, and entries qualified by a synchronized pointer. Special cells stay behind wrappers, so that the rest of the RTL names no kit cell.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``cme_sync``
     - two flip-flops with synchronous reset to 0, parameter WIDTH
   * - ``cme_reset_sync``
     - two flip-flops with asynchronous reset, released on the second edge; in test mode the output is the raw reset, selected by an inverter and an AO22 kit cell
   * - ``cme_clock_mux``
     - ``test_mode`` selects ``scan_clk``
   * - ``cme_clock_gate``
     - ICGx1 kit cell (ENA = ``enable``, SE = ``test_enable``)
   * - ``cme_stop_merge``
     - XOR2 and AND2 kit cells, ``stop_req = (set XOR clear) AND enable``
   * - ``cme_sram_bank``
     - ``fakeram_256x64``, its clock through a ``cme_clock_gate`` enabled by ``chip_enable``
   * - ``cme_sram_context``
     - ``fakeram7_128x64``, its clock through a ``cme_clock_gate`` enabled by ``chip_enable``
   * - ``cme_sram_return``
     - ``fakeregfile_64x64``, write port on ``core_clk``, read port on ``dut_clk``, each clock through a ``cme_clock_gate`` enabled by its port's enable, write mask tied to all ones

The simulation models in macros/ carry the pin names and directions of the kit's LEF views. Each single-port RAM reads before it writes and holds its output while ``ce_in`` is low. The register file writes on ``wclk`` and holds ``rdata_out`` while ``ren_in`` is low. Read data is valid after the rising edge of the read clock. Because a macro changes nothing while its enable is low, the memory wrappers gate each macro clock by that enable (from release 2.1), which removes the clock energy of the idle cycles and changes no result.

The reset bypass and the stop gate are kit cells because synthesis would otherwise be free to merge them with other logic. A raw reset folded into a larger gate cannot be cut by case analysis on ``test_mode``, and a restructured exclusive-OR can glitch when one input moves.

Resets
------

Each unit takes its resets from synchronizer outputs made at the top. A crossing reset is the AND of the raw resets of both domains, synchronized to the clock that uses it, so that both ends of a crossing are reset together.

.. list-table::
   :header-rows: 1

   * - reset
     - raw terms
     - clock
     - used by
   * - dut crossing reset
     - dut AND core
     - dut
     - ingress, return ports, dut side of the stop toggles
   * - dut and apb reset
     - dut AND apb
     - dut
     - dut end of the attribute handshake
   * - dut power-on reset
     - all four asserted together
     - dut
     - attribute copy, dut event counts
   * - core reset
     - core
     - core
     - link machines, stop clear logic, CONFIG toggle receiver
   * - dut reset in core
     - dut
     - core
     - far reset of the dut link machine
   * - host reset in core
     - host
     - core
     - far reset of the host link machine
   * - core power-on reset
     - all four asserted together
     - core
     - CONFIG copy, core event counts
   * - host reset
     - host
     - host
     - host interface
   * - core reset in host
     - core
     - host
     - return queue write end, deferred reset of the call end
   * - apb reset
     - apb
     - apb
     - registers, counters, count samplers
   * - apb and dut reset
     - apb AND dut
     - apb
     - apb end of the attribute handshake

``csN_ready`` and ``rpN_valid`` are ANDed with the dut crossing reset and ``s_axis_ret_tready`` with the host and core-in-host resets, so each falls as soon as its reset is asserted. ``m_axis_call_tvalid`` is ANDed with the host reset alone, and ``apb_pready`` is the apb reset.

Link state
----------

The core end of each link to a domain whose end may be reset late is held in reset by ``cme_link_reset``. The far domain exports a flag flip-flop that is 1 while its end of the crossings is in reset, registered at each of its own clock edges. The core synchronizes the flag and steps through three states.

.. list-table::
   :header-rows: 1

   * - state
     - ``link_up``
     - left when
   * - WAIT_ASSERT
     - 0
     - the flag is seen at 1
   * - WAIT_RELEASE
     - 0
     - the flag is seen at 0 (to RUN)
   * - RUN
     - 1
     - a core or far reset is asserted
   * - any, while a core or far reset is asserted
     - 0
     - the state follows the flag (WAIT_RELEASE if 1, WAIT_ASSERT if 0)

A far end that is already in reset when the reset ends needs only its release, while a far end whose clock has not run since the reset began must first be seen entering reset. This is what keeps a dut reset asserted while ``dut_clk`` is stopped from replaying old entries. The flag synchronizer has no reset, so that it keeps sampling while the core itself is in reset. The flag falls on the third far-clock edge after the raw reset ends, while the core's own view of the reset ends on the second core edge, so the last sample taken during the reset still sees the far end in reset. The dut link is ``dut_link_up`` and gates the ingress queue's read end, the stop clear toggle and the stop enable. The host link is ``host_link_up`` and gates the core ends of both host queues.

Dual-clock queue
----------------

``cme_async_fifo`` keeps its entries in write-clock flip-flops, one clock gate per entry. The write and read pointers are one bit wider than the address and cross in Gray code through ``cme_sync``. ``rd_valid`` is registered and ``rd_data`` is the head entry, read through a multiplexer across the clock boundary. ``wr_ready`` is registered and asks for ROOM free entries, so that a writer that samples it ROOM - 1 cycles ahead of its write cannot overrun the queue. With PACKET = 1 the most significant bit of an entry marks the last beat of a packet. The write side then publishes a Gray count of complete packets instead of its pointer, and the read side presents a packet only when it is counted. Once a packet is started the read side finishes it without looking at the count, because the storage is not reset with the write end.

.. list-table::
   :header-rows: 1

   * - queue
     - width
     - depth
     - packet
     - room
     - write end (reset)
     - read end (reset)
   * - ingress
     - 364
     - 8
     - no
     - 1
     - dut (dut crossing reset)
     - core (``dut_link_up``)
   * - outbound
     - 129
     - 32
     - yes
     - 4
     - core (``host_link_up``)
     - host (call end reset)
   * - return
     - 105
     - 8
     - no
     - 1
     - host (host and core-in-host resets)
     - core (``host_link_up``)

The outbound queue is 32 entries deep. The host starts a packet only when it is complete, so the queue must hold the rest of the packet being sent, the whole next packet, and the pointer and drain round trips. With 16 entries, 9-beat packets ran at 0.66 beats per host cycle in a queue-only simulation, and at 1.00 with 32.

Ingress
-------

``cme_ingress`` takes every beat into the ingress queue at the edge that accepts it. All checks are combinational from the port inputs and the registered per-site state, and one queue entry is written at every edge at which any site takes a beat.

.. list-table::
   :header-rows: 1

   * - lane bits
     - field
   * - 0
     - valid (the site took a beat at this edge)
   * - 64:1
     - argument word
   * - 80:65
     - header as received
   * - 81
     - last (header beat)
   * - 82
     - blocking attribute of the function
   * - 83
     - result attribute OR blocking attribute
   * - 84
     - drop
   * - 90:85
     - return slot pointer, the site's allocation pointer before this beat

Lane l holds site l at bits ``91*l +: 91``. A per-site counter holds the number of argument beats since the last header and saturates at 15. A header beat is dropped when its thread is THREADS or more, or when the counter differs from the word count less one (from 0 for a word count of 0). An argument beat is dropped when the counter is already 15, that is from the sixteenth word on. A non-dropped header whose result attribute is set takes the site's next return slot, and its thread and function are written one edge later into the slot record of the return ports. ``csN_ready`` is the AND of a per-site register, the queue's ``wr_ready`` and the dut crossing reset. The per-site register is set when the synchronized dut link is up and the site's ring (allocation pointer minus the return port's read pointer) holds fewer than 32 slots after this edge.

Clock stop
----------

A non-dropped blocking header accepted at edge k sets a register at k, which toggles the set flip-flop at k + 1 when the dut's synchronized copy of the clear toggle equals the set toggle. When a request is already up, a re-arm flag is kept instead, and the set toggle moves once the clear is seen. In core, ``cme_stop`` copies the synchronized set toggle into the clear toggle when the request is up, the synchronized ``stop_ack`` is 1, ``ingress_valid`` was 0 in this cycle and the one before, ``blocking_waiting`` is 0, and the acknowledge has fallen since the last clear. The clear toggle and the acknowledge wait are held in reset while ``dut_link_up`` is 0, and the wait starts at 1 because ``stop_ack`` may still be high from a stop that the reset released. The stop enable is the AND of the dut crossing reset and ``dut_link_up``, so a reset of either domain drops ``stop_req`` at once and the pin is enabled again only with both toggles at 0.

Return ports
------------

``cme_return_port`` holds the two return buffers, the slot records and the four ports. Each site keeps a fetch pointer and a read pointer (6 bits). A site asks to fetch when its fetch pointer is behind the synchronized commit pointer and its two-entry prefetch has room, counting a transfer at the port in the same cycle. Slot k of a site lies in buffer k mod 2, so each site asks for one buffer at a time, and a round-robin arbiter per buffer picks one site. The read address is {site, slot[4:1]}. Data, record and error flag are captured into the prefetch one edge after the read, and the head register drives the port.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - c
     - arbitration, read enable and address at the buffer
   * - c + 1
     - buffer output, record and error flag multiplexed, captured at the end of the cycle
   * - c + 2
     - result presented (head) or waiting (second entry)

Each port sustains one result per ``dut_clk`` cycle while the other port of its buffers is idle. With all four ports streaming, the two read ports give 0.5 results per cycle to each. A port whose results wait and whose ready is high asks for a fetch in every cycle, since its prefetch is full only while its head is being taken, and it keeps asking for the same buffer until it is granted; the round-robin arbiter grants at most three other sites first, so its fetches, and its results, are at most four cycles apart.

Host interface
--------------

``cme_host_if`` holds the host end of the outbound queue with a stream register, and the write end of the return queue. The stream register loads the queue head whenever it is empty or its beat is taken. A core reset seen in the host domain sets a reset-owed flag. While it is set, only the rest of a packet already in the stream register is loaded. The call end is then reset for at least four cycles and until the core reset ends, and the host link flag is this reset registered. ``m_axis_call_tvalid`` therefore stays high through a started packet during a core reset. The return queue's write end is reset at once by a host or core reset. The return entry is {epoch, error, tag, result} from bits 127:96 and 72:0 of ``s_axis_ret_tdata``.

APB registers
-------------

``cme_apb_regs`` decodes the listed byte addresses, with ``apb_paddr`` bits 1:0 equal to 0. Read data and ``apb_pslverr`` are registered in the setup phase, and writes take effect at the access phase. A write to an RC counter clears it whatever the strobes, and the events of that cycle count after the clear. Only bits 7:0 of CONFIG are stored.

Each event source keeps a 6-bit binary count and its Gray copy in its own clock domain, reset only at power-on. The APB side synchronizes the Gray copy, converts it to binary and adds the difference to its previous sample every cycle. After an APB reset the samplers wait three cycles for their synchronizers to refill before they count. CALLS_DROPPED adds four per-site counts, because four calls can be dropped at one edge.

The attribute table is copied to the dut domain by a toggle handshake. A write to either attribute register marks the table dirty, and when no copy is in flight the table is loaded into a transfer register and the request toggle moves. The dut copies the transfer register when it sees the new toggle and returns the toggle as its acknowledge. STATUS bit 0 is 1 while the table is dirty or a copy is in flight. Both handshake ends are reset by the apb and dut reset, and that reset marks the table dirty, so a copy follows every reset of either domain. The dut copy itself is reset only at power-on, and it stores the effective result bit (result OR blocking).

CONFIG reaches the core as data held under a toggle. The toggle moves at every CONFIG write and once after each APB reset, and the core loads the APB value when its synchronized copy changes. The core copy is reset only at power-on, so a core reset alone reloads at most the value that APB already holds.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - scheme
     - reset of the receiving stages
   * - ingress write pointer, ``u_ingress.u_fifo``
     - dut, core
     - Gray pointer
     - ``dut_link_up``
   * - ingress read pointer
     - core, dut
     - Gray pointer
     - dut crossing reset
   * - ingress entries
     - dut, core
     - qualified by the write pointer
     - none (data)
   * - outbound packet count, ``u_host_if.u_outbound``
     - core, host
     - Gray count
     - call end reset
   * - outbound read pointer
     - host, core
     - Gray pointer
     - ``host_link_up``
   * - outbound entries
     - core, host
     - qualified by the packet count
     - none (data)
   * - return queue write pointer, ``u_host_if.u_return``
     - host, core
     - Gray pointer
     - ``host_link_up``
   * - return queue read pointer
     - core, host
     - Gray pointer
     - host and core-in-host resets
   * - return queue entries
     - host, core
     - qualified by the write pointer
     - none (data)
   * - dut link flag ``dut_in_reset``
     - dut, core
     - synchronizer
     - none
   * - host link flag ``call_in_reset``
     - host, core
     - synchronizer
     - none
   * - ``dut_link_up``
     - core, dut
     - synchronizer
     - dut crossing reset
   * - stop set toggle
     - dut, core
     - synchronizer
     - core reset
   * - stop clear toggle
     - core, dut
     - synchronizer
     - dut crossing reset
   * - ``stop_ack``
     - pin, core
     - synchronizer
     - core reset
   * - ``stop_req`` (set and clear toggles through the merge gate)
     - dut and core, pin
     - glitch-free gate of two toggles
     - none
   * - commit pointers ``commit_gray``
     - core, dut
     - Gray pointer
     - dut crossing reset
   * - return buffer contents
     - core, dut
     - qualified by the commit pointer (inside the macro)
     - none
   * - slot error flags ``slot_error``
     - core, dut
     - qualified by the commit pointer
     - none (data)
   * - attribute request toggle
     - apb, dut
     - synchronizer
     - apb and dut reset
   * - attribute acknowledge toggle
     - dut, apb
     - synchronizer
     - apb and dut reset
   * - attribute transfer register
     - apb, dut
     - qualified by the request toggle
     - power-on (copy)
   * - CONFIG toggle
     - apb, core
     - synchronizer
     - core reset
   * - CONFIG value
     - apb, core
     - qualified by the CONFIG toggle
     - power-on (copy)
   * - event counts (five dut, four core)
     - dut or core, apb
     - Gray count
     - apb reset
   * - ``stop_req``, ``flush_busy`` for STATUS
     - pin or core, apb
     - synchronizer
     - apb reset

Assertions
----------

.. list-table::
   :header-rows: 1

   * - module
     - assertion
     - states
   * - ``cme_async_fifo``
     - ``push_with_room``
     - a write never finds the queue full as seen by the write side
   * - ``cme_async_fifo``
     - ``pop_when_valid``
     - a read takes a present entry
   * - ``cme_async_fifo``
     - ``head_held``
     - the head entry stays present and unchanged until it is read
   * - ``cme_async_fifo``
     - ``publish_one_step``, ``read_one_step``
     - each Gray pointer or count changes in at most one bit per cycle
   * - ``cme_link_reset``
     - ``run_without_far_reset``
     - the far flag is never seen in RUN
   * - ``cme_stop``
     - ``toggles_equal_at_run``
     - both stop toggles are 0 when the dut link comes up
   * - ``cme_ingress``
     - ``ring_bound``
     - a site never holds more than 32 slots
   * - ``cme_return_port``
     - ``prefetch_room``, ``one_arrival``
     - the prefetch never overflows, and a site receives one read per cycle
   * - ``cme_return_port``
     - ``commit_bound``
     - the commit pointer is at most 32 slots ahead of the read pointer
   * - ``cme_return_port``
     - ``error_held``
     - a slot's error flag is unchanged in the cycle before it is captured
   * - ``cme_host_if``
     - ``call_held``
     - ``m_axis_call_tvalid`` and the beat stay until the beat is taken
   * - ``cme_event_gray``
     - ``gray_one_step``
     - an event count moves one Gray step per cycle
   * - ``cme_apb_regs``
     - ``config_held``, ``attr_held``
     - the held data is stable while its toggle is received

The assertions are armed by the resets. A start from random flip-flop values can trip one in the first cycle, before the reset synchronizers have acted.

Limits and open points
----------------------

* ``blocking_waiting`` must be high within two core cycles of the pop of a blocking header, because the clear rule looks back two cycles.
* The commit pointers must step by at most one slot per core cycle and stay at 0 while ``dut_link_up`` is 0. The return ports rely on this and do not check it.
* In packet mode, the read side may present stale entries once a started packet is finished while its write end is reset alone. The host interface loads no new packet while a reset is owed, so this is not seen at the port.
* A CONFIG write within about three core cycles of the end of a core reset can be sampled by the core while it changes. The next toggle reloads the right value.
* After an APB reset with ``dut_clk`` stopped, calls accepted at the first dut edges still use the previous attribute copy until the zero copy arrives.
* Bits 95:73 of ``s_axis_ret_tdata``, ``s_axis_ret_tlast`` and ``apb_pprot`` are not read, and bits 3:0 of ``rpN_header`` are constant 0.
