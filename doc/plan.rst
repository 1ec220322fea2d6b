Engine specification
====================

The engine marshals imported-function calls from an emulated design (the DUT) to host software and carries the results back. One engine serves one host link, and the chip places two copies of the same hardened block. The block is built in ASAP7 as one flat level, ``cme_engine``, with twelve SRAM macros. The ports, formats, registers and reset behaviour seen from outside are given in the interface document (Engine interface), which this specification does not repeat.

Fifty thousand cells and twelve macros route flat within one run, so the block has no partition. A partition would add views, budget splits and flat timing work without a capacity reason.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - domain holds
   * - ``core_clk``
     - 0.8333 ns (1.2 GHz) from release 2.0 on, 0.9411 ns (1.0625 GHz) in release 1.2
     - chip PLL
     - packer, tracker, bank controller, scatter, context and staging macros
   * - ``host_clk``
     - 1.0 ns
     - host link controller
     - host stream registers and the host ends of both host FIFOs
   * - ``dut_clk``
     - 2.0 ns (500 MHz at most)
     - emulator clock generator, stopped on request
     - call-site capture, blocking decode, stop set, return ports
   * - ``apb_clk``
     - 10 ns
     - chip
     - APB slave, registers and counters
   * - ``scan_clk``
     - 10 ns, high phase 4 to 6 ns
     - tester
     - every domain in the test modes

The four functional clocks are mutually asynchronous. Each has its own active-low reset, asserted asynchronously and released through a reset synchronizer (``cme_reset_sync``) of the clock that uses it. Flip-flops take a synchronous reset from a synchronizer output, because ASAP7 scan flops have no asynchronous reset. In test mode every reset synchronizer is bypassed, so that the tester drives each reset directly.

Each functional clock passes a clock mux (``cme_clock_mux``) at the root of its tree, and ``test_mode`` selects ``scan_clk`` there. The three timing modes are ``func``, ``shift`` (``test_mode`` = 1, ``scan_en`` = 1) and ``capture`` (stuck-at, ``test_mode`` = 1, ``scan_en`` = 0, every domain on ``scan_clk``).

The duty cycle of ``scan_clk`` is a range, not one number. Following "Timing Constraints for ADC LVDS DDR" (the discussion of a sample clock without a 50 % duty cycle) and "Constraining Source Synchronous Edge-Aligned DDR Input" (timing both ends of the valid window), the falling edge of ``scan_clk`` is given a source latency of -1.0 ns early and +1.0 ns late. Every half-cycle path (lockup latches, clock-gate enables) is then timed at both a 40 % and a 60 % high phase in one session, and each port is timed at both ends of its valid window (``-max`` and ``-min`` delays).

Data flow and units
-------------------

Calls enter on the west in the ``dut_clk`` domain, cross to ``core_clk``, are staged in the banks in the east half and leave on the east edge in the ``host_clk`` domain. Results enter on the east, are scattered by core logic into the return buffers at the west, and leave on the west in the ``dut_clk`` domain.

.. list-table::
   :header-rows: 1

   * - module
     - domain
     - function
   * - ``cme_ingress``
     - dut
     - the four call-site ports, word-count and thread checks, attribute lookup, return-slot allocation, the thread and function record of each slot, the write end of the four-lane input FIFO, the set side of the stop request
   * - ``cme_stop``
     - dut and core
     - clock-stop request and acknowledge, and the state of the dut and core link after a reset
   * - ``cme_packer``
     - core
     - lane-order pop of the input FIFO, staging-slot allocation, bank write queues, descriptor reservation
   * - ``cme_tracker``
     - core
     - per-thread queues, sequence numbers, outstanding counts, release arbiter, tag allocation, context write
   * - ``cme_bank_ctrl``
     - core
     - the eight staging banks, drain sequencer, header beat, outbound FIFO write
   * - ``cme_scatter``
     - core
     - return FIFO read, context read, return checks, return-buffer write, commit pointers, tag release, host-reset flush, epoch
   * - ``cme_return_port``
     - dut
     - the four return ports fed from the two return buffers
   * - ``cme_host_if``
     - host
     - AXI4-Stream master for calls, slave for returns, host ends of both host FIFOs
   * - ``cme_apb_regs``
     - apb
     - APB4 slave, configuration, status and counters

