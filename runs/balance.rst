balance
=======

``make groute FLOW_VARIANT=balanced NUM_CORES=6`` from the ``cts_corners`` placement, with
``flow/balance_trees.tcl`` in the clock-tree hook ahead of repair. The tree builder balances
each quadrant tree on its own, and tree 0, which reaches the north pads, came out 0.44 ns
later than tree 1. The step adds a ``sg13g2_buf_8`` at the root of the earliest tree, right
after its group mux, and repeats until every mean lies within 0.05 ns of the latest:

.. code-block:: text

   tree means: 3.112 2.669 2.847 2.737 ns
   tree means: 3.112 2.651 2.847 2.737 ns
   ...
   tree means: 3.112 3.143 3.156 3.126 ns
   Added 16 buffers at the quadrant tree roots.

The first buffer on tree 1 made it faster, since it drives the root load better than the mux,
and every later one added about 0.1 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cts_corners``
     - ``balance``
   * - Skew between tree means (ns)
     - 0.443
     - 0.061
   * - Hold buffers after the per-mode sessions
     - 130
     - 106
   * - Hold buffers added, func at the fast corner
     - 79
     - 50
   * - Global route setup WNS, slow (ns)
     - +0.202
     - +0.149
   * - Global route hold WNS, slow (ns)
     - +0.054
     - +0.057
   * - Global route overflow
     - 0
     - 0

Figures from ``make layout-check FLOW_VARIANT=balanced CHECK_ODB=4_cts.odb`` and the flow's
slack report. Insertion delay rises by about 0.45 ns on trees 1 to 3, which costs the east and
BIST pins nothing, since the east pins have their forwarded clock and the BIST pins two
periods. The balanced flow became the committed one.
