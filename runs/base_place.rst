base_place
==========

``make place`` ran from synthesis through global placement on the netlist of
``base_synth`` with ``constraints/func.sdc``, both corners loaded and 8 threads.

Result
------

The placement checks stopped the run with a non-zero exit:

.. code-block:: text

   Warning: There are 19 unconstrained endpoints.
     east_clk
     u_core.u_clock_reset.u_sync_bist.sync_stage1$_DFF_PN0_/D
     u_core.u_csr.u_sync_spare.sync_stage1[0..15]$_DFF_PN0_/D
     u_core.u_sync_east_busy.sync_stage1$_DFF_PN0_/D
   FAIL setup: Warning: There are 19 unconstrained endpoints.
   [ERROR FLW-0120] 1 placement checks failed.

The first stages of the synchronizers behind ``east_busy``, ``test_bist_en``
and the spare pads have only a ``set_max_delay -from`` on their ports and no
input delay, and the forwarded clock port ``east_clk`` has no output delay. The
constraints need input delays on those ports, or the check an agreed
exception, before ``make place`` can pass.

For the figures below, the global placement step was repeated once with a
scratch copy of the SDC that adds a zero input delay on the asynchronous inputs
and a zero output delay on ``east_clk``. That copy is not part of the
repository. The placement itself reads the constraints from the floorplan, so
only the check saw the difference, and it passed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 2,250 um by 2,250 um, 72 pads, 18 to an edge at an 85 um pitch
   * - Core
     - 1,514.4 um by 1,515.8 um, 2,295,497 um2
   * - Gap between the SRAM pairs
     - 510.4 um
   * - Utilization at the first floorplan
     - 52.9 %
   * - Utilization after scan replacement
     - 57.4 %
   * - Utilization after global placement
     - 58.8 %
   * - Scan flops
     - 6,646 swapped, 61 kept (dividers, stagger flop, synchronizers)
   * - Cells after global placement
     - 38,972 standard cells, 4,228 of them buffers
   * - Worst setup slack
     - -0.27 ns, ``east_data[7]`` against ``east_clk`` (slow corner)
   * - Worst setup slack on core_clk
     - +0.63 ns, ``u_mbist.read_capture[254]`` (slow corner)
   * - Worst hold slack
     - -0.42 ns at the slow and -0.18 ns at the fast corner, SRAM ``A_DIN``
       of column 4 before the clock tree
   * - Total negative setup slack
     - -1.91 ns

Slack is from placement parasitics with ideal clocks.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - Yosys
     - 0:51
     - 348 MB
   * - Floorplan and scan replacement
     - 0:41
     - 284 MB
   * - Macro placement
     - 0:02
     - 179 MB
   * - Tap cells and row cutting
     - 0:01
     - 135 MB
   * - Power grid and grid check
     - 0:02
     - 182 MB
   * - Global placement and checks
     - 2:58 to 3:08
     - 771 MB

Checks on bad input
-------------------

The floorplan check passed on this run. Run once with ``MAX_ROUTING_LAYER =
TopMetal1`` and ``MACRO_CHANNEL = 100`` on the command line, it failed with
exit status 1:

.. code-block:: text

   FAIL MACRO_CHANNEL is 100 um, not 120 um
   FAIL MAX_ROUTING_LAYER is TopMetal1, not Metal5
   Floorplan check failed: 2 findings.

The constraint check reads the SDC again and fails on any object that is not
found. Reading a copy of ``func.sdc`` with an added ``set_input_delay`` on a
port ``west_strobe`` gave ``[WARNING STA-0366] port 'west_strobe' not found.``,
which the check turns into a failure.

The picture of the placed design is ``placed.png``.