Wrappers keep every special cell behind one module: ``cme_sram_bank``, ``cme_sram_context``, ``cme_sram_return``, ``cme_clock_gate`` (ICG with test enable), ``cme_clock_mux``, ``cme_sync`` (two-flop synchronizer), ``cme_reset_sync`` and ``cme_stop_merge``. The dual-clock FIFOs are instances of ``cme_async_fifo``, and the core-side state of a link whose far clock may stop is ``cme_link_reset``. The internal structure of the modules is given in Edge modules and Core datapath.

Ingress and clock stop
~~~~~~~~~~~~~~~~~~~~~~

Every beat accepted at a ``dut_clk`` edge is written into the four-lane input FIFO at that edge. No accepted beat waits in a dut pipeline register, because the clock can stop at any edge. At acceptance the ingress looks up the blocking and result bits in its own dut-domain copy of the attribute table, checks thread and word count, and takes the site's next return slot for a result call. Each lane therefore carries data, header, last, valid, the two attribute bits, a drop bit and the slot pointer, and the core never looks them up again. The FIFO is eight entries deep and its storage is the capture register. ``csN_ready`` is registered from the fill level, the return-slot ring and the link state, and is forced low at the pin with asynchronous assertion while the dut or core domain is in reset.

A blocking header accepted at edge k toggles the set flop at edge k + 1. ``stop_req`` is the exclusive-OR of that set toggle and a ``core_clk`` clear toggle, gated by a stop enable, in ``cme_stop_merge``. Each side toggles only after it has seen the other side's last toggle through a synchronizer, so exactly one input of the gate moves at a time and the pin cannot glitch. ``stop_ack`` goes straight from its pin into a ``core_clk`` synchronizer, since it rises only once ``dut_clk`` has stopped and no dut flop can sample it then. The core clears the request once the synchronized acknowledge is high, the input FIFO is still empty two core cycles later (so that a header written at the last dut edge is counted), and every popped blocking call has its result committed. After a clear the core waits for the acknowledge to fall before it can clear again.

A blocking call accepted while the request is up cannot toggle the set flop, so the ingress keeps a rearm flag and toggles again once it sees the clear. The extra request is cleared as soon as the acknowledge arrives, because nothing blocking is left. This costs one short stop and keeps the rule that exactly one input of the merge gate moves at a time.

Staging
~~~~~~~

The eight 256x64 banks form four 128-bit bank pairs, 1,024 beats in all, divided into 128 staging slots of eight beats. Beat b of slot s is in pair ((b + s) mod 4) at row 2s + b/4, so a drain of consecutive beats visits the pairs in turn and the first beats of short calls spread over all four pairs. Words are written one at a time into one bank of a pair (word 2i into the low bank, 2i + 1 into the high bank), so the packer needs no pairing register. The drain has priority on a pair. The packer keeps a short write queue per bank and writes any bank whose pair the drain does not read in that cycle. A slot is taken at a call's first word and freed when the drain reads its last beat. Calls with no words take no slot.

Thread ordering tracker
~~~~~~~~~~~~~~~~~~~~~~~

For each of THREADS threads the tracker holds, in flip-flops, a queue of QUEUE_DEPTH (4) call descriptors, the next sequence number and the number of outstanding calls. The queue entry and the sequence number are reserved when the header lane is popped, in lane order. The entry is marked ready when the call's last word has been written into its bank (at once for a call with no words), and the arbiter releases only a ready head entry. Calls of one thread therefore leave in acceptance order whatever the bank write queues do, and the drain never reads a beat that is still queued.

A thread is eligible when its head entry is ready, its outstanding count is below the CONFIG limit, a tag is free, the drain queue has room and no host-reset flush is running. Threads whose queue holds a blocking call form an urgent class that the arbiter serves first, so that the stopped DUT restarts sooner. Within a class the arbiter is round robin. The arbiter releases one call every ``core_clk`` cycle.

The input FIFO pop takes an entry's lanes in lane order as far as their threads' queues have room, so one thread fed from four sites at once still sees its places come back within three cycles. A lane whose thread queue is full stalls the pop, and every thread behind it then slows to that thread's answer rate. This head-of-line stall is accepted.

