cts_base
========

``make cts NUM_CORES=6`` (pinned to six cores) ran the resizer with the scan stitching of
``scan_stitch``, detailed placement and the clock tree on the ``place_lb4`` placement, with
``constraints/func.sdc`` and both corners. Settings: ``CTS_CLUSTER_SIZE = 8``,
``CTS_BUF_DISTANCE = 100``, ``HOLD_SLACK_MARGIN = 0.05``, ``SKIP_CTS_REPAIR_TIMING = 1``. The
hook ``flow/cts_repair.tcl`` sets ``::clock_tree_built``, reads ``FLOW_SDC_FILE`` again,
repairs setup and hold at both corners and runs detailed placement;
``flow/clock_report.tcl`` then reports the four quadrant trees. The stage database is
``4_cts.odb``; ``cts.png`` is its picture, drawn by ``flow/picture.py``.

.. code-block:: text

   Took 8 seconds: clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 -sink_clustering_size 8
   worst slack max -1.36
   worst slack min -1.49
   [INFO RSZ-0032] Inserted 422 hold buffers.
   worst slack max -1.26
   worst slack min -0.30
   tns max -32.44

Quadrant trees
--------------

Arrivals at the clock pins of the flops, clock gates' flops and SRAMs under each group mux,
after repair, with placement parasitics. Late arrivals are at the slow corner, early ones at
the fast corner; both count from the ``core_clk`` port, pad included.

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - Tree buffers
     - Late arrival (ns)
     - Mean late arrival (ns)
     - Earliest early arrival (ns)
     - SRAM clock pins, late (ns)
   * - 0
     - 1,617
     - 510
     - 2.278 to 3.420
     - 3.135
     - 0.987
     - column 0: 2.474, column 1: 2.278
   * - 1
     - 1,336
     - 307
     - 2.068 to 2.884
     - 2.693
     - 0.931
     - column 2: 2.187, column 3: 2.068
   * - 2
     - 1,642
     - 531
     - 2.207 to 3.050
     - 2.867
     - 0.953
     - column 4: 2.207, column 5: 2.295
   * - 3
     - 1,597
     - 470
     - 2.190 to 2.873
     - 2.780
     - 0.954
     - column 6: 2.288, column 7: 2.190

.. code-block:: text

   skew between group means 0.442 ns, spread of all sink arrivals 1.352 ns

Every SRAM clock pin is on its quadrant's tree, which the report checks. The tree builder
gives the SRAMs a macro tree of their own under each group, so they are clocked 0.5 to
0.9 ns ahead of their group's mean; that favours the read path and costs hold on the inputs.
Group 0 is latest, by 0.44 ns against group 1. The sink counts leave out the flops behind the
test muxes (west, SPI, east), which outside test mode take other clocks.

``report_clock_skew`` reads more, because it also counts the nine flops clocked ahead of the
group muxes, among them the core reset synchronizer and the east dividers, which get no share
of the trees' delay:

.. code-block:: text

   Clock core_clk
      1.24 source latency u_core.u_clock_reset.u_reset_sync_core.sync_rst_n$_DFF_PN0_/CLK ^
     -3.04 target latency u_core.u_csr.u_sync_spare.sync_stage1[2]$_DFF_PN0_/CLK ^
   --------------
     -1.65 setup skew

Slack
-----

From ``flow/slack_report.tcl`` at the end of the hook, placement parasitics, both corners
loaded (a separate session on ``4_cts.odb`` gave the same figures):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Hold TNS (ns)
   * - slow
     - -1.255
     - -32.439
     - +0.101
     - 0
   * - fast
     - +1.257
     - 0
     - -0.299
     - -2.055

Every path between ``core_clk`` registers meets (worst +0.17 ns, a column FIFO read pointer).
What fails is the east link and the BIST outputs:

.. code-block:: text

   u_core.u_east_tx.remaining[15]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   17.96   19.22   -1.26 (VIOLATED)
   east_data[1] (output)                  12.17   13.20   -1.03 (VIOLATED)
   u_core.u_east_tx.east_data[4]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    5.31    6.09   -0.78 (VIOLATED)
   test_bist_fail (output)                 8.22    8.91   -0.69 (VIOLATED)
   east_frame (output)                     7.54    7.17   -0.37 (VIOLATED)

Diagnosis
---------

In the slow-corner path to ``remaining[15]`` the capture clock reaches the divider with
fast-corner delays (``core_clk (in)`` 0.09 ns and the pad 0.07 ns, against 0.30 and 0.25 ns
on the launch side). With two corners in one session the generated east clocks mix the
corners' latencies, as the closing notes on every kit describe. Hold repair then met
the same mixing at the fast corner and put delay cells on these paths, ten
``sg13g2_dlygate4sd3_1`` on the path to ``remaining[15]`` alone, which costs setup. With one
corner loaded the east clocks meet at global route (see ``groute_base``). The BIST outputs
have a zero output delay against ``core_clk`` with 10 pF on the pad; they fail by 0.09 ns at
the slow corner with one corner loaded.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Setup TNS (ns)
     - Hold buffers
   * - 1
     - first stitching, scan enable unbuffered
     - -1.18
     - -0.31
     - -30.75
     - 369
   * - 2
     - scan enable buffered, chain 7 starting on an east flop
     - -4.98
     - -2.53
     - -34.60
     - 6
   * - 3
     - stretches behind test muxes inside their chains
     - -1.26
     - -0.30
     - -32.44
     - 422

Figures are the tool's own lines after repair in the hook. Run 3 was repeated once
``make place`` had rebuilt an unchanged placement (same database checksum), with the same
tree, repair and figures. Run times of run 3: resizer with
stitching 0:27, detailed placement 0:21, clock tree with repair 0:55. After the tree the
database holds 41,093 cells, 7,572 of them buffers and delay cells (1,591 in clock trees,
422 for hold), and 788,108 um2 of standard cells, or 62.1 % of the core with the SRAMs.

Not checked
-----------

- The east clocks were not repaired in one-corner sessions, and no hold margin was
  excluded for them in the two-corner repair.
- Shift, capture and bist modes were not timed.
