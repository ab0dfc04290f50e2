cts_corners
===========

``make cts NUM_CORES=8`` on a fresh synthesis and placement, with the BIST port registers in
the RTL. Two things changed against ``cts_base``.

The flow's sessions load the slow corner alone (``CORNERS = slow``). In ``cts_base`` and
``groute_base`` both corners were loaded, and the divided and forwarded east clocks then got
latencies from both corners, so the flow reported setup -0.70 ns and hold -0.37 ns on the east
link where one-corner sessions read -0.09 and -0.06 ns. Hold at the fast corner is now repaired
by ``flow/corner_repair.tcl`` in one session per mode (func, shift, capture) with a margin of
0.05 ns.

The first run of the per-mode sessions showed two constraint faults. Capture had hold misses
of up to 1.21 ns at the chain heads and at ``west_rx``, because the tester inputs carried a
minimum input delay of 0 ns, and the 65 delay cells that repaired them pushed the scan-in paths
over the 8 ns west crossing bound in func (-2.31 ns at a chain head):

.. code-block:: text

   before repair, capture at fast: setup 4.315 ns, hold -1.212 ns
   u_core.g_column[1].u_column.u_column_fifo.capture_word[0]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)    1.43    0.22   -1.21 (VIOLATED)
   before repair, func at slow: setup -2.307 ns, hold 0.155 ns
   u_core.g_column[4].u_column.g_region[0].u_region.g_entry[0].tot[2]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)    7.42    9.73   -2.31 (VIOLATED)

The tester changes its inputs 45 ns into the shift cycle and 5 ns before a capture edge, so
shift and capture now give them a window of 2.5 ns (minimum input delays of 5.0 and 17.5 ns).
In test mode ``rst_n`` resets every flop directly and missed the 8 ns bound by 0.79 ns; the
tester changes it only with the clocks stopped, so test modes bound it to 20 ns. The BIST
outputs missed their zero output delay by 0.24 ns, since the quadrant tree's 3.3 ns insertion
and the pad's 4.6 ns into 10 pF leave nothing of the period. They now leave through port
registers and are timed over two core periods, with a bench check on consecutive changes.

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Hold buffers added
   * - func, slow
     - +0.573
     - +0.100
     -
   * - shift, slow
     - +2.442
     - +0.100
     -
   * - capture, slow
     - +4.237
     - +0.100
     -
   * - func, fast
     - +2.408
     - +0.050
     - 79
   * - shift, fast
     - +4.077
     - +0.050
     - 2
   * - capture, fast
     - +4.742
     - +0.050
     - 20

With the tree's own 29, the database holds 130 hold buffers (0.27 % of the cell area,
``make layout-check CHECK_ODB=4_cts.odb``). The quadrant tree means lie 0.443 ns apart
(3.112, 2.669, 2.847 and 2.737 ns), which fails the 0.15 ns limit of the layout check and led
to ``balance``.

Global routing of this database (``make groute``) had no overflow and slow-corner setup
+0.202 ns and hold +0.054 ns. The placement estimate at the fast corner read hold +0.050 ns in
all three modes. The database was routed as ``route_base``.