At release the tracker takes one of 256 tags and writes the context word (thread, call site, sequence, word count, return-slot pointer, blocking) into the two 128x64 context macros, tag bit 7 selecting the macro. Each macro is single-port and the scatter reads one of them in most cycles, so the tracker keeps a free-tag set for each macro and takes the new tag from the macro that the scatter is not reading in that cycle. Whether a call still has its return slot is kept in a flip-flop per tag, because a dut reset must clear it for every outstanding call at once.

THREADS is the sizing parameter. 64 were planned and 32 to 96 are accepted, which is why the header's thread field is 7 bits wide. The first synthesis of the full design (run ``synth-threads``, at the slow corner with registers kept as written) gave:

.. list-table::
   :header-rows: 1

   * - THREADS
     - cells
     - registers
     - standard-cell area (um2)
   * - 32
     - 48,506
     - 18,945
     - 15,367
   * - 48
     - 55,716
     - 21,122
     - 16,547
   * - 64
     - 62,642
     - 23,298
     - 17,715

Each thread costs about 440 cells, and the rest of the engine (FIFOs, slot records, staging and return paths) about 34,500. Placement adds buffers and repair, so THREADS = 32 comes nearest the 50,000 placed cells of the specification, and the engine is built with 32 threads. Calls for threads 32 to 127 are dropped at acceptance.

Returns
~~~~~~~

Return slots are reserved at the call site. Each site has a ring of 32 slots, and slot k of every site lies in return buffer (k mod 2) at row 16s + k/2, so that all four return ports share both read ports. Each port keeps a two-entry prefetch register. A result call takes the next slot of its site's ring when it is accepted, and the port stops accepting beats while its site has no free slot. Because the slot exists before the call is sent, the return stream never waits for space, and a stopped DUT cannot block the return that would restart it. Ring occupancy is the difference between the allocation pointer and the return port's read pointer, both in the dut domain, so no credit crosses. Thread and function are recorded beside the slot in the dut domain, so only the result and its error bit cross back.

The scatter reads the context by tag and checks that the tag is outstanding, the epoch current and the thread's sequence in order. The sequence in order is the thread's next sequence less its outstanding count. A return with an unknown tag or an old epoch is dropped and counted. A return that fails the sequence check is still written into its reserved slot, with the error bit set, so that the site's ring never stalls on an empty slot. The scatter then frees the tag. A per-site commit pointer in core advances over contiguous filled slots and crosses to ``dut_clk`` in Gray code, so each return port presents its site's results in call order. The error bits are core flip-flops that the return port reads qualified by the commit pointer.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

Both ends of every crossing are reset together. A domain's reset reaches the far end of each of its crossings through a reset synchronizer of the far clock. Calls and returns in flight across a reset domain are lost, as the Resets section of the interface document states.

``dut_clk`` can be stopped while a reset is asserted, so the dut ends of the dut and core crossings may reset long after the core ends. The core ends are therefore held in reset after a core or dut reset until the dut domain reports, through a synchronizer, that dut clock edges have reset its own ends. The dut domain exports its crossing reset registered at each dut edge, and ``cme_link_reset`` waits for that flag to rise and fall again before the link runs. ``csN_ready``, ``rpN_valid`` and ``stop_req`` are held low until then, so a core reset while ``dut_clk`` is stopped releases the request and replays nothing.

A dut reset alone leaves calls in the core that still point at return slots of the old ring. Every queued descriptor and every outstanding tag then loses its slot, and its answer only frees the tag.

A host reset alone loses the calls in the outbound FIFO and their answers. The scatter then walks all 256 tags and answers every outstanding call itself, with the error bit set, as an accepted return would. It also increases the epoch, so that a late answer is dropped. The tracker releases nothing during the walk.

A core reset lets the host side finish a packet that it has started, with normal handshakes, before the host end of the outbound FIFO is reset. A packet is started only when all its beats are in the FIFO, so a started packet is always whole. The core end stays in reset until the host end reports its own reset in the same way as the dut end.

The epoch is a 32-bit count rather than a bit, because an answer to a call sent two core resets ago would otherwise match a new call with the same tag. It lives in the core domain (``cme_epoch``) and has no reset, because a reset of all four domains restarts the tags, and an epoch cleared with them would let answers to the calls before that reset match the calls after it. Its value after power-on is free.

