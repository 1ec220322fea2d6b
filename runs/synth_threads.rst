Synthesis of the full design for the choice of THREADS
======================================================

THREADS sets most of the engine's size, and the outline is sized from the first synthesis of the full
design. Synthesis ran at 32, 48 and 64 threads, the default of the top being overridden at read time.

.. list-table::
   :header-rows: 1

   * - THREADS
     - cells
     - flops
     - area with macros (um2)
     - slack, synthesis estimate (ps)
   * - 32
     - 47,754
     - 18,945
     - 15,253
     - -3 (core_clk)
   * - 48
     - 55,556
     - 21,122
     - 16,548
     - -21 (core_clk)
   * - 64
     - 62,642
     - 23,298
     - 17,715
     - -3 (core_clk)

Each thread adds about 465 cells and 136 flops, nearly all of them in the tracker's queues; the other units
do not depend on THREADS. The outbound and return FIFOs of the host interface hold 5,203 flops, the
second largest share after the tracker. At 64 threads the latest path of the estimate is the increment of the
32-bit epoch count in the scatter.

The top now sets THREADS = 32, which gives about 53,000 placed cells, the nearest to the planned 50,000,
and the floorplan is sized for it (see the record of the first placement). The figures come from
``make synth`` for 32 and from the same synthesis script with the parameter given at read time for 48 and
64. The area counts the macros by their Liberty area, 6,650 um2, not by their LEF outline.
