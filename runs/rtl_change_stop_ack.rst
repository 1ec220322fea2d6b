RTL change after freeze: stop_ack in STATUS
===========================================

Commit 183bd1e changes the frozen RTL for the second time. It is a functional change of the interface,
made so that release 1.2 can build it on the metal masks of release 1.1.

Reason
------

While a blocking call holds the design clock, STATUS showed ``stop_req`` (bit 1) but not ``stop_ack``. A
stop that never ends then looks the same to software whether the clock generator never acknowledged or the
host has not answered the call, and the two need different recovery. STATUS bit 3 now shows ``stop_ack``,
and the revision byte of ID becomes 0x02 (ID reads 0x434D4502), so that software can tell a part with the
bit from one without it.

Change
------

``cme_apb_regs`` takes ``stop_ack`` into a two-flop ``apb_clk`` synchronizer (``u_stop_ack_sync``, a
``cme_sync`` with the synchronous APB reset of the status synchronizer beside it) and returns the second
stage as STATUS bit 3. ``cme_engine`` passes the port to it. ``REVISION`` becomes 8'h02. The bit follows
``stop_ack`` within three ``apb_clk`` cycles, reset 0 (Engine interface, section APB registers).

The change was written in the form that spares in reach of the APB register cells can build. A
synchronizer with a synchronous reset is two flops, each behind a two-input gate on its D input. The read term is an AND-OR-invert gate and an inverter on the D input of the existing ``apb_prdata[3]`` register, with a NOR gate
that decodes the STATUS setup phase from two nets that already exist. Nothing else of the read mux moves.
The list that builds it on the release 1.1 layout is ``eco/stop_ack_status.txt``.

What else changed with it
-------------------------

- The reference model, the testbench (new stop tests with a late and a missing acknowledge, and a check of
  bit 3 on every STATUS read), the ID read (0x434D4502 by default) and a STATUS read that also runs on a
  netlist.
- The functional SDC's comment on the ``stop_ack`` bound, which now covers the ``apb_clk`` synchronizer
  too; its figure is unchanged. In shift and capture ``stop_ack`` is a tester input on ``scan_clk`` like
  every other input.
- The sign-off's crossing entry for ``stop_ack`` names the second synchronizer.