The APB end of the attribute copy, and the APB end of the dut-side event counts after a power-on, wait in the same way for the dut domain's reset: each takes the released dut reset through a two-flop ``apb_clk`` synchronizer, because the dut-domain registers reset only on ``dut_clk`` edges and keep their old state while the clock is stopped.

Flow control
------------

.. list-table::
   :header-rows: 1

   * - resource
     - size
     - holder stalls
   * - input FIFO
     - 8 entries of four lanes
     - call-site ports
   * - return slots
     - 32 per site
     - that site's port
   * - staging slots
     - 128
     - input FIFO pop
   * - thread queue
     - 4 per thread
     - input FIFO pop
   * - tags
     - 256
     - tracker release
   * - outbound FIFO
     - 32 beats
     - drain
   * - return FIFO
     - 8 returns
     - ``s_axis_ret_tready``

Main sizes and margins
----------------------

Throughput. The host needs one beat per nanosecond. The tracker releases one call per ``core_clk`` cycle, which is 1.0625 calls per nanosecond, and the drain writes one beat per core cycle. For calls without words every beat is a release, so the core has 6.25 % of headroom over the host rate. For longer calls the drain is the limit at the same rate.

Tags. At one call per nanosecond, 256 tags cover a host round trip of up to 256 ns counted from release. Released calls still in the drain and the outbound queue hold tags too, so at the ports (from the end of a packet to its answer) one beat per ``host_clk`` cycle holds for a round trip of up to 150 ns.

Input FIFO. A dut write reaches the core through a two-stage synchronizer (about three core cycles) and the freed entry returns through two dut stages (about two dut cycles), a loop of about four dut cycles. Eight entries cover it at four lanes per dut cycle.

Outbound FIFO. The longest call is 9 beats (15 words). A packet is started only when whole, and the drain writes a beat only where four entries are free for the beats in its pipeline. With 16 entries a stream of 9-beat calls reached only 0.66 beats per host cycle in a simulation of the FIFO alone, because the next packet could not be complete before the current one had left. 32 entries hold two whole packets besides the drain's margin and the pointer loop of about five host cycles, and sustained 1.00 beats per host cycle for every call length.

Return slots. A site at 500 MHz can accept one result call every 2 ns. With 32 slots the host round trip and the return path together may take up to 64 ns before the port slows.

Clock stop latency. The set toggle moves at the edge after acceptance and ``stop_req`` follows through one gate, so the request rises within two ``dut_clk`` cycles of acceptance, inside the specification's three.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - size (um)
     - clocks
   * - staging bank
     - ``fakeram_256x64``
     - 8
     - 16.72 x 42.0
     - ``core_clk``
   * - pending-call context
     - ``fakeram7_128x64``
     - 2
     - 16.72 x 21.6
     - ``core_clk``
   * - return buffer
     - ``fakeregfile_64x64``
     - 2
     - 8.36 x 28.0
     - write ``core_clk``, read ``dut_clk``

The macros take 6,808 um2. Every macro has its pins on the west edge on M4, and only a typical Liberty view, so sign-off derates it by 10 %. Each input needs 50 ps of hold at every corner, so the macro clock pins are taken from the register tree about 30 ps ahead of the flip-flops (useful skew, kept out of the register skew figure) rather than balanced with them. Timing figures that rest on these typical-only views are estimates.

From release 2.1 each macro clock pin is driven by a clock gate of its own in the memory wrapper, enabled by that port's access (``chip_enable``, or the return buffer's ``write_enable`` and ``read_enable``). The macro's view charges its clock pin on every edge, whatever its enable, and the macros are enabled in 2 % to 19 % of the workload's cycles, so the free-running macro clocks took 42.6 of the workload's 60.1 mW of cell power on release 2.0 (run record Power breakdown of release 2.0). A macro holds its output and its words while its enable is low, so the gate changes no cycle's result. The gates take ``scan_en`` as test enable like every other clock gate, and the macro pins' lead is built at the gates' outputs.

Floorplan
---------

