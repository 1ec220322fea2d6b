Rebuild trace of release 2.0
============================

On 2026-12-24, between 03:00 and 04:30, ``make rebuild-2.0`` gave a ``final.def`` with one M2 via more than
the signed-off file (runs ``rebuild_2_0`` and ``route_again_rel20``), and release 1.1's base, rebuilt by
``make rebuild-1.2``, differed from its routing stage on (run ``rebuild_1_2``). The synthesised netlist,
placement, clock trees and global routes were equal. This record traces the route stage, from the
signed-off clock-tree database, under the host facts that could move it.

Comparison with the archive
---------------------------

The rebuild of that night, kept in ``/var/cache/cme-rel20-build/g1200_rebuild_1224``, compared with the
archive by ``scripts/compare_def.py``:

.. code-block:: text

   floorplan.def  signed off 3a3986edd33db623  rebuilt 3a3986edd33db623  equal
   place.def      signed off ee41ac79fe006a0f  rebuilt ee41ac79fe006a0f  equal
   cts.def        signed off 701c331852521ea0  rebuilt 701c331852521ea0  equal
   route.def      signed off b97b7e452dc51cfd  rebuilt 74735195d94a948d  differs
   eco.def        signed off c4257897ccfa82a2  rebuilt 4a5cd18410bd7af2  differs
   final.def      signed off c4257897ccfa82a2  rebuilt 4a5cd18410bd7af2  differs
   release 2.0: final.def differs in 23 lines (11 signed off, 12 rebuilt)
   first stage that differs: route.def
   lines by section: NETS 23
   wire and via lines by layer: M1 4, M2 13, M3 6
   first difference: line 2208700 (signed off), section NETS, u_core_dut_reset/_02_, layer M3: + ROUTED M3 ( 19377 127899 ) ( * 128025 )

Release 1.1's base of the same night (``/var/cache/cme-rel20-build/base/src/build/flow``) differs from
``route.def`` on too, in 8,970 lines of ``final.def`` (COMPONENTS 2,768, NETS 6,202), the first being the
count of components. Its route log shows one violation more (358
against 357) in an optimization pass of the detailed router, and 54 windows solved by the router's final
clean-up against 57.

Route stage trials
------------------

