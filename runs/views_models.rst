Timing models on the old outline
================================

The hand-off views were written and checked on the signed-off layout of the old outline (die 154.98 um by
232.47 um, the layout of commit ff7b905), copied into ``build/flow``: ``final.odb``, ``final.def``,
``final.v``, ``final.spef`` and ``final.gds``. The views of commit 4e6a2c4 were built from it by ``make
views``, ``make check-models``, ``make check-models-fails``, ``make handoff``, ``make check-abstract`` and
``make check-floorplan-fails``, each with ``-o build/flow/final.def``, so that make took the copied layout
as it was. ``make check-abstract-route`` and its bad input ran on the same abstract at the commit that
added them. Every figure below comes from the reports in ``build/check_models`` and the targets' output.

Derates on the model side
-------------------------

The first comparison, in ``func`` at SS, read the models at the top with the derate lines left out, on the
assumption that the models carry the derated delays of the session that wrote them. The hold slacks of the
model then came out up to 21 ps above the flat ones, and the south setup slack 34 ps above, which put three
groups outside the limit. The models carry the delays without on-chip variation. With the 5 % derates kept
at the top, and only the lines that name the macros' cells left out, every slack came within 4.22 ps:

.. list-table::
   :header-rows: 1

   * - func, SS
     - flat (ps)
     - model, no derates (ps)
     - model, derated (ps)
   * - west setup
     - 84.63
     - 85.36
     - 84.91
   * - west hold
     - 103.46
     - 123.85
     - 103.81
   * - east setup
     - 136.84
     - 140.03
     - 139.09
   * - east hold
     - 120.16
     - 141.27
     - 122.16
   * - south setup
     - 380.94
     - 414.59
     - 379.98
   * - south hold
     - 99.30
     - 96.12
     - 95.08

The top must therefore derate the block's instance like its own cells, as Implementation flow (Timing
models) states.

The check on the old outline
----------------------------

``make check-models`` passed: ``MODEL CHECK PASS: 66 slacks compared, 0 outside the limit or missing``.
The largest gap was 4.22 ps (south hold, ``func`` at SS). The table of ``build/check_models/report.txt``,
with the limit of each row and the clock and port of the flat run's worst path:

