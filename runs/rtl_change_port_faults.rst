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

Tests
-----

Each case was first run on release 3.0's RTL (commit c42238b) in the sign-off's bench (Verilator,
``core_clk`` at 0.8333 ns), and the RTL assertions in ``make stop-rules`` (the four-state simulator at
0.9411 ns). The first failure of each:

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - on release 3.0's RTL
   * - cut call's first word
     - ``reset_dut``
     - ``call 461 data beat 1 is c8097ddf3eb2c83756016cdadf0a8a50, expected 180715cbf5b54067c8097ddf3eb2c837``
       (the low word is the cut call's first word), and the assertion ``header_closes_call`` of ``g_lane_check``
   * - attribute copy after a reset in a stop
     - ``reset_dut``, ``reset_apb``
     - ``register 008 read 00000008, expected 00000001`` and ``call 489 sent with blocking 1 result 1,
       accepted with 0 1`` (dut reset); ``register 008 read 0000000a, expected 00000003`` (APB reset)
   * - answers across a reset of all four domains
     - ``reset_host``
     - ``header epoch 1, expected 16 to 17``, the held answers taken by the new calls of the same tags
   * - flags under reset
     - ``reset_dut``, ``reset_core``, ``reset_host``
     - ``rp3_error is 1 while rp3_valid is 0`` and ``m_axis_call_tlast is 1 while m_axis_call_tvalid is 0``
   * - dut-side counts after a power-on with ``dut_clk`` idle
     - ``reset_apb``
     - ``register 020 read 000000f6, expected 00000000`` and ``register 034 read 00000036, expected 00000000``
   * - host link across a host reset inside a core reset
     - ``reset_core``
     - RTL assertion ``run_without_far_reset``, 9 failures in ``make stop-rules``; the ports stay right
   * - ``publish_one_step``
     - ``reset_dut``, ``reset_core``, ``reset_apb``
     - 4, 3 and 1 failures in ``make stop-rules``

On the mended RTL, ``signoff run signoff/cme_engine_3_1.toml --only design,bench`` passed the twelve runs
(19 of 19 items), and ``make stop-rules`` passed all twelve with no RTL assertion failure (2026-12-25). In
the four-state simulator the stalled-lane case of ``reset_dut`` first failed on the mended RTL as well, with
calls that had left the input queue before the dut reset taken as lost: the bench's quiet check fell between
two sends one answer apart. The case now waits until every call of its thread is sent. The default mutant
draw caught 26 of 30 and 20 of 20 in control logic (Verification plan, Mutants), and the coverage of lines
and branches stayed at 100 %.

The mends changed no port and no register address. They add two two-flop synchronizers and a two-bit
settle counter in ``cme_apb_regs`` and take the reset off the 32 epoch flops, and synthesis at 833.3 ps gave
48,302 cells (release 3.0: 48,612). The sign-off's crossing check lists the two synchronizers under their
own entry, with its reason.