The outline is a 3:2 rectangle with its long edges west and east, sized for 50 % utilization and fixed at RTL freeze (see RTL freeze): a core of 155.628 um by 233.55 um (2,882 sites by 865 rows) in a die of 159.948 um by 239.922 um. The core's lower edge lies 3.24 um (12 rows) above the die's, so that the kit's track pattern fits every row, and the north margin takes the remaining 3.132 um.

The first layout had a core of 150.66 um by 225.99 um, sized from the first synthesis. The frozen core is 4.968 um wider and 7.56 um higher. The macros are placed by the same queries from the core's edges, and the widths of the bank channel (24.75 um), the west strip and the return-buffer gap (45.4 um) are kept, because what they hold did not change: the bank controller, the drain datapath and the bank inputs' hold buffers in the channel, the call-site capture registers beside the 668 west pins, and ``core_clk`` with the logic of the middle sites between the return buffers. In the first layout the centre and the channel were placed at about the same density (45 % and 47 % of their strips, counting the height of the core), so the channel needs no more room than before. The extra width, 4.968 um, goes to the east strip (20.1 um), which holds the host FIFO ends beside the 264 east pins, and the bank columns keep the places of the first layout. The M9 straps stand at fixed places from the core's west edge, a VDD strap every 10.752 um and a VSS strap midway, so the columns' places decide where the rows of the bank channel end against the straps. A first layout on the frozen outline gave the width to the centre, which moved both columns 3.456 um east. The channel's rows then ended 5.5 um from the nearest VDD strap, with the roots of the ``core_clk`` tree at their ends, and the static drop rose from 1.96 % to 2.97 % of the 3 % limit. With the columns at their first places the drop is 2.09 % (run record Layout on the frozen outline). The centre keeps its first width of 53.85 um, at which the tracker, packer and scatter were placed at 45 % density. The bank rows stay anchored 2 um below the core's north edge, within the snap of the 2.16 um macro grid, so the extra height goes to the band between the context macros and the lowest bank row (36.7 um, 8.64 um more). That band carries the return path from the context macros and the ``s_axis_ret_`` pins in the south-east to the return buffers in the west strip.