::

    func SS
      group  check   flat (ps)  model (ps)   apart  limit  clock, port of the flat run
      west   setup       84.63       84.91   +0.28   20.0  dut_clk, cs2_header[4]
      west   hold       103.46      103.81   +0.35   20.0  dut_clk, rp2_data[41]
      east   setup      136.84      139.09   +2.25   10.0  host_clk, s_axis_ret_tvalid
      east   hold       120.16      122.16   +2.00   10.0  host_clk, m_axis_call_tdata[114]
      south  setup      380.94      379.98   -0.96   20.0  dut_clk, stop_req
      south  hold        99.30       95.08   -4.22  100.0  apb_clk, apb_pwdata[1]

    func TT
      west   setup      356.61      356.85   +0.24   20.0  dut_clk, cs2_header[4]
      west   hold        63.81       63.94   +0.13   20.0  dut_clk, rp2_data[41]
      east   setup      270.28      272.55   +2.27   10.0  host_clk, s_axis_ret_tvalid
      east   hold        77.56       79.75   +2.19   10.0  host_clk, m_axis_call_tdata[114]
      south  setup      536.38      535.58   -0.80   20.0  dut_clk, stop_req
      south  hold        59.15       55.30   -3.85  100.0  apb_clk, apb_pwdata[1]

    func FF
      west   setup      504.35      504.64   +0.29   20.0  dut_clk, cs2_header[4]
      west   hold        40.83       40.91   +0.08   20.0  dut_clk, rp2_data[41]
      east   setup      341.53      343.52   +1.99   10.0  host_clk, s_axis_ret_tvalid
      east   hold        52.19       54.60   +2.41   10.0  host_clk, m_axis_call_tdata[91]
      south  setup      624.06      623.33   -0.73   20.0  dut_clk, stop_req
      south  hold        39.50       36.15   -3.35  100.0  apb_clk, apb_pwdata[1]

    shift SS
      west   setup     3958.86     3958.28   -0.58  100.0  scan_clk, cs1_ready
      west   hold        88.04       86.19   -1.85  100.0  scan_clk, cs1_header[4]
      east   setup     3949.98     3948.93   -1.05  100.0  scan_clk, s_axis_ret_tready
      east   hold       101.38      102.27   +0.89  100.0  scan_clk, m_axis_call_tdata[114]
      south  setup     3881.34     3880.98   -0.36  100.0  scan_clk, apb_pready
      south  hold       102.16      100.16   -2.00  100.0  scan_clk, apb_pwdata[1]
      scan   setup     6852.87     6851.52   -1.35  100.0  scan_clk, scan_out[10]
      scan   hold       110.41      111.27   +0.86  100.0  scan_clk, scan_in[11]

    shift TT
      west   setup     4201.43     4200.99   -0.44  100.0  scan_clk, cs1_ready
      west   hold        63.79       61.93   -1.86  100.0  scan_clk, rp2_data[41]
      east   setup     4200.30     4199.34   -0.96  100.0  scan_clk, s_axis_ret_tready
      east   hold        61.60       62.99   +1.39  100.0  scan_clk, m_axis_call_tdata[114]
      south  setup     4145.08     4144.65   -0.43  100.0  scan_clk, apb_pready
      south  hold        63.73       61.68   -2.05  100.0  scan_clk, apb_pwdata[1]
      scan   setup     6959.44     6957.55   -1.89  100.0  scan_clk, scan_out[10]
      scan   hold        70.82       70.14   -0.68  100.0  scan_clk, scan_in[13]

    shift FF
      west   setup     4333.05     4332.68   -0.37  100.0  scan_clk, cs1_ready
      west   hold        38.14       39.62   +1.48  100.0  scan_clk, rp2_data[41]
      east   setup     4338.82     4338.20   -0.62  100.0  scan_clk, s_axis_ret_tready
      east   hold        37.41       38.89   +1.48  100.0  scan_clk, m_axis_call_tdata[91]
      south  setup     4292.08     4291.86   -0.22  100.0  scan_clk, apb_pready
      south  hold        42.61       43.86   +1.25  100.0  scan_clk, apb_prdata[28]
      scan   setup     7016.57     7014.69   -1.88  100.0  scan_clk, scan_out[10]
      scan   hold        45.91       45.73   -0.18  100.0  scan_clk, scan_in[3]

    capture SS
      west   setup     3958.86     3958.28   -0.58  100.0  scan_clk, cs1_ready
      west   hold        88.04       86.19   -1.85  100.0  scan_clk, cs1_header[4]
      east   setup     3949.98     3948.93   -1.05  100.0  scan_clk, s_axis_ret_tready
      east   hold       101.38      102.27   +0.89  100.0  scan_clk, m_axis_call_tdata[114]
      south  setup     3881.34     3880.98   -0.36  100.0  scan_clk, apb_pready
      south  hold       102.16      100.16   -2.00  100.0  scan_clk, apb_pwdata[1]
      scan   setup     6916.03     6915.85   -0.18  100.0  scan_clk, scan_in[4]
      scan   hold       110.41      111.27   +0.86  100.0  scan_clk, scan_in[11]

    capture TT
      west   setup     4201.43     4200.99   -0.44  100.0  scan_clk, cs1_ready
      west   hold        63.79       61.93   -1.86  100.0  scan_clk, rp2_data[41]
      east   setup     4200.30     4199.34   -0.96  100.0  scan_clk, s_axis_ret_tready
      east   hold        61.60       62.99   +1.39  100.0  scan_clk, m_axis_call_tdata[114]
      south  setup     4145.08     4144.65   -0.43  100.0  scan_clk, apb_pready
      south  hold        63.73       61.68   -2.05  100.0  scan_clk, apb_pwdata[1]
      scan   setup     7006.75     7006.60   -0.15  100.0  scan_clk, scan_in[4]
      scan   hold        70.82       70.14   -0.68  100.0  scan_clk, scan_in[13]

    capture FF
      west   setup     4333.05     4332.68   -0.37  100.0  scan_clk, cs1_ready
      west   hold        38.14       39.62   +1.48  100.0  scan_clk, rp2_data[41]
      east   setup     4338.82     4338.20   -0.62  100.0  scan_clk, s_axis_ret_tready
      east   hold        37.41       38.89   +1.48  100.0  scan_clk, m_axis_call_tdata[91]
      south  setup     4292.08     4291.86   -0.22  100.0  scan_clk, apb_pready
      south  hold        42.61       43.86   +1.25  100.0  scan_clk, apb_prdata[28]
      scan   setup     7058.72     7057.39   -1.33  100.0  scan_clk, scan_in[4]
      scan   hold        45.91       45.73   -0.18  100.0  scan_clk, scan_in[3]

``func`` times no scan port, since case analysis holds ``scan_en``, ``scan_in`` and ``test_mode`` and the
``scan_out`` gates; the group is not expected there. ``shift`` and ``capture`` agree outside the scan
group, because ``scan_en`` decides none of those ports' worst paths.

