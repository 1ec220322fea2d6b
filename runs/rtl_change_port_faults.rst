RTL change after freeze: faults seen at the ports of release 3.0
=================================================================

This is the fourth change to the frozen RTL, and the RTL of release 3.1. Release 3.0's block was driven
through its ports alone and checked against the Engine interface, and seven faults of the RTL were reported
with their cases. Three gave the host or the emulated design wrong data with no error. Each was mended at
its cause, and each has a case in the testbench that fails on release 3.0's RTL (commit c42238b) and passes
on the mended RTL. No port, register address or ID value changed (ID still reads 0x434D4502). The epoch
rule changed, and the Engine interface, the specification and the reference model state the new rule.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend
   * - A dut reset that cut a call left its first word in the packer, and the site's next call was sent
       with it (words of a lost call sent as another call's)
     - ``cme_packer``: the abandon after a dut reset ended as soon as no site had a call open, while a lane
       of the entry register could still be pending behind a stalled header and hold the first word of a
       cut call. Taken later, that lane opened a call that the dut side had forgotten.
     - The abandon lasts while any lane of the entry register is pending, so such a lane opens a call that
       is then abandoned before the next entry is taken.
   * - After an APB or dut reset while ``dut_clk`` was stopped, the attribute copy completed against a
       stale acknowledge; STATUS bit 0 read 0 with the old table in force, and a later write was never
       copied
     - ``cme_apb_regs``: the APB end of the toggle handshake left reset on ``apb_clk`` and started a copy at
       once, while the dut end resets only on ``dut_clk`` edges and kept its old acknowledge over the stop.
     - The APB end stays in reset until it has seen the dut end's reset released, through a new two-flop
       ``apb_clk`` synchronizer of that reset (``u_attr_far_sync``). The acknowledge it then waits for can
       only come from a dut end that has been reset, so the qualified crossing of ``attr_transfer`` still
       rests on the copy waiting for ``dut_clk``.
   * - After a reset of all four domains, answers to calls sent before it were taken as results of new calls
     - ``cme_scatter``: the epoch was cleared by the power-on term (all four resets asserted), and the tags
       restart with it, so new calls carried the epoch and tags of the old ones.
     - The epoch moves to ``cme_epoch`` and has no reset. It steps as before, and its value after power-on
       is free. The simulations start it two-state from a drawn value, as silicon does.
   * - ``rpN_error`` and ``m_axis_call_tlast`` stayed high when a reset forced their valid low
     - ``cme_return_port`` and ``cme_host_if`` gated the flags by the registered valid, not by the valid
       after its reset gating.
     - Each flag is gated by its port's valid.
   * - After a power-on with ``dut_clk`` idle through the resets, CALLS_DROPPED and STOPS read random counts
     - ``cme_apb_regs``: the dut-side event counts take their reset from ``dut_clk`` edges, so the APB end
       took their power-up state as its base, and their clearing at the first edges as events.
     - The dut-side counts add nothing until the APB end has seen their power-on reset released (a new
       two-flop ``apb_clk`` synchronizer, ``u_dut_counts_sync``) and three cycles more.
   * - A host reset released just before a core reset let the host link come up before the host end's
       deferred reset (RTL assertion ``run_without_far_reset``; the ports stayed right)
     - ``cme_host_if``: the host reset cleared ``owed``, so the far flag took ``call_hold`` = 0 for one
       cycle at the first edge after the host reset while the core reset was still asserted there.
     - A core reset still asserted during a host reset is owed from the last edge of that reset.
   * - The RTL assertion ``publish_one_step`` failed where nothing was wrong
     - ``cme_async_fifo``: a reset that ends while the write clock is stopped clears the published pointer
       at the first edge after the restart and releases the reset at the second, so the assertion compared
       the cleared pointer with a stale sample.
     - The step is checked only after an edge that was out of reset. ``gray_one_step`` of
       ``cme_event_gray`` has the same form and was mended the same way.