The dut logic and the two return buffers sit in a west strip, mirrored so that their pins face east toward the core logic. The tracker, packer and scatter fill the centre. The eight banks stand in the east half in two columns of four (the west column's edge lies 0.49 um west of the centre line), the west column mirrored and the east column upright, so that both columns face a shared channel that holds the bank controller and the drain datapath. The host FIFOs and stream registers sit on the east edge, and the two context macros in the south-east beside the return stream pins.

.. list-table::
   :header-rows: 1

   * - side
     - ports
     - pins
   * - west
     - ``cs0_`` to ``cs3_``, ``rp0_`` to ``rp3_``, ``dut_clk``, ``dut_rst_n``, ``core_clk`` (mid-height), ``core_rst_n``
     - 668
   * - east
     - ``m_axis_call_``, ``s_axis_ret_``, ``host_clk``, ``host_rst_n``
     - 264
   * - south
     - ``apb_``, ``stop_req``, ``stop_ack``, ``apb_clk``, ``apb_rst_n``
     - 92
   * - north
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, ``scan_clk``
     - 35

Signals route on M1 to M7. Every third M7 track is blocked over the whole block for the top level's buses. M8 and M9 carry only the power mesh, joined to the M1 and M2 rails by via stacks and to the macros' M4 supply pins by M5 straps inside each macro's footprint. Static IR drop is held to 3 % per rail, counting 2.0 mW per bank, 1.2 mW per context macro and 1.0 mW per return buffer (20.4 mW of macros in all). The kit gives M8 and M9 no resistance, so the flow's own drop analysis sets it from the extraction rules. In the chip the IR-drop limit is shared between this block and the top, since their drops add.

Test and clocks
---------------

Scan flops replace every flip-flop except the reset synchronizers. Sixteen chains are stitched after the clock tree, by leaf of the tree and by location, and balanced in length, and a lockup latch sits wherever a chain passes from one domain's tree to another's. Each ``scan_out`` is driven through an AND with ``scan_en`` and a buffer, so that it stands still in functional use. Clock gates take ``scan_en`` as test enable.

All four functional trees are built to one insertion target of about 250 ps at TT, which must stay within the 350 ps limit at SS. Skew is held to 80 ps within each of the core, host and dut domains. In capture mode the latency starts at the ``scan_clk`` pin, and the four ``scan_clk`` branches to the muxes differ by up to 230 um of wire. Those branches are balanced with delay in the test path alone, in a clock run of its own for capture mode, so that the former crossings meet hold with few buffers while functional insertion is unchanged.

Spare cells
-----------

The block is laid out ready for a metal-only fix after tape-out. Spare cells stand in clusters over the whole standard-cell area, placed and fixed before global placement, so that the clock trees, timing repair and routing are made with them in place. A fix connects spare and tie cells by changing metal and vias alone (Integration notes, section ECO readiness).

Each cluster holds the cells below, on two rows, 4.374 um wide: the tie and logic cells on the lower row and the three flops on the upper. The logic kinds are those that a small fix needs and that synthesis uses most, in the drive that the netlist uses most (x1). The buffer is BUFx3, the drive that placement repair chooses most often. There is a flop of every kind in the netlist: the scan flop that every register becomes, the flop with asynchronous set and reset of the reset synchronizers, and the plain flop that synthesis maps registers to before the scan swap, for a register that a fix keeps off the chains.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - count
   * - tie low
     - TIELOx1
     - 2
   * - tie high
     - TIEHIx1
     - 1
   * - two-input NAND
     - NAND2x1
     - 2
   * - two-input NOR
     - NOR2x1
     - 2
   * - inverter
     - INVx1
     - 2
   * - AND-OR-invert
     - AOI21x1, AOI22x1
     - 1 each
   * - OR-AND-invert
     - OAI21x1, OAI22x1
     - 1 each
   * - buffer
     - BUFx3
     - 1
   * - scan flop
     - SDFHx1
     - 1
   * - flop
     - DFFHQNx1
     - 1
   * - flop with asynchronous set and reset
     - DFFASRHQNx1
     - 1

Every spare input is tied within its cluster: the logic cells alternate between the two tie-low cells, the flops' clock, data, scan-enable and scan inputs are tied low, and their reset and set inputs high, so that no spare toggles or joins a scan chain or a clock tree. Outputs stay open. Spares and their tie nets are marked dont_touch, so that repair neither resizes nor uses them. Each cell is named ``spare_REGION_yHHH_KIND_N``, where REGION is the strip that holds the cluster (below), HHH the cluster's lower edge in whole microns from the die's south edge, KIND the first column of the table (``tielo``, ``tiehi``, ``nand2``, ``nor2``, ``inv``, ``aoi21``, ``oai21``, ``aoi22``, ``oai22``, ``buffer``, ``scanflop``, ``flop``, ``resetflop``) and N the index within the cluster. The tie nets are ``spare_REGION_yHHH_low0``, ``_low1`` and ``_high``.

Spacing
~~~~~~~

A fix may add an eighth of the ``core_clk`` period, 117.6 ps, to a path at SS. The detour to a spare at a Manhattan distance D and back costs the extra load on the tapped driver (taken as a NAND2x1), two unbuffered wires of length D on the flow's signal wire values, and the spare's own delay into a scan flop's data pin. The distance at which this reaches 117.6 ps is the spare's reach (``make spare-reach``, from the slow Liberty). The slowest kind, NAND2x1, reaches 26.2 um, with its output transition at 97 ps, well within the 320 ps limit.

.. list-table::
   :header-rows: 1

   * - spare
     - reach (um)
   * - NAND2x1
     - 26.2
   * - OAI22x1
     - 26.4
   * - AOI22x1
     - 26.5
   * - OAI21x1
     - 27.0
   * - AOI21x1
     - 27.5
   * - NOR2x1
     - 28.8
   * - INVx1
     - 28.9
   * - BUFx3
     - 35.3

Every point of the standard-cell area must therefore lie within 25 um, measured as Manhattan distance to the centre of a complete cluster. The macro columns divide the core into seven strips: the west strip by the call-site and return ports, the return-buffer column, the centre, the band below the west bank column, the bank channel, the band below the east bank column and the east strip by the host streams. Each strip holds columns of clusters no more than 13 um from any point of the strip (two columns in the centre, one elsewhere), on 11 rows 21.23 um apart. A cluster whose row falls in a macro halo moves to the nearer end of that macro, within half a row pitch, or is left out, and no spare stands in a halo.

This gives 64 clusters (west strip 10, return-buffer column 8, centre 20, bands below the banks 3 each, bank channel 10, east strip 10), 1,088 cells and 141.8 um2, 1.2 % of the standard-cell area of release 1.1, which raises utilization by 0.4 points. The farthest point of the standard-cell area lies 24.5 um from a complete cluster, in the centre. The spare check (``make check-spares``) holds the layout to these rules and fails on a strip whose farthest point exceeds 25 um, a region among the west strip, the bank channel and the east strip without a cluster, an incomplete cluster, a floating or wrongly tied spare input, a connected spare output, a spare on a chain or a clock tree, and a spare that was moved or resized after placement.

Spacing of the 1.2 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the grade's ``core_clk`` period of 833.3 ps an eighth is 104.2 ps, and the reach of each spare shrinks
(``make spare-reach`` with ``CORE_PERIOD_PS`` = 833.3, from the slow Liberty):

.. list-table::
   :header-rows: 1

   * - spare
     - reach (um)
   * - NAND2x1
     - 22.2
   * - OAI22x1
     - 22.3
   * - AOI22x1
     - 22.4
   * - OAI21x1
     - 23.0
   * - AOI21x1
     - 23.4
   * - NOR2x1
     - 24.8
   * - INVx1
     - 25.1
   * - BUFx3
     - 29.4

The spacing above leaves the farthest point 24.5 um from a cluster, beyond the 22.2 um of NAND2x1, so the
grade keeps every rule of this section but two: every point must lie within 22 um of a complete cluster,
and the clusters stand on 13 rows 17.97 um apart (``spare_row_pitch`` 17.5 in ``flow/settings_1200.tcl``)
in place of 11. A trial placement of the clusters on the grade's floorplan with pitches of 22, 21, 20,
19.5, 19 and 18 um either left the centre strip's farthest point above 22 um or, with three columns in the
centre, found no free place for a cluster there. 17.5 um, the widest pitch tried that meets 22 um (17 um gives the same rows, 16 um 90 clusters), gives 84 clusters (west strip 13, return-buffer
column 11, centre 26, bands below the banks 4 each, bank channel 13, east strip 13), 1,428 cells and
186.2 um2, with the farthest point 21.8 um from a cluster, in the centre. The cluster mix, the names, the
ties and the revision byte are as above; release 1.2 keeps its 64 clusters.

Revision byte
~~~~~~~~~~~~~

The revision in the low byte of ID (0x01) reaches the read mux on eight nets of its own, ``revision_0`` to ``revision_7``. Each is driven by the tie cell of one ``cme_tie`` instance, which synthesis keeps, and the cell's twin of the opposite value stands fixed on the next site with its output open. A metal-only change sets any revision by moving a bit's net from its tie cell to the twin. The spare check holds the eight pairs to the revision that the build gives.

Compact derivative
------------------

Release 3.0 is the grade's design on a die 20 % smaller than the outline fixed at RTL freeze, for a tighter
chip floorplan. RTL, macros, constraints and limits are the grade's, without the outline goal of RTL
freeze. The die is 142.992 um by 214.488 um (30,670 um2, 80 % of 38,375 um2 is 30,700), a 3:2 rectangle with
the long edges west and east, so that every interface keeps its side and the 668 west pins keep a pitch of
about 0.3 um. The core is 138.672 um by 208.44 um (2,568 sites by 772 rows) with the margins of the frozen
outline, and release 2.1's 18,300 um2 of cells, taps and macros fill 63 % of it.

The data flow that placed the units is unchanged: the call sites and return ports enter on the west edge,
the packer writes the banks, the drain reads them toward ``m_axis_call_`` on the east edge, and the scatter
takes returns from ``s_axis_ret_`` in the south-east through the context macros to the return buffers in
the west strip. The macros therefore keep their sides. The banks stand in two columns of four beside the
outbound path, facing a shared channel. The context macros stand below the bank columns, where release
2.1's scatter and tracker cells placed themselves (their centroids at 80 um and 69 um east, 87 um and 70 um
north). The return buffers stand in the west strip by the return ports, facing east. Every macro's pins
face the logic that reads them.

