Netlist simulations
===================

Two short simulations check what the bench does not reach: that every scan chain of a netlist shifts, and
that the control outputs come out of reset with known values when the engine starts from an unknown state.
Both run in the four-state simulator named in Tools, from the make fragment ``mk/sims.mk``, and both start
with every register, latch and memory word at X.

Cell models
-----------

Netlists are simulated with the kit's Verilog models of the ASAP7 cells and the project's own models of
the three SRAM macros. The kit models only the RVT cells, while the netlists also use LVT and SLVT cells of
the same function, so ``scripts/cell_models.py`` writes each model under all three names into
``build/sims/cells.v`` before a run. The copy is made at run time and is not kept in the repository. The
models' specify blocks carry zero delays and are turned off, so every run is a zero-delay simulation. The
RTL also instantiates kit cells (the reset bypass, the clock gates) and takes the same models.

Scan chains
-----------

Every flip-flop outside the reset synchronizers is a scan flop with an inverted output ``QN``, and each
chain runs from ``scan_in[i]`` to ``scan_out[i]`` with every stage's ``QN`` on the next stage's ``SI``, so
each flop inverts. A lockup latch ``DLLx1``, transparent while its clock is low, sits where a chain passes
from one clock tree to another. Buffers and inverters may sit on chain nets.

``scripts/scan_chains.py`` reads a netlist and follows each chain backwards from its ``scan_out`` pin,
through buffers, inverters and lockup latches, to its ``scan_in`` pin. For every flop and latch it also
follows the clock pin back through buffers, inverters and clock gates to the first other cell, the clock
mux of its domain, which names the flop's clock tree. The trace fails when

* a chain passes through any other cell, loops, or begins at another chain's ``scan_in``,
* a scan flop is on no chain or on two,
* a lockup latch is on no chain,
* the clock tree changes between two flops of a chain with no lockup latch between them,
* a lockup latch is clocked from another tree than the flop before it.

From the stages it works out each chain's shift latency in ``scan_clk`` cycles and its polarity, the parity
of flops and inverters. A latch adds no cycle, since it passes its bit at the falling edge, before the next
rising edge. A flop on the falling edge (``SDFL``) would take the next falling edge, and none is used. The
table of latency and polarity is the only input that the flush takes from the trace.

Flush
-----

The flush holds the engine in shift mode and shifts a pattern through all 16 chains at once.

.. list-table::
   :header-rows: 1

   * - port
     - value in shift mode
   * - ``test_mode``, ``scan_en``
     - 1, so that every clock mux selects ``scan_clk`` and the reset synchronizers are bypassed
   * - ``core_rst_n``, ``host_rst_n``, ``dut_rst_n``, ``apb_rst_n``
     - 1
   * - ``core_clk``, ``host_clk``, ``dut_clk``, ``apb_clk``
     - 0
   * - ``scan_clk``
     - 10 ns period, rising 3 ns and falling 8 ns into each cycle
   * - ``scan_in``
     - changed at the start of each cycle
   * - every other input
     - 0

Each chain gets its own pattern: eight zeros, eight ones, a single one after gaps of one to eight zeros, a
single zero after gaps of one to eight ones, then random bits from the bench's own generator, seeded by
``+seed`` and the chain's number. The pattern is 256 bits longer than the longest chain, and the clock runs
for the pattern and one chain length more. At the start of each cycle every ``scan_out`` bit is compared
with the pattern bit that went in one latency earlier, inverted when the chain inverts. A bit that is X or Z
fails. The run passes when every chain has had its whole pattern compared without a difference.

Reset check
-----------

The reset check starts with every input at X for 2.13 ns while the four functional clocks run at their
periods of the Engine interface specification. It then asserts all four resets together, sets every other
input to its idle value and holds the resets for 20 ns, the minimum that the specification's Clocks and
resets section allows, before it releases them at one instant. ``+reset_ns`` changes the hold time. Halfway
through the 2 us after the release it writes ATTR_RESULT, offers one 0-word result call on call site 0,
takes its packet and answers it, so that the payload flags are also seen with their valid high.

The control outputs are sampled at both edges of every functional clock.

.. list-table::
   :header-rows: 1

   * - outputs
     - during the reset, from 50 ps after assertion
     - for 2 us after release
   * - ``csN_ready``, ``rpN_valid``, ``m_axis_call_tvalid``, ``s_axis_ret_tready``, ``apb_pready``
     - 0 or 1
     - 0 or 1
   * - ``apb_pslverr``, ``stop_req``, ``rpN_error``, ``m_axis_call_tlast``
     - not sampled
     - 0 or 1

``rpN_error`` and ``m_axis_call_tlast`` come from the return buffers and the outbound register, which
have no reset. In the first form of the check they were X until the first result or packet passed, which
failed the check on the RTL and on the routed netlist alike. Both outputs are now held low while their
valid is low (``cme_return_port`` and ``cme_host_if``), and the check holds every control output to 0 or 1
at every sample. The log still counts the samples of these two with their valid high and low. The run also fails when the call does not complete.

