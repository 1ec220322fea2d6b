Crossings of the placed design
==============================

The sign-off's crossing check ran on the placed DEF, in a copy of the configuration whose layout file was
``build/flow/place.def``. Its first run found 8,586 crossings with no entry. The entries now in
``signoff/cme_engine.toml`` name them: the Gray pointers of the four asynchronous FIFOs, the commit
pointers, the Gray event counts, the handshake toggles and the link flags as synchronizers; the FIFO words,
the error flags and the configuration data as qualified by those synchronizers; and ``stop_req`` and the
STATUS synchronizer as fed by the glitch-free gate of the two toggles.

Four synchronizers failed at first because logic of their own clock clears their second stage: the core
ends of the host and dut crossings stay in reset until the far end reports its own reset, and the host end
of the outbound FIFO waits for a started packet to finish. Their entries name those clears under
``gated_by``.

.. list-table::
   :header-rows: 1

   * - run
     - unlisted crossings
     - failing entries
   * - no entries but the resets and ``stop_ack``
     - 8,586
     - 0
   * - entries from the drafts
     - 2
     - 1 (four synchronizers with clears of their own clock)
   * - clears under ``gated_by``
     - 2
     - 0
   * - flush flag registered in the RTL and listed
     - 0
     - 0

The two crossings left are the bits of ``u_scatter.flush_state_q`` into ``u_apb_regs.u_status_sync``.
STATUS bit 2 is decoded from that two-bit state in the core domain and sent across without a register; the
step from SETTLE (01) to WALK (10) changes both bits, so the decode can fall for an instant and the APB side
can read a flush as finished while it is still under way. The RTL now holds the busy flag in a flop of
its own (``u_scatter.flush_busy``), which the synchronizer entry names, and the check passes: 13 of 13
items. Each run was ``signoff run --only crossings`` on the placed design, 2 to 3 minutes.
