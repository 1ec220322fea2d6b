Release 3.1: release 3.0 with the RTL mends
===========================================

Release 3.1 is release 3.0's part, the compact derivative of the 1.2 GHz grade on a die of 142.992 um by
214.488 um, built from the mended RTL (run record RTL change after freeze: faults seen at the ports of
release 3.0). The floorplan settings, macros, pins, supply grid, reserved M7 tracks, spare clusters,
constraints and limits are release 3.0's, and the layout was made anew by the same flow. Its configuration
is ``signoff/cme_engine_3_1.toml``, which includes the same locked limits. The die, the pin section and the
supply nets of its ``final.def`` are equal to release 3.0's, and the twelve macros lie where they did.

.. image:: ../doc/layout_3_1.png
   :alt: floorplan of the routed layout of release 3.1

Runs
----

Synthesis gave 48,314 cells, 18,956 of them registers (release 3.0: 48,612). The epoch register lost its
reset, and the two new synchronizers and the settle counter of the dut-side counts add a few flops.

Run 1 took the flow from synthesis to the GDS in about 20 minutes with the coupling guard list of releases 2.1 and 3.0: the
router ended with 0 violations, and the global route, measured by ``make congestion-map``, has M3 as its
busiest layer at 35.6 % mean use, with 12 gcells over 100 % in M3, M6 and M7 and none on a blocked edge
(doc/congestion_3_1.png). ``signoff run signoff/cme_engine_3_1.toml --only crossings,parasitics,slack,structure``
on run 1 (run ``pre_3_1``) passed, with setup +42.2 ps and hold +8.9 ps.

The coupling estimate on every hold end of run 1 (``make coupling-hold`` on that run's extraction) found 45
ends whose estimated coupling delta exceeds their hold slack, the worst ``u_bank_ctrl.first_last_q/SI`` in
shift (27.8 ps of slack, 43.1 ps of delta). Ten of the 45 are data inputs of two macros. ``make
coupling-guard`` wrote them into ``flow/coupling_guard.tcl``, which replaced release 2.1's list of three ends,
and the ECO stage was given a rule for a macro with two clocks: a guarded input of the return buffers takes
the clock of its own first letter (``wclk`` for the write pins, ``rclk`` for the read pins). Run 2 repeated
the ECO stage and the stages after it on run 1's routed database: the ECO stage inserted 115 hold buffers, and
the flow's timer gave +34.4 ps setup and +9.4 ps hold on the final database.

Sign-off
--------

``make signoff RECORD=1`` on commit 9476f58 (run ``signoff_3_1``) passed 28 checks and failed one: the fault
check could not apply ``review_s5_packet_reset``, whose context in ``cme_host_if`` had changed with the
mends. The patch was rebased on the mended file, and ``signoff run signoff/cme_engine_3_1.toml`` on commit
e0a63b5 (run ``signoff_3_1b``) ended as follows::

    PASS  slack        69 of 69 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       1 of 1 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS cme_engine_3_1: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The gate-level runs from three random starts and from all ones pass with the epoch register free at
power-on. ``make signoff-own`` ran after the first run and passed every check but the reset check of the
netlist, whose recipe read the simulator's options from a netlist copy that it had not yet made, so it found
no epoch flops and stopped. The copy became a prerequisite of its own, and the check then passed on the same
``final.v``. The coupling estimate on every hold end of each mode, from run ``signoff_3_1``'s extraction,
finds no end short: the least margin is 0.16 ps, at ``u_tracker.g_thread[17].g_entry[1].stored[8]/SI`` in
shift, and the largest delta 55.8 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0 (run ``signoff_3_0``)
     - release 3.1 (runs ``signoff_3_1`` and ``signoff_3_1b``)
   * - cells after synthesis
     - 48,612
     - 48,302
   * - setup, hold (ps)
     - +41.7, +10.4
     - +42.2, +8.9
   * - workload power (mW)
     - 46.14
     - 46.54
   * - static IR drop, VDD and VSS
     - 2.36 %, 1.22 %
     - 1.85 %, 1.52 %
   * - utilization
     - 62.99 %
     - 63.17 %
   * - hold buffers
     - 3,152 (2.29 %)
     - 3,263 (2.38 %)
   * - SLVT cells
     - 4.69 %
     - 4.70 %
   * - wire length (um)
     - 550,190
     - 554,272
   * - skew of core, host and dut at SS (ps)
     - 43.0, 24.1, 18.7
     - 23.3, 18.2, 17.4
   * - macro lead, least at SS and FF (ps)
     - 8.7, 8.2
     - 25.2, 17.0
   * - hold ends short of their coupling estimate
     - 186, by up to 16.29 ps
     - none, least margin 0.16 ps
   * - default mutant draw
     - 27 of 30
     - 26 of 30

Release run
-----------

A clean clone of commit 4dd8bef, placed beside the locked limits, built ``make synth layout views`` from its
own files. Its floorplan, place, clock-tree, route, ECO and final DEFs are equal to the archived ones, and its
``final.def`` to the committed SHA-256 0faba996.... ``signoff run signoff/cme_engine_3_1.toml --release`` in
that clone (run ``release_3_1``) ended::

    PASS  lock         2 of 2 items passed
    PASS  faults       11 of 11 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS cme_engine_3_1: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Not done
--------

``make signoff-own`` in the clean clone, ``make handoff``, seeded DRC draws and the idle power run were not
run for release 3.1. Its power is 0.40 mW above release 3.0's and
1.06 mW above release 2.1's. ``make power-breakdown POWER_RELEASE=3.1`` puts 0.44 mW more in the clock buffers
and muxes than release 3.0's (7.13 mW for 1,050 cells against 6.69 mW for 992), while the hold buffers and
clock gates take 0.12 mW less (runs/power_3_1_groups.csv); why the tree builder places more buffers was not
traced. The macro clock lead at FF and the DRC window
coverage stay short of their marks (``signoff/pending``).