Failing cases
-------------

Each check has a bad input that is made at run time from a recipe under ``tests/cases``, and a target that
passes only when the check fails on it for the expected reason.

.. list-table::
   :header-rows: 1

   * - target
     - recipe
     - bad input
     - expected failure
   * - ``reset-check-fails``
     - ``sims_reset_pslverr.sed``
     - a copy of ``rtl/cme_apb_regs.sv`` whose ``apb_pslverr`` register has lost its reset
     - ``apb_pslverr`` is X after the release
   * - ``scan-flush-fails``
     - ``sims_scan_si_moved.txt``
     - a copy of the netlist with the ``SI`` pin of flop 600 of chain 3 moved to the ``QN`` net of flop 200
       of chain 5
     - the trace finds chain 3 beginning at ``scan_in[5]``, and the flush, with the table of the good
       netlist, finds chain 3 wrong and every other chain right
   * - ``scan-flush-fails``
     - ``sims_scan_no_lockup.txt``
     - a copy of the netlist with the first lockup latch of chain 10 bypassed
     - the trace finds no lockup latch between the two clock trees

The flush passes on the copy without the lockup latch, since a zero-delay run has no hold race. Only the
trace guards the latches.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make reset-check``
     - the reset check on the RTL of ``design.json``
   * - ``make reset-check-netlist``
     - the reset check on a copy of ``RESET_NETLIST``, by default ``build/flow/place.v``
   * - ``make scan-chains``
     - the trace of a copy of ``SCAN_NETLIST``, by default ``build/flow/final.v``
   * - ``make scan-flush``
     - the trace, then the flush of the same copy with ``SCAN_SEED`` (1)
   * - ``make reset-check-fails``, ``make scan-flush-fails``
     - the failing cases above

A run passes only when the simulator exits with 0 and its log ends in ``RESET CHECK PASS`` or
``SCAN FLUSH PASS``. Logs, the chain table and the list of stages stay in ``build/sims``.

Results
-------

The runs below are on the routed netlist ``final.v`` of the flow, with clock trees, the buffers that the
flow added on chain nets, and filler and tap cells, and on the RTL of ``design.json``. Times are wall clock
with 4 threads, on a machine shared with other work. A simulation's time is that of the simulator, as its
log gives it, and a target's time is that of the whole target.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - ``make scan-chains`` with ``SCAN_NETLIST`` the routed netlist
     - 16 chains of 1,182 or 1,183 flops, 18,926 flops in all, every scan flop on one chain, 3 lockup
       latches at the 3 changes of clock tree, each clocked from the tree before it, 22 reset synchronizer
       flops outside the chains
     - 3.7 s
   * - ``make scan-flush``, seeds 1, 2 and 3, same netlist
     - pass, 1,439 bits compared on each chain over 2,623 cycles
     - 1.5 to 2.0 s, 7.6 s with the trace
   * - ``make scan-flush-fails``, same netlist
     - the trace failed on both copies and the flush on the moved pin, 729 of 1,439 bits wrong on chain 3
     - 29 s, with the trace of the good netlist
   * - ``make reset-check``
     - pass, 8,321 samples of 18 outputs, call sent and result taken
     - 0.2 to 0.3 s
   * - ``make reset-check-netlist`` with ``RESET_NETLIST`` the routed netlist
     - pass, the same samples and values as the RTL
     - 1.4 s
   * - ``make reset-check-fails``
     - ``apb_pslverr`` X from the release, the check failed as it must
     - 0.5 s

The chains of the routed netlist, from the same trace run. No chain net passes an inverter, so the polarity
follows from the number of flops.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - buffers on chain nets
     - lockup latches
     - polarity
   * - 0, 8
     - 1,182
     - 54 and 37
     - 0
     - not inverting
   * - 1 to 7, 9, 11 to 14
     - 1,183
     - 26 to 128
     - 0
     - inverting
   * - 10
     - 1,183
     - 29
     - 2
     - inverting
   * - 15
     - 1,183
     - 23
     - 1
     - inverting

Before routing, the same targets passed on the stitched placed netlist ``stitch.v`` and on the netlist after
clock tree synthesis ``cts.v`` of the same flow run, and on an earlier version of each, and their failing
cases failed as they must. All had the same 16 chains of the same lengths. The earlier versions had up to 32
inverters on chain nets, an even number on each chain, so the flush also ran on chains with inverters.
The clock trees of ``cts.v`` and ``final.v`` did not upset the zero-delay flush, so a flop behind a deeper
tree still takes the bit of the flop before it.

Not run
-------

* Any timed run, with the routed netlist's parasitics or otherwise. With zero delays the flush shows the
  connection and polarity of every chain, not hold times on chain nets or the timing of the lockup latches.
* ``SDFL`` flops, since the netlist has none. Their handling in the latency is written but untried.
* A random start state in place of X.
* The flush and the reset check in Verilator, which was not needed since the simulator ran both netlists.
