Release 1.2
===========

Release 1.2 is the routed layout of release 1.1 (commit 1a1ca86) with one metal-only functional change:
STATUS bit 3 shows ``stop_ack`` through a two-flop ``apb_clk`` synchronizer, and the revision byte becomes
0x02, so ID reads 0x434D4502 (run record RTL change after freeze: stop_ack in STATUS). The change list
``eco/stop_ack_status.txt`` connects ten spare cells, the two revision twins and eleven nets of the base.
It adds, removes, moves and resizes no cell, and it alters the V1, M2, V2 and M3 masks alone.

Change
------

The list builds the RTL's ``u_stop_ack_sync`` and the STATUS read term from the spare kinds in reach. Each
edit carries a comment with the RTL line that it builds.

.. list-table::
   :header-rows: 1

   * - RTL
     - spares
     - nets of the base
   * - ``capture <= rst_n ? stop_ack : 0``
     - ``spare_centre1_y038_buffer_0``, ``spare_centre2_y038_inv_0``, ``spare_centre2_y038_nor2_0``,
       ``spare_centre2_y038_flop_0`` (DFFHQNx1)
     - ``net9545`` (``stop_ack`` behind its input and hold buffers), ``net4096`` (inverse of the APB
       register file's reset), ``clknet_leaf_21__23150_``
   * - ``settle <= rst_n ? capture : 0``
     - ``spare_centre2_y038_nor2_1``, ``spare_centre2_y038_scanflop_0`` (SDFHx1, scan enable and input
       left on their tie net)
     - ``net4096``, ``clknet_leaf_21__23150_``
   * - STATUS ``read_value[3] = stop_ack_seen``, loaded into ``apb_prdata[3]``
     - ``spare_centre2_y015_nand2_0``, ``_nor2_0``, ``_aoi21_0``, ``_inv_0``
     - ``_23141_`` (``select_status``), ``_23018_`` (setup phase out of reset), ``_23177_`` (old D of
       ``apb_prdata[3]``)
   * - ``REVISION = 8'h02``
     - ``revision_twin_0``, ``revision_twin_1``
     - ``revision_0``, ``revision_1``

The flops hold their registers as the RTL does (D = ``stop_ack & rst_n``, then ``capture & rst_n``, each
a NOR of inverted inputs), and give their inverse on QN. They take their reset as the other APB
synchronizers do, through D from the APB register file's synchronized reset, here in its inverted copy
``net4096``. The new D of ``apb_prdata[3]`` ors the status term into its old D, since that register holds
its RTL value.

The flops are clocked by ``clknet_leaf_21__23150_``, a leaf of the ``apb_clk`` tree. It is the leaf
nearest the cluster that release 1.1 routes on M1 to M3 alone, so rerouting it keeps to the change's
layers, and the one with the fewest sinks (13, now 15), so that the two new sinks and about 20 um of wire
move the arrival at its other registers least.

Runs that decided the list
--------------------------

Four lists were routed by the metal-only ECO stage on the base, each on four threads, before the one that
was kept. Their figures are those of the stage's own timing (``timing.rpt``) and of ``make eco-masks``.

.. list-table::
   :header-rows: 1

   * - list
     - finding
     - what followed
   * - synchronizer and read term in ``spare_centre2_y015``, ``stop_ack`` from its input buffer
     - hold -13.1 ps at FF in shift and capture on ``stop_ack`` into the first stage: the tester drives
       the pin at the mean ``scan_clk`` arrival, and the APB leaf reaches the flop 31 ps later
     - three spare buffers on the ``stop_ack`` path
   * - the same with three buffers
     - routed clean, hold as in the base (17.5 ps worst at FF); the sign-off's ``equiv`` failed at
       ``u_apb_regs.apb_prdata[3]``: the read term assumed that the register holds its inverse, and cleared
       the term in where it must or it in
     - the read term's AOI21 and inverter swapped in order
   * - the same, read term mended
     - ``equiv``, ``rtl``, ``frozen``, ``crossings``, ``lvs``, ``slack``, ``electrical``, ``routing``,
       ``drc``, ``power`` and ``ir`` passed, but 12 masks changed (V1 to M7): the touched nets of the
       base (the ``stop_ack`` input net, the reset copy, the decode nets, the clock leaf and a spare tie net)
       had wire up to M7, which rerouting on M2 and M3 removed. Keeping the wire of nets that only gain pins
       was tried in the stage; the router routed them anew all the same, and 12 masks changed.
     - every touched net taken from those that release 1.1 routes on M1 to M3 alone: ``stop_ack`` behind
       its hold buffer, the inverted reset, ``select_status`` and the load in their positive form, and a
       clock leaf; the synchronizer moved to ``spare_centre2_y038``, whose tie nets are on M1 to M3
   * - that list without a buffer on ``stop_ack``
     - routed clean, hold 17.5 ps worst at FF, 6 masks: the router moved two other nets' wires on V3 and
       M4 to make way for the 65 um ``stop_ack`` wire
     - one spare buffer halfway along that wire
   * - that list with the buffer (kept)
     - routed clean, no other net moved, 4 masks
     -

Layers and masks
----------------

The stage routes the changed nets on M2 and M3 alone (settings ``eco_bottom_layer``, ``eco_top_layer``),
and stops on a changed net with wire outside that range. M2 alone was refused by the router's jogs on the
revision trial. ``make eco-masks``, an XOR of every layer and datatype of the two GDS files:

.. code-block:: text

   changed  20/0 M2 drawing: base 919963 shapes, ECO 920123 shapes, XOR 2.160162 um2, 0 labels apart
   changed  21/0 V1 drawing: base 3423420 shapes, ECO 3423430 shapes, XOR 0.020736 um2, 0 labels apart
   changed  25/0 V2 drawing: base 289365 shapes, ECO 289461 shapes, XOR 0.049896 um2, 0 labels apart
   changed  30/0 M3 drawing: base 652323 shapes, ECO 652471 shapes, XOR 1.612746 um2, 0 labels apart
   changed masks: V1 M2 V2 M3
   MASKS DONE: 44 layers and datatypes compared, 4 masks changed

The base-layer check (``make check-base-layers``) passed on every layer below V1, M1 and the supply
layers, and the sign-off's ``frozen`` check passed with ``base_layers``, ``pins``, ``outline`` and the
layers V7, M8, V8 and M9.

Timing of the new paths
-----------------------

The router's timer on the ECO's own extraction (``make metal-eco``) gives the same worst slack in every mode
and corner as on release 1.1's layout. The new paths, in ps:

.. list-table::
   :header-rows: 1

   * - path
     - check
     - slack
   * - ``stop_ack`` to the first stage, func SS
     - the 2,041.1 ps bound
     - 414.4
   * - ``stop_ack`` to the first stage, shift FF (tester input on ``scan_clk``)
     - hold
     - 38.3
   * - first stage to second stage, FF
     - hold
     - 31.4
   * - second stage to ``apb_prdata[3]``, FF and SS
     - hold, setup
     - 59.2, 4,827.9

Equivalence, reads and scan
---------------------------

- The sign-off's ``equiv`` passed on the ECO netlist against the netlist synthesised from the changed RTL,
  6 of 6 items, with only the three scan lockup latches unpaired, and ``rtl`` passed against the changed
  RTL.
- The equivalence checker gave an answer on a routed netlist for the first time. The ECO netlist is
  EQUIVALENT to release 1.1's routed netlist with the RTL's change written in as plain logic (``make
  equivalence-eco``), and to the netlist synthesised from the changed RTL (``make
  equivalence-eco-synth``), both in mode settled with the registers free. The strict run, which pairs
  registers by name and value, proved nothing, because the spare flops give their registers on QN.
  ``make equivalence-eco-fails`` fails both jobs on the AOI21's inputs swapped and on a one-flop
  synchronizer. The jobs and their lines are in tools/.
- ``make status-read`` on the ECO netlist: BENCH PASS, 894 checks, 61 of them on bit 3. ``make id-read``
  on the ECO netlist: BENCH PASS with 0x434D4502.
- The two flops are off the scan chains. ``make scan-chains-unchanged``: 18,929 chain stages in the same
  order as release 1.1's. ``make unscanned-flops``: of 19,140 flops, 18,926 are on the chains, and 214 off
  them: the 22 flops of the reset synchronizers, as before, the two flops of the change, and 190 unused
  spare flops with tied clocks.
- Stuck-at cost, by count and not by ATPG: the ten spare cells of the change carry 60 stuck-at faults, 0.012 %
  of the netlist's 513,494 (two a connected pin). A pattern set that takes the two unscanned flops as
  unknown at capture loses at most these 60. Patterns that hold ``stop_ack`` and ``apb_rst_n`` through the
  shift load the flops with known values and reach most of them.
- The spare check with the list (``make check-spares-eco``): ``eco list: 33 of the 33 pins of
  stop_ack_status.txt on the nets it gives, 12 spares and twins used, 12 of them in the list``, and every
  other spare keeps every rule.

Sign-off
--------

``make signoff RECORD=1`` on commit 6af3e62 (run ``signoff_1_2``) made the layout (the base up to date,
its ``final.def`` equal to release 1.1's, the ECO stage) and ended with:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        69 of 69 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS cme_engine: 30 passed; not applicable: antenna, rebuilt, levels, record

and every project check of the target passed (base ``final.def``, base layers, masks, spare check with the
list, metrics, scan trace, flush and comparison, unscanned flops, reset checks, ID and STATUS reads and both
equivalence jobs on the ECO netlist, abstract, routed top, ``MODEL CHECK PASS: 66 slacks compared``).
The frozen check gave ``cells_added`` 2 and ``cells_removed`` 2 again: the revision twins, now connected,
count as added and the tie cells that they replace as removed, as the run record Frozen cell figures of
the revision trial traces. ``nets_rerouted`` is 22, the changed nets of the stage.

.. list-table:: Release 1.1 against release 1.2 (sign-off and ``make metrics`` of each release's run)
   :header-rows: 1

   * - figure
     - release 1.1 (``signoff_1_1``)
     - release 1.2 (``signoff_1_2``)
   * - setup slack, func SS
     - +70.7 ps
     - +70.7 ps
   * - hold slack, FF (sign-off)
     - +17.2 ps
     - +17.2 ps
   * - hold table, FF shift and capture
     - 14.4 ps (at ``rp0_data[31]``)
     - 17.5 ps, after the metrics sessions read the SPEF first
   * - placed cells, spares in use
     - 60,459, none
     - 60,459, 10 spares and 2 twins
   * - cells after synthesis (``files.synth``)
     - 48,367
     - 48,428, of the changed RTL
   * - wire length
     - 555,932 um
     - 556,114 um
   * - power of the workload
     - 76.43 mW
     - 76.43 mW
   * - static drop, VDD
     - 1.91 % (13.4 mV)
     - 1.91 % (13.4 mV)
   * - ``core_clk`` latest at SS, skew core, host, dut at SS
     - 307.0 ps, 38.2, 32.1, 23.2 ps
     - 307.0 ps, 38.2, 32.1, 23.2 ps
   * - ``apb_clk`` registers, skew at SS
     - 540, 10.1 ps
     - 542, 10.1 ps
   * - hold buffers, SLVT
     - 4,517 (3.15 %), 5.05 %
     - 4,517 (3.15 %), 5.05 %
   * - masks changed against the base
     -
     - V1, M2, V2, M3

Release run
-----------

A clean clone of commit 46cdf56 was placed beside the locked limits, and ``make layout views`` ran in it
from committed files. Its first attempt stopped at step 2: ``check-base-def`` reported the base's
``final.def`` as different from release 1.1's. The stamps of synthesis, floorplan, placement, clock trees
and routing equalled release 1.1's build, yet ``route.def`` differed in 326 lines around one region of M4
and M5 wiring, and the later stages followed it (20 more filler cells). The routed DEF, the ECO and the
final DEF of this tree were removed and ``make layout views`` ran again in the same clone: routing from
the same clock-tree database then gave release 1.1's ``final.def`` (``OK``), and the ECO's ``final.def``
equals that of ``signoff_1_2``. Why the routing stage did not repeat once at eight threads was not traced.

The release run of that clone (``signoff run signoff/cme_engine.toml --release``) then failed ``size``,
``equiv`` and ``gatesim`` with no synthesised netlist: ``make layout views`` does not synthesise the
changed RTL, whose netlist the configuration names as ``files.synth``, and the working build had it from an
earlier ``make synth``. The run was stopped, ``make signoff`` and the README's release steps now run
``make synth`` first (commit aa8fa80), and the same clone, pulled to aa8fa80, ran ``make synth layout
views`` and the release run again. Its synthesised netlist equals the working build's.

The machine that held that clone was replaced before the run ended, and no verdict of it was kept. The
release run was then made again on the new machine, in a clean clone of commit 7914d6c placed beside the
locked limits, with an empty build folder. ``make synth layout views`` took 16 minutes. The base's
``final.def`` passed ``check-base-def`` at the first attempt this time, and the ECO's ``final.def`` has the
SHA-256 c1a04142cb6960eab270c677a114d481c71245936d80145b6fe0e64472a162f6.
``signoff run signoff/cme_engine.toml --release`` (run ``release_1_2``, 35 minutes) ended with SIGNOFF
PASS: 31 checks passed, among them ``lock`` (2 of 2), ``frozen`` (7 of 7), ``equiv`` and ``rtl``, the 11
faults and ``record`` (20 of 20), with antenna, rebuilt and levels not applicable. Its figures equal those
of ``signoff_1_2`` (setup +70.7 ps, hold +17.2 ps, 76.43 mW, 48,428 cells after synthesis). The check
lines and the figures, as the command printed them, are in ``runs/release_1_2_report.txt``.

In the same clone the project's own checks of ``make signoff`` ran beside the release run with
``make -k`` and the ECO netlist as the reset, scan, ID and STATUS design, and every one passed: the base's
``final.def``, the base layers (every layer below V1, M1 and the supply layers equal), the mask record (4
masks changed), the spare check with the change list, the metrics, the scan trace and flush, the 18,929
chain stages in release 1.1's order, the unscanned flops, the reset check on the RTL and on ``final.v``,
the ID read, the STATUS read (61 bit-3 checks), both equivalence jobs (EQUIVALENT, exit 0), the abstract,
the routed top across it and the model check (66 slacks, none outside the limit). ``make handoff`` then
collected the release 1.2 views of commit 7914d6c in ``build/handoff``:

.. code-block:: text

   cme_engine.gds                  130317808  7ef0993fc6dc0da0
   cme_engine.lef                    1931415  c528d5d522e015f5
   cme_engine.spef                  83549668  f704de06336021d9
   cme_engine.v                     31542317  25902456a4d5fa73
   cme_engine_func.sdc                  8771  07d98fc2793eea64
   cme_engine_func_ss.lib            2664136  0b14f21c4f7aa044

The nine timing models are written one mode and one corner to a session, from constraints without input
drivers (Hand-off views in the flow notes), so the fast models carry the fast corner's delays alone.

The bench then gained the phases against the survivors of ``--seed 5`` to ``--seed 8`` (Verification
plan, Mutants), which changes the inputs of ``bench``, ``mutants``, ``coverage``, ``gatesim`` and
``faults``. The release run was therefore made once more, in a clean clone of commit 1a88944 beside the
locked limits, after ``make synth layout views`` (18 minutes). The base again passed ``check-base-def`` at
the first attempt, and the ECO's ``final.def`` is the same file as in the run before (SHA-256 c1a04142...).
``signoff run signoff/cme_engine.toml --release`` (run ``release_1_2b``, 35 minutes) ended with SIGNOFF
PASS: 31 checks passed, ``lock`` 2 of 2, the 11 faults and ``record`` 20 of 20, with the same figures; the
default mutant draw caught 28 of 30 and 20 of 20 with survivors 12 and 25, as before. The check lines and
figures of this run now stand in ``runs/release_1_2_report.txt``. The project's own checks passed again
in the same clone, with the same results as above. ``make handoff`` gave the views of commit 1a88944. Its
GDS differs from that of the run before in 1,488 bytes, all of them in the date fields of the library and
structure records, and every other file of the folder is the same.

Integration figures
-------------------

Until release 2.1 the integration notes gave release 1.2 (``make layout``, run ``signoff_1_2``) as release
1.1's layout with a metal-only change on the V1, M2, V2 and M3 masks, in which every cell, pin, track, strap
and constraint of release 1.1 stays. For the top:

- STATUS bit 3 shows ``stop_ack`` within three ``apb_clk`` cycles, and ID reads 0x434D4502 (Engine
  interface, section APB registers).
- ``stop_ack`` also reaches an ``apb_clk`` synchronizer, under the same 2,041.1 ps bound, and the func models
  give ``stop_ack`` a setup and hold arc against ``apb_clk`` beside the one against ``core_clk``
  (Integration notes, section Port budgets). In shift and capture it stays a tester input on ``scan_clk``.
- The abstract is unchanged. The GDS, netlist, SPEF, timing models and stand-alone SDC files are those of
  release 1.2, which ``make handoff`` collects.

Its figures that differ from release 1.1's (run record Release 1.1, section Integration figures):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup and hold slack (sign-off)
     - +70.7 ps (func SS), +17.2 ps (FF)
     - +70.7 ps (func SS), +17.2 ps (FF)
   * - power of the workload, macros
     - 76.4 mW, 58.6 mW
     - 76.4 mW, 58.6 mW
   * - static drop, VDD
     - 1.91 % (13.4 mV)
     - 1.91 % (13.4 mV)
   * - wire length
     - 555,932 um
     - 556,114 um
   * - spares in use
     - none
     - 10 spare cells and both revision twins

The sign-off configuration of release 1.2 (``signoff/cme_engine.toml``) holds the ECO layout to release
1.1's with the sign-off's frozen check (the same cells in the same places, fill, pins and outline, and the
wires of V7, M8, V8 and M9), and its change alters the V1, M2, V2 and M3 masks alone (``make eco-masks``).
A top that integrates release 1.2 takes its timing from the models of release 1.2.
