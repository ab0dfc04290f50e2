route_base
==========

``make route NUM_CORES=8`` and ``make final`` on the ``cts_corners`` global route. The first
attempt placed filler cells in ``PRE_DETAIL_ROUTE_TCL``, ahead of the router. Routing
converged, but the router's antenna repair then found no free site for its six diodes:

.. code-block:: text

   [INFO DRT-0267] cpu time = 01:25:53, elapsed time = 00:11:53, memory = 2910.52 (MB), peak = 3376.40 (MB)
   [INFO GRT-0012] Found 6 antenna violations.
   [INFO DPL-0034] Detailed placement failed on the following 6 instances:
   [ERROR DPL-0036] Detailed placement failed.

The hook was dropped, and fillers follow the antenna repair in the flow's own fill stage, without
decap cells. The second attempt ran five passes to 0 violations in 12 minutes, repaired the six
antenna nets with diodes and routed them in a second round of 5 minutes, 24 minutes for the
stage with pin access:

.. code-block:: text

   Completing 100% with 5844 violations.
   Completing 100% with 2607 violations.
   Completing 100% with 2008 violations.
   Completing 100% with 69 violations.
   Completing 100% with 0 violations.
   [INFO GRT-0015] Inserted 6 diodes.
   Total wire length = 2479062 um.
   Total number of vias = 311467.

Signals use Metal2 to Metal5 (662, 939, 571 and 307 mm), with nothing on Metal1 or above
Metal5. Peak memory was 3.7 GB. The final stage extracted the routing and read slow-corner
setup +0.60 ns with its own report.

Sign-off on this database
-------------------------

A whole ``signoff run`` (func activity, ``--out build/signoff/base-func``) on this database, with
the GDS as the flow streamed it, without seal ring or Activ fill, took 20 minutes. LVS, power,
IR drop, gatesim on the final netlist, equivalence, crossings, clocks and every timing check but
two passed:

- hold at the fast corner missed by 0.043 ns on 11 endpoints in every mode, scan links from a
  gated branch of tree 0 into its ungated branch (``tot[4]`` to ``refused_count[0]/SCD``);
- electrical: slew at SRAM inputs (``A_WEN`` of column 6, 1.13 ns against 0.60 ns),
  capacitance at SRAM outputs (``A_DOUT[19]`` of column 6, 117 fF against 64 fF) and fanout
  (16 at the root of the ``spi_sclk`` tree, 13 at placement buffers).

DRC found only the density rules, since the flow's metal fill was off (``USE_FILL``) and no
Activ or GatPoly fill existed yet. The routing check counts the 48 signal ports, which stand on
their TopMetal2 bond pads, as nets above Metal5. What followed: the SDC's fanout limit of 8, slew
and capacitance margins of 20 % for repair, a fanout split on clock nets after the tree, a timing
ECO on the routed database, the flow's metal fill and the GDS stage.