The strips between the macro columns are sized from release 2.1's placed standard-cell area over the
core's height, not scaled from the frozen outline:

.. list-table::
   :header-rows: 1

   * - strip
     - release 2.1 cells (um2)
     - width on release 2.1 (um)
     - width on release 3.0 (um)
     - density on release 3.0
   * - west strip, call-site and return-port registers
     - 1,328
     - 15.12
     - 11.66
     - 55 %
   * - centre, tracker, packer, scatter
     - 5,153
     - 53.85
     - 43.48
     - 57 %
   * - bank channel, bank controller, drain and bank input hold buffers
     - 2,183
     - 24.75
     - 21.30
     - 49 %
   * - east strip, host FIFOs and stream registers
     - 1,891
     - 20.11
     - 20.43
     - 44 %

The bank channel keeps most of its width, because 282 bank pins face into each 43.2 um of its height and
its bank input hold buffers stand there. The macro origins stay on the 1.728 um grid of the frozen outline.
The tap columns of every row stand at x = 77.004 um, and a column of banks whose middle fell within 3 um of
them left no place for the spare cluster of the band below it, so the west column stands at x = 65.664 um,
clear of them (``flow/settings_compact.tcl``). Each M9 strap reaches the rails by a single via column at its
centre, and a row that starts under that column leaves its M2 rail a stub: with the east column at
x = 105.408 um the rows east of it began 0.02 um from a VSS strap's centre, and the router left 375
end-of-line and minimum-area faults on those rails (run 1). The east column therefore stands at
x = 103.68 um, and every macro's halo edge lies at least 0.5 um from a strap centre. The band between the context macros and the lowest bank row
is 8.6 um high, against 36.7 um on the frozen outline; the return path from the context macros to the west
strip crosses the centre above it, and the global route of the first layout kept every gcell edge within
its free tracks.

