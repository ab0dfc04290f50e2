place_lb4
=========

``make place`` ran synthesis, floorplan, scan flop replacement, macro
placement, the power grid and global placement on ``synth_lb4`` with
``constraints/func.sdc``, both corners and 8 threads. Every placement check
passed, which ``base_place`` had not.

.. code-block:: text

   worst slack max -0.30
   worst slack min -0.44
   tns max -2.01
   [INFO FLW-0121] Placement checks passed: constraints, endpoints, 8 macros, supplies.

Diagnosis and fix
-----------------

``base_place`` stopped on 19 unconstrained endpoints. Eighteen are the first
stages of the synchronizers behind ``east_busy``, ``test_bist_en`` and the
spare pads, which ``set_max_delay -ignore_clock_latency`` bounds, and one is
the ``east_clk`` port, which carries the forwarded clock. OpenSTA lists both
kinds as unconstrained because neither has a clocked path. The sign-off
command's early run judges all 19 as constrained. The placement check now
names exactly these endpoints by pattern and still fails on any other
unconstrained endpoint.

Worst paths
-----------

Setup at the slow corner with placement parasitics and ideal clocks, from a
separate OpenSTA session on ``3_3_place_gp.odb``:

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoint
     - Slack (ns)
   * - core_clk
     - ``g_column[3].u_column.u_column_fifo.read_pointer[8]``
     - +0.10
   * - core_clk
     - ``g_column[3].u_column.u_column_fifo.u_sram.u_macro/A_MEN``
     - +0.72
   * - core_clk
     - ``u_mbist.read_capture[150]``
     - +0.74
   * - east_clk
     - ``east_data[7]`` (output)
     - -0.31
   * - east_clk
     - ``east_frame`` (output)
     - -0.03
   * - east_clk_data
     - ``u_east_tx.east_data[0]``
     - +2.33
   * - spi_sclk
     - ``u_spi_slave.request_address[0]``
     - +2.55

The east outputs are the only misses. With ideal clocks the forwarded
``east_clk`` has no pad delay on its own path, while the data path carries the
10 pF output pad, so this figure is pessimistic by the clock pad's delay and
will change once clocks are propagated. The worst miss, 0.31 ns, is 3.7% of
the 8.474 ns period, inside the 5% that the trial netlist allows. The
core_clk paths meet the period with scan flops, clock gates, 5% derates and
0.25 ns of uncertainty in. The worst of them runs from the FIFO's fill
compare into its read pointer in column 3, on the SRAM side of the channel.
Hold is not judged before the clock tree.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - ``base_place``
     - ``place_lb4``
   * - Utilization at the first floorplan
     - 52.9%
     - 52.5%
   * - Utilization after global placement
     - 58.8%
     - 57%
   * - Worst setup slack
     - -0.27 ns
     - -0.31 ns
   * - Total negative slack
     - -1.91 ns
     - -2.01 ns
   * - Placement checks
     - failed, 19 endpoints
     - passed

The floorplan target check passed on this run (52.5%, within its 1.5 points of 53%,
hard blockages on the eight SRAMs, soft blockages in the four channels, 18
pads on every edge with the signal pads centred, Metal2 to Metal5 for
signals, a stack gap of 510.4 um). The early sign-off run on the placed
database passed lock, sdc (40 items), constrained (33) and exceptions (3).

Not checked here: clock tree, hold, routing and anything after it. The
channels between the SRAMs of a pair hold soft blockages, and the picture
shows them still empty, so the head and write registers sit outside them.
That costs the SRAM read path some wire, which the clock-tree run will show.