Each trial ran the route stage of the release's own sources (``flow/route.tcl``) in a folder of its own,
from a copy of the signed-off ``cts.odb`` (SHA-256 0ec5c6d2... for release 2.0, equal to the rebuild's), at 8
threads unless stated, with one fact changed. The route of release 2.0 takes 4 to 8 minutes. The folders
are ``/var/cache/cme-rel20-build/trace/NAME`` (release 2.0), ``base_trace/NAME`` (release 1.1's base, sources
of 1a1ca86) and ``build/archive_work/r21_trace/NAME`` (release 2.1, this tree's sources).

.. list-table::
   :header-rows: 1

   * - trial
     - fact changed
     - release 2.0 ``route.def``
   * - ``a_baseline``, ``i_baseline_again``
     - none, twice, 70 minutes apart
     - b97b7e45..., signed off (666,223 vias)
   * - ``b_empty_home``
     - HOME an empty folder
     - signed off
   * - ``h_plain_env``
     - the environment emptied but for PATH, HOME and the flow's variables
     - signed off
   * - ``d_threads_4``
     - 4 threads
     - signed off
   * - ``e_taskset_4_cores``
     - 8 threads on 4 cores (``taskset -c 0-3``), 1.9 times slower
     - signed off
   * - ``k_stack_unlimited``
     - stack limit unlimited, against 8 MB
     - signed off
   * - ``g_mdwe``
     - memory that is written may not be executed (``prctl PR_SET_MDWE``), so the router cannot make machine
       code at run time
     - signed off
   * - ``c_no_machine_code``
     - the router's own option that interprets all of its scripts, which it otherwise turns into machine code
     - 74735195..., the rebuild's (666,224 vias)
   * - ``j_thp_disabled``
     - transparent huge pages off for the process (``prctl PR_SET_THP_DISABLE``)
     - the rebuild's
   * - ``l_glibc_hwcaps``
     - AVX, AVX2, FMA and BMI2 hidden from the C library (``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA,-AVX,-BMI2``),
       as on a processor without them
     - the rebuild's

Every trial that gave the rebuild's ``route.def`` gave it bit for bit, with a route log equal to the
rebuild's but for run times and folder names: the same violation counts in every pass, and the via count
666,224. Global routes were equal in every trial (``global_route.odb`` 1ecd8b76...).

The router wrote no file into HOME, ``/tmp``, ``/var/tmp`` or ``/dev/shm`` during the trials, and a system
call trace of a small script showed it building machine code in anonymous memory only, so there is no cache
of compiled scripts to differ between sessions.

The same trials on the other two releases, from their signed-off ``cts.odb``:

.. list-table::
   :header-rows: 1

   * - fact changed
     - release 1.1's base ``route.def``
     - release 2.1 ``route.def``
   * - none
     - e8e49067..., signed off
     - 34f44c13..., signed off
   * - scripts interpreted
     - signed off
     - signed off
   * - transparent huge pages off
     - signed off
     - signed off
   * - AVX, AVX2, FMA and BMI2 hidden from the C library
     - signed off
     - not run

No trial gave the base's route of that night (0358ab4b...).

Rebuild with the host facts recorded
------------------------------------

``make rebuild-2.0`` then ran once from an empty build folder (``/var/cache/cme-rel20-build/g1200``, the
night's folder moved aside), with synthesis and the stages to ``final.def`` redone, at the pinned 4 and 8
threads, in 1,475 s. The synthesised netlist matched ``eco/releases.sha256`` and the layout matched the
archive in every stage:

.. code-block:: text

   build/g1200/synth/cme_engine.v: OK
   floorplan.def  signed off 3a3986edd33db623  rebuilt 3a3986edd33db623  equal
   place.def      signed off ee41ac79fe006a0f  rebuilt ee41ac79fe006a0f  equal
   cts.def        signed off 701c331852521ea0  rebuilt 701c331852521ea0  equal
   route.def      signed off b97b7e452dc51cfd  rebuilt b97b7e452dc51cfd  equal
   eco.def        signed off c4257897ccfa82a2  rebuilt c4257897ccfa82a2  equal
   final.def      signed off c4257897ccfa82a2  rebuilt c4257897ccfa82a2  equal
   release 2.0: equal

The host of that run, from ``stamps/route.host`` (the processor's flags left out here):

.. code-block:: text

   cpu 15 x AMD EPYC
   cpu family 23 model 1 stepping 2 microcode 0x1000065
   cores 15 online, 15 usable
   kernel Linux 7.3.0-fc-v793 x86_64
   memory 49487524 kB, 45982844 kB available, transparent hugepages always [madvise] never, process THP_enabled 1
   limits: stack 8192, data unlimited, address space unlimited, cpu quota -1

The trace ran from 14:29 to 16:38, about 2 hours 10 minutes, and stopped there.

Release 1.2 on the archived base
--------------------------------

``make rebuild-1.2`` applies the release's own ECO stage (sources of 09ff593, ``eco/stop_ack_status.txt``)
to release 1.1's archived layout. It was first run on a database read back from the archived ``final.def``
(``read_def``, then ``write_db``). The stage made the same edits on the same nets and kept them to the same
layers as the signed-off run, but its ``final.def`` differed from release 1.2's:

.. code-block:: text

   final.def      signed off c1a04142cb6960ea  rebuilt b37a833b0650d188  differs
   release 1.2: final.def differs in 132 lines (67 signed off, 65 rebuilt)
   lines by section: NETS 132
   wire and via lines by layer: M1 2, M2 99, M3 31
   first difference: line 1288437 (signed off), section NETS, _23141_, layer M2: + ROUTED M2 ( 60633 13689 ) RECT ( 5 -9 26 9 )

A database read from DEF lacks the global routes of the base, which the incremental global route of the
changed nets starts from. The signed-off run's log warns of 19 congestion markers left by an earlier global
route, and the read-back one has none. With the base's own ``final.odb`` the stage gave c1a04142..., release
1.2's file, in the same session (``build/archive_work/eco_trial/odb_orig``). With the base's routing guides
read in after the DEF it still differed, in 99 lines. The archive therefore keeps release 1.1's database
too, and ``make rebuild-1.2`` reads it:

.. code-block:: text

   build/archive/1.1/final.odb unpacked from archive/release_1_1_final.odb.xz
   eco list: 62 changes, 10 new nets
   eco route: 22 changed nets, 0 other nets routed again
   eco layers: changed nets on V1 M2 V2 M3, range M2-M3
   build/synth/cme_engine.v: OK
   final.def      signed off c1a04142cb6960ea  rebuilt c1a04142cb6960ea  equal
   release 1.2: equal

``make metal-eco-fails`` on the same archived base still refused each of the seven bad change lists for
the reason in its first line and the route above M2 with ``ECO_TOP_LAYER=M2``, and left no database.

Findings and open questions
---------------------------

In this session every route stage that ran as the flow runs it gave the signed-off ``route.def``, for
releases 2.0, 2.1 and 1.1's base, at 4 or 8 threads, on 15 cores or pinned to 4. The
difference of that night is therefore not in the sources, the tools' versions or the thread count, but in
the host of that session.

Three unrelated changes turn release 2.0's route into the rebuild's, bit for bit: the process without
transparent huge pages, the C library's routines chosen for a processor without AVX2 and FMA, and the
router's scripts interpreted. The first changes only where memory is placed, the second only the C
library's arithmetic and copy routines, so the detailed router of release 2.0 stands at a choice that a
small change of either tips one way, and always the same way. Release 2.1 and release 1.1's base did not
tip under the same changes. Release 2.1 was laid out in the same session as that night's rebuilds, and its
route repeats now, which fits a host that moves only a route standing at such a choice.

What the session of that night had is not known, because no stamp recorded its host. A launcher that turns
huge pages off for its processes, or the machine being restored onto a processor without the same
instruction set, would each give release 2.0's difference. Neither explains release 1.1's base, which no
trial reproduced, so at least one more fact differed that night or the base's route tips on something not
tried here (the physical processor behind the same reported flags cannot be changed from inside).

Open:

- Which fact differed on 2026-12-24 between 03:00 and 04:30. The stamps now hold the host facts (processor
  and flags, cores, memory and the huge-page mode of the system and of the process, limits, the tools'
  executables and libraries, make and pytest), so the next rebuild that differs can be set beside the
  stamps of the signed-off build. The signed-off builds of releases 1.1, 1.2, 2.0 and 2.1 predate these
  facts and have none.
- Whether the router's choice depends on memory addresses or on arithmetic. Both changes that tip it were
  found, but not the line of the router that tips, which lies inside the tool.
- A layout whose route tips in this way will not rebuild reliably on another machine. The archive keeps
  every signed-off ``final.def``, and a metal-only ECO now starts from it.