The supply grid keeps its pitches. The same 45.5 mW now flows through 80 % of the area, so the drop of
release 2.1 (1.27 % on VDD and 1.82 % on VSS) scales to about 1.6 % and 2.3 %, under the 3 % limit; the
sign-off's drop analysis of release 3.0 gives the figure. Taps, the revision tie cells, every third M7 track
for the top and the 16 scan chains are built by the same scripts from the new outline, the chains stitched
by location after the first placement. The spare clusters are laid out again on the grade's rules (every
point within 22 um of a complete cluster, rows 17.5 um apart): 68 clusters of 17 cells (1,156 cells), the
farthest point 19.7 um from a cluster, in the bank channel.

Sign-off
--------

The sign-off command judges ``cme_engine`` against the specification's limits. The project's own scripts measure what it does not: utilization, skew and insertion delay per domain, the hold-buffer area share (8 % of standard-cell area at most), the SLVT share (25 % of cells at most), the M7 track reservation, pin sides and macro orientation, the scan-shift flush of every chain, the four-state reset check, and the hold slack per corner and mode. The ordering and clock-stop protocol is model-checked before the tracker's RTL is written (Protocol models).

RTL freeze
----------

The RTL is frozen from commit c0aa91c. Its last change held ``rpN_error`` and ``m_axis_call_tlast`` low while their valid is low, after the four-state reset check had found both unknown after reset. From the freeze on, an RTL change needs a reason from a report, a review or a failing test, and is recorded in ``runs/``.

One change was made after the freeze. The revision byte of ID was constant logic that synthesis folded into the read mux, so a metal-only fix could not set a new revision. Each revision bit now has a tie cell of its own with an opposite-value twin beside it (section Spare cells, and run record RTL change after freeze: revision tie cells).

At the freeze the first full pass gives these areas (sign-off run of commit ff7b905): 11,160.7 um2 of standard cells with scan, clock trees, repair and hold buffers (taps, fillers and decaps aside), 185.7 um2 of taps and 6,808.4 um2 of macros, 18,154.8 um2 in all, in a core of 150.66 um by 225.99 um (34,047.7 um2, 53.3 % used). At 50 % utilization the core is 155.628 um by 233.55 um (2,882 sites by 865 rows, 49.9 %) and the die, with the same west and east margins and the 3:2 outline, 159.948 um by 239.922 um, with its long edges west and east. The block is laid out on this outline from then on (run record Layout on the frozen outline).