The check's failures
--------------------

``make check-models-fails`` compared the SS models with the FF flat run in ``func``, and the check failed as
it must:

::

    FAIL  func FF west setup: model 172.24 ps against flat 504.35 ps, 332.11 ps apart, limit 20.0 ps
    FAIL  func FF west hold: model 115.59 ps against flat 40.83 ps, 74.76 ps apart, limit 20.0 ps
    FAIL  func FF east setup: model 97.07 ps against flat 341.53 ps, 244.46 ps apart, limit 10.0 ps
    FAIL  func FF east hold: model 86.17 ps against flat 52.19 ps, 33.98 ps apart, limit 10.0 ps
    FAIL  func FF south setup: model 296.97 ps against flat 624.06 ps, 327.09 ps apart, limit 20.0 ps
    MODEL CHECK FAIL: 6 slacks compared, 5 outside the limit or missing

The south hold slack (30.59 against 39.50 ps) stayed inside its 100 ps limit, which the ``apb_clk`` budget
of its worst path sets. The same target saw the comparison fail on a table without the east group
(``missing in the model``), on a missing table and on a line with three fields (``cannot run``).

Stand-alone constraints against the mode files
----------------------------------------------

The flat run was repeated, outside the make targets, with the mode files themselves and with the three
stand-alone SDC files, at every mode and corner. The port-group slacks differed by -3.9 to +8.2 ps, the
most on the ``func`` south setup at SS (386.73 ps against 394.92 ps). The mode files pick the reference
pin for the one corner of the session, and the stand-alone files the pin that suits all three.

The budgets as plain numbers at the mean are not the budgets on a reference pin. An input delay on a
reference pin rides on the pin's late arrival, under the derate, for setup and on its early arrival for
hold. Against the flat run with the mode files, the flat run with plain numbers read from 5.8 ps less to
28.5 ps more slack in ``func`` (west setup at SS: 56.11 ps on the reference pin, 84.63 ps plain), and up to
61.6 ps more in ``shift`` and ``capture`` at SS, where ``scan_clk`` arrives latest. The model check compares
like with like and is not affected, but a top that takes the plain numbers reads its port slack that much
away from the block's own sign-off.

Abstract
--------

``scripts/abstract_lef.py`` kept 808 reserved M7 tracks open, each 0.096 um wide over the 232.47 um height,
looked at 53,312 M7 shapes of wiring and vias and found none of them in an open track. VDD and VSS got 18,441
and 18,303 shapes on M8 and M9. ``make check-abstract`` passed every abstract rule (``808 of 808 reserved
M7 tracks free from the south edge to the north edge``). The router's abstract of the same layout, held to
the same rules, failed ``abstract reserved tracks`` with 0 of 808 free, and so did
``tests/cases/abstract_bloated.lef`` in ``make check-floorplan-fails`` (0 of 867 on its own grid).

``make check-abstract-route`` routed the small top of Implementation flow (Abstract) against the new
abstract:

::

    PASS  abstract route violations: 0
    PASS  abstract route crossing 1: across the block on the reserved M7 track at x 52.048 um
    PASS  abstract route crossing 2: across the block on the reserved M7 track at x 103.312 um
    PASS  abstract route pin apb_clk: reached from the top's port
    PASS  abstract route pin scan_clk: reached from the top's port
    ABSTRACT ROUTE PASS

Against the router's own abstract (``make check-abstract-route-fails``), global routing counted no track
across the block's edge for the two crossings and stopped with congestion, and the check failed.

Run times
---------

On the copied layout, with 4 threads and one session at a time: ``make views`` 145 s from an empty views
folder (arrivals, nine models, three SDC files and the abstract, of which 21 s is the abstract),
``make check-models`` 16 s on a warm file cache (92 s the first time), ``make check-models-fails`` 3 s,
``make handoff`` 1 s, ``make check-abstract`` 2 s, and ``make check-abstract-route`` and
``make check-abstract-route-fails`` 2 s together.

Not run or not checked
----------------------

- The full ``make check-floorplan`` was not run: the old-outline folder holds no ``place.def``, so only its
  abstract part (``make check-abstract``) ran. ``make ci``, which now builds the routed layout for that
  check, was not run.
- The routed top tried two crossings and the first M5 pin on the south and north edges only. Pins on M4
  at the west and east edges, a crowded top and the top's supply connection to the M9 straps were not
  tried.
- The models and flat runs use the flow's extraction (``final.spef``), not the sign-off's own parasitics,
  which add via resistance. Internal paths of the block are not in the models and were not compared.
- The views of the new outline are still to be written; the targets take everything from ``build/flow``.
