groute_base
===========

``make groute NUM_CORES=6`` (pinned to six cores) ran global routing on ``cts_base`` with
``constraints/func.sdc`` and both corners, followed by the flow's repair at global route and
antenna repair. ``flow/route_layers.tcl`` (``PRE_GLOBAL_ROUTE_TCL``) routes signals and clocks
on Metal2 to Metal5, with Metal1 left to pin access as ``MIN_ROUTING_LAYER`` says, and
nothing above Metal5. Its adjustments are 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4
and Metal5, on the 0.48 by 0.42 um tracks of ``flow/tracks.tcl``. They are set in the hook and
not in the platform's routing script, because the placer reads that script too. The stage
database is ``5_1_grt.odb``.

.. code-block:: text

   Metal2     Vertical       762133        251321          67.02%
   Metal3     Horizontal     906047        432435          52.27%
   Metal4     Vertical       769422        617869          19.70%
   Metal5     Horizontal     899745        739319          17.83%

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          251321         86440           34.39%             0 /  0 /  0
   Metal3          432435        131806           30.48%             0 /  0 /  0
   Metal4          617869         81930           13.26%             0 /  0 /  0
   Metal5          739319         48142            6.51%             0 /  0 /  0
   Total          2040944        348318           17.07%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3366619 um

   [INFO RSZ-0038] Inserted 153 buffers in 150 nets.
   [INFO RSZ-0032] Inserted 12 hold buffers.
   [INFO ANT-0002] Found 0 net violations.

Overflow is 0 after five extra iterations. The incremental routes after repair printed no
congestion table of their own, and the antenna check after repair found no violation.

Slack
-----

The flow's own figures, global-route parasitics, both corners in one session
(``flow/slack_report.tcl``, ``POST_GLOBAL_ROUTE_TCL``):

.. code-block:: text

   corner slow
     setup worst slack -0.701 ns, total negative slack -11.870 ns
     hold worst slack 0.089 ns, total negative slack 0.000 ns
   corner fast
     setup worst slack 1.637 ns, total negative slack 0.000 ns
     hold worst slack -0.366 ns, total negative slack -2.634 ns

.. code-block:: text

   east_data[0] (output)                  12.13   12.83   -0.70 (VIOLATED)
   u_core.u_east_tx.remaining[15]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   17.92   18.48   -0.56 (VIOLATED)
   test_bist_done (output)                 8.22    8.49   -0.27 (VIOLATED)
   east_frame (output)                     7.54    7.17   -0.37 (VIOLATED)

All failing endpoints belong to the east link or the BIST outputs; ``core_clk`` registers
meet setup with +0.12 ns and hold with the 0.05 ns margin.

Since generated clocks mix corners in a two-corner session, ``5_1_grt.odb`` was read again
in separate sessions with the stored guides (``read_guides``, ``estimate_parasitics
-global_routing``), once with one corner loaded and once with both:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Hold TNS (ns)
   * - slow alone
     - -0.087
     - -0.110
     - -0.152
     - -1.254
   * - fast alone
     - +2.737
     - 0
     - -0.061
     - -0.706
   * - both, slow corner
     - -0.645
     - -5.762
     - -0.152
     - -1.314
   * - both, fast corner
     - +1.646
     - 0
     - -0.316
     - -4.653

With one corner loaded the east clocks meet setup and hold. What remains is
``test_bist_fail`` and ``test_bist_done`` (-0.09 and -0.02 ns at the slow corner), SRAM
``A_DIN[7]`` and ``A_DIN[6]`` of column 2 in hold (-0.15 ns at the slow corner, -0.05 ns at the
fast one) and ``u_core.u_mbist.request_q`` in hold (-0.06 ns, fast). The separate sessions read
0.24 ns less slow-corner hold slack than the flow's own report on the same database; the
cause of that difference was not found.

Decision
--------

Detailed routing was not started. Overflow is 0, but the flow's setup WNS is -0.70 ns, well
outside 0.2 ns. With one corner loaded it is -0.09 ns, yet hold then misses by 0.15 ns at an
SRAM input. Ways forward: repair the east link and hold in one-corner sessions, or keep the
east clocks out of the two-corner hold repair; agree the BIST output budget, which lies in
the constraints.

Run time 6:34 and 1.2 GB peak: pin access 113 s, global route 18 s, repair_design 189 s,
repair_timing 20 s. Repeated after ``make place`` had rebuilt an unchanged placement, it gave
the same overflow and slack in 5:54. The database holds 41,258 cells, 7,737 of them buffers and delay cells,
and 790,915 um2 of standard cells, 62.2 % of the core with the SRAMs.

Not checked
-----------

- No detailed route, so no DRC or antenna result from the router, and no extracted parasitics.
- Shift, capture and bist modes were not timed.
