Metal-only ECO stage on release 1.0
===================================

The metal-only ECO stage and the base-layer check (Metal-only ECO stage) were tried at commit 16e9b44 on
the layout of release 1.0, rebuilt by ``make final gds views`` from commit c0fed8b, whose flow and RTL
are those of the release. The layout has no spare cells yet, so the change list
``tests/cases/metal_eco_scratch.txt`` uses the synthesis tie cells. It is a test of the stage and changes
the function: the input of ``_78244_``, the port buffer of ``rp2_header[3]``, moves from the low tie net
``net6566`` to the nearest high tie net ``u_apb_dut_reset/net6584``, and the pin
``u_apb_dut_reset/settle$_DFF_PN0_/SETN`` is taken off its high tie net and put back, so that its net is
routed again. Every run used four threads.

Stage
-----

``make metal-eco ECO=tests/cases/metal_eco_scratch.txt`` (run ``metal_eco_scratch``) took 164 s. The
routed database was ready 6 s after the start, the results and the extraction took 4 s more, the timing of
the six scenes 95 s and the GDS merge 56 s. The router finished in 2.3 s with no violation and an empty
report, and no net stopped it, so no other net was routed again.

.. code-block:: text

   eco list: 4 changes, 0 new nets
   eco net: net6566, driver _78242__6566/L, 3 loads
   eco net: u_apb_dut_reset/net6583, driver u_apb_dut_reset/capture$_DFF_PN0__6583/H, 4 loads
   eco net: u_apb_dut_reset/net6584, driver u_apb_dut_reset/capture$_DFF_PN0__6584/H, 2 loads
   eco route: 3 changed nets, 0 other nets routed again
   eco route violations: 0
   eco placement: 651117 instances, as in the base

Of the 63,153 nets of the DEF, only the three touched ones differ from the base, and the netlist differs in
the one input of ``_78244_``. The timing summary equals that of the base, timed the same way on
``final.spef`` in a separate session, to 0.1 ps, because the changed nets are constant. The worst hold
slack at the fast corner is 18.9 ps in the base and in the ECO.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
     - TNS setup and hold (ps)
   * - func
     - slow
     - 27.5
     - 52.8
     - 0.0
   * - func
     - fast
     - 297.7
     - 18.9
     - 0.0
   * - shift, capture
     - slow
     - 3367.2
     - 52.8
     - 0.0
   * - shift, capture
     - fast
     - 3526.5
     - 18.9
     - 0.0

``make metal-eco-fails`` refused the seven bad lists in 14 s, each for its reason and before anything was
written. The recovery from a pin without an access point was not met in this run. It was tried once by
hand, with a wrapper that made the first ``detailed_route`` stop with that error on
``u_apb_reset/settle$_DFF_PN0_/QN``: the stage destroyed the wires of its net ``u_apb_reset/_01_``, routed
again without violation and reported one other net routed again.

Base layers
-----------

``make check-base-layers`` passed in 297 s (27 layer and datatype lines, 6,514,180 fin shapes in each
file). ``make check-base-layers-fails`` failed the check on each bad layout, with these layers apart:

.. list-table::
   :header-rows: 1

   * - bad layout
     - failing layers
   * - ``_49235_`` (INVx2) moved by 0.054 um
     - well, fin, gate, gate cut, active, n and p select, LIG, LISD, V0, M1, SDT and boundary by area, and
       the labels of the well, substrate and M1 pins
   * - ``_49235_`` resized to INVx1
     - as moved, without V0 and M1 drawing
   * - an INVx1 added at the first row's origin
     - active, n and p select, LIG, LISD, V0, M1 and SDT by area, and the pin labels

The added inverter lies on the tap cell at the row's start, whose well, fins, gates and outline cover its
own, so those layers do not tell it apart. A missing file, a text file and a GDS with another top cell
failed too. The target took 1093 s: for each bad layout, about 60 s to merge the GDS and 290 to 305 s to
check it.

Not checked
-----------

The wires of the changed nets were not traced from pin to pin, and no sign-off ran on the ECO layout.
Spare cells and ``create_net`` in an accepted list were not tried, since the base has no spares.
