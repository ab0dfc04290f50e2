ECO development runs for release 1.2
====================================

These runs made ``make eco-route`` (``flow/eco_rev12.tcl``) on a copy of the final database of run
``base_layers_4`` (commit ``d66fd47``), at eight threads, and then ``make eco-gds``. Synthesis of ``rtl/`` at this
commit writes that commit's netlist again (see below), so the copy stands for the rebuilt base database. The
trials decided how the ECO holds the nets that it must not move. Two layouts were signed off from the copy's
build folder, as runs ``eco_dev_1`` and ``eco_dev_2``; neither is the release record, which must come from one
``make signoff SIGNOFF_ARGS=--record`` in a clean clone.

Spares
------

The ECO found 752 spare instances, 564 of them free gates and flops (the rest tie cells), and took the 16 below,
each the free spare of its type nearest to the pins that it joins. The flop's clock is the CSR leaf nearest to it,
traced through buffers to the group 0 mux with no clock gate on the way, and its reset is the reset net of the
nearest CSR counter flop. Location is the lower-left corner in um.

.. list-table::
   :header-rows: 1

   * - Gate
     - Instance
     - Cell
     - Location
     - Pins
   * - valid
     - ``spare_3_33``
     - sg13g2_xor2_1
     - 1295.04, 933.66
     - A request_toggle_sync, B request_toggle_seen
   * - upper_low
     - ``spare_3_30``
     - sg13g2_nor2_2
     - 1284.48, 945.00
     - request_address[6], [5]
   * - middle_low
     - ``spare_3_29``
     - sg13g2_nor2_2
     - 1281.12, 941.22
     - request_address[4], [3]
   * - lower_low
     - ``spare_2_18``
     - sg13g2_nor2_2
     - 1163.52, 820.26
     - request_address[1], [0]
   * - upper_any
     - ``spare_3_28``
     - sg13g2_nand2_2
     - 1272.96, 948.78
     - upper_low, middle_low
   * - lower_miss
     - ``spare_3_27``
     - sg13g2_nand2_2
     - 1262.40, 941.22
     - request_address[2], lower_low
   * - status_address
     - ``spare_43_510``
     - sg13g2_nor2_2
     - 1145.76, 963.90
     - upper_any, lower_miss
   * - status_request
     - ``spare_43_512``
     - sg13g2_mux2_2
     - 1152.48, 963.90
     - S valid, A1 status_address, A0 tied low
   * - status_write_n
     - ``spare_43_507``
     - sg13g2_nand2_2
     - 1126.08, 967.68
     - status_request, request_write
   * - status_write
     - ``spare_43_506``
     - sg13g2_inv_2
     - 1124.16, 967.68
     - status_write_n
   * - status_read
     - ``spare_3_32``
     - sg13g2_mux2_2
     - 1291.20, 929.88
     - S request_write, A0 status_request, A1 tied low
   * - busy_low
     - ``spare_28_325``
     - sg13g2_inv_2
     - 1636.32, 1236.06
     - east_busy_sync
   * - busy_seen_next
     - ``spare_33_391``
     - sg13g2_a21oi_2
     - 1412.64, 1047.06
     - A1 busy_seen (Q_N), A2 busy_low, B1 status_write
   * - read_next_n
     - ``spare_3_31``
     - sg13g2_a21oi_2
     - 1287.36, 929.88
     - A1 status_read, A2 busy_seen (Q), B1 the old next state of read_data[5]
   * - read_next
     - ``spare_3_26``
     - sg13g2_inv_2
     - 1255.20, 929.88
     - read_next_n, drives D of read_data[5]
   * - busy_seen
     - ``spare_33_395``
     - sg13g2_dfrbp_1
     - 1430.88, 1047.06
     - D busy_seen_next, CLK ``clknet_leaf_122`` of the column 0 register tree, RESET_B ``net11468``

40 nets change their pins: the new nets, the tie nets that lose loads, the seven address bits, the request
write, both toggle flops, the synchronized busy, the old next state of ``read_data[5]``, the clock leaf and the
reset net. The flop is a plain ``dfrbp`` and stays off the scan chains.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Holding
     - Result
   * - 1
     - none, fill in place
     - router errors stuck at 277 (270 Metal1 spacing between clock-buffer pins and the rails), 96 other nets
       rerouted after one iteration
   * - 2
     - none, from ``5_route.odb`` (no fill)
     - the same Metal1 errors in the first iterations; the flow's own ECO of run ``base_layers_4`` shows them too
       (488 at its first iteration) and clears them by rerouting the clock nets there
   * - 3
     - held nets as special wiring, fill removed
     - routed the 40 nets alone (5,381 um), then stopped at DRT-0300 before writing the routes back
   * - 4
     - as 3, with the held pins' preferred access points cleared
     - routes written back, 0 other nets rerouted, antenna check 0 violations, 2 router errors left
   * - 5
     - as 4, with a second round in the same session that frees the two crowded held nets
     - the second round stops at DRT-0218 (a guide that does not reach its pins) on a freed net
   * - 6
     - as 4, with the second round in a session of its own
     - 42 nets routed (5,475 um, 432 vias), 0 router errors, 0 other nets rerouted, antenna check 0 violations

Trial 4's two errors are Metal2 spacing between a rerouted tie net (``spare_2_tie_6_net``) and
``u_core.u_csr.counter[104]``, and between ``eco_read_next`` and ``u_core.read_data[6]`` at the D pin of
``read_data[5]``. Both held nets stay where they are, and the changed net cannot pass them within eight
iterations. The flow now runs up to three sessions: a session that leaves errors beside held nets lists those
nets, and the next routes them with the changed ones. Trial 6 is that flow, and its second session ended clean:

.. code-block:: text

   Held nets routed again beside the changed ones: 2 {u_core.read_data\[6\]} {u_core.u_csr.counter\[104\]}
   Held nets: 42119
   [INFO DRT-0199]   Number of violations = 0.
   Router errors on changed nets: 0, with held nets
   Nets routed again beyond those changed: 0
   [INFO ANT-0002] Found 0 net violations.

So 42 nets are routed again: the 40 whose pins change, and the two held nets that one of them could not pass.
This layout is run ``eco_dev_1``.
``scripts/eco_fill.py`` then put back 134,345 of the 134,426 fill shapes; the 81 left out lay within 1 um of a
rerouted net (13 on Metal2, 19 on Metal3, 9 on Metal4, 40 on Metal5, none on Metal1, TopMetal1 or TopMetal2).

Sign-off of eco_dev_1
---------------------

``signoff run signoff/bluffton.toml -D release=1_2`` in the func and shift variants gave 28 passed and three
failures in each. Equivalence proved the patched layout against the synthesized 1.2 netlist, and the frozen
check passed with cells_added 0, cells_removed 0, cells_resized 0 and cells_moved 0. The failures:

.. code-block:: text

   FAIL  routing  fail rules/Metal_Spacing/Metal2: 2 ... clknet_0_u_core.g_column[6].u_column.g_region[0]
                  .u_region.g_entry[3].gated_clk and net11468 at 1434.240 964.925 um, eco_status_write and net10747
                  at 1125.120 1010.705 um
   FAIL  drc      fail rule/M2.b: 2 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (1125.18, 1010.70),
                  (1434.30, 964.92)
   FAIL  record   fail excepted_endpoints: 28412, recorded as 28404 (within 0.02)

Both spacing errors lie between a changed net and a held net that the router had seen as special wiring and
reported no error against. The record check compares with ``runs/signoff.csv``, which holds release 1.1's run.

Fix: ``flow/eco_rev12_release.txt`` names the two held nets, and the ECO routes them with the changed nets from
its first session. In run ``eco_dev_2`` the first session then left one error beside ``u_core.read_data[6]``, and
the second, with that net freed too, ended clean:

.. code-block:: text

   Held nets routed again beside the changed ones: 3 {clknet_0_u_core.g_column\[6\]...g_entry\[3\].gated_clk}
     net10747 {u_core.read_data\[6\]}
   Held nets: 42118
   Router errors on changed nets: 0, with held nets
   Nets routed again beyond those changed: 0
   [INFO ANT-0002] Found 0 net violations.

So 43 nets are routed again in ``eco_dev_2``: the 40 whose pins change and three held nets. The fill step left out
98 of 134,426 fill shapes (14 on Metal2, 19 on Metal3, 26 on Metal4, 39 on Metal5).

Masks
-----

``scripts/gds_layer_diff.py`` compared the hand-off GDS of ``eco_dev_2`` with that of ``base_layers_4``, layer by
layer. Only metal and via layers differ, and TopVia1, TopMetal1, TopVia2 and TopMetal2 are the same. No base
layer differs.

.. list-table::
   :header-rows: 1

   * - Layer
     - Difference (um2)
     - Polygons
   * - Metal1 drawing
     - 0.380
     - 21
   * - Via1
     - 2.282
     - 77
   * - Metal2 drawing, fill
     - 213.881, 1140.675
     - 232, 656
   * - Via2
     - 9.196
     - 259
   * - Metal3 drawing, fill
     - 655.735, 1871.257
     - 144, 1579
   * - Via3
     - 2.130
     - 59
   * - Metal4 drawing, fill
     - 207.290, 790.410
     - 33, 449
   * - Via4
     - 0.361
     - 10
   * - Metal5 drawing, fill
     - 237.554, 1505.468
     - 5, 1064

The Metal1 difference is the Via1 landing on the spares' pins. The fill differences come from both fill steps:
the database fill left out near the rerouted nets and the tiled fill that ``scripts/gds_finish.py`` draws around
them.

Sign-off of eco_dev_2
---------------------

In the func and shift variants, 30 checks passed and only the record check failed, as it must until
``runs/signoff.csv`` is written by the release run. Routing and DRC now pass. Equivalence, the frozen check, the
bench and mutants on the patched RTL, and every timing check passed.

.. code-block:: text

   SIGNOFF FAIL bluffton-func (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL bluffton-shift (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
   fail excepted_endpoints: 28412, recorded as 28404 (within 0.02)

The bench in these runs was release 1.1's bench on the patched RTL, since ``+test=busy_seen`` joined the patch
afterwards. A later ``signoff run signoff/bluffton.toml --only gatesim -j 3`` with the patched bench on the same
database passed 24 of 24 items, ``test=spi+busy_seen`` among them, on the synthesized and the final 1.2 netlist
(three seeds and all-ones start each). The bist variant's power
and IR passed (``--only power,ir``). The frozen check's figures are cells_added 0, cells_removed 0, cells_resized 0 and cells_moved 0, with
nets_rerouted 44. The ECO counts 43 nets that it routed again. ``scripts/def_net_diff.py`` on the frozen check's
own ``start.def`` and ``final.def`` (in the check's folder of the func run) also finds 43 nets that differ: 17 new,
23 with changed pins and 3 whose routing alone changed, the three held nets above; no special net differs. How the
sign-off counts one more was not read.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base_layers_4`` (release 1.1)
     - ``eco_dev_2``
   * - setup, worst over modes, slow corner
     - +0.538 ns
     - +0.538 ns
   * - hold at the fast corner, func, shift, capture, bist
     - +0.070 ns in each
     - +0.070 ns in each
   * - hold at the slow and typical corners
     - +0.197, +0.125 ns
     - +0.197, +0.125 ns
   * - power, func and shift (typical corner)
     - 54.0, 34.2 mW
     - 54.0, 34.2 mW
   * - power, bist (typical corner)
     - 60.4 mW
     - 60.4 mW
   * - drop, func, shift and bist
     - 0.651 %, 0.318 %, 0.715 %
     - 0.651 %, 0.318 %, 0.715 %
   * - leakage
     - 50.7 uW
     - 50.7 uW
   * - timed endpoints, of them excepted
     - 83,244, 28,404
     - 83,252, 28,412
   * - wire length
     - 2,789,660 um
     - 2,793,124 um
   * - synthesized cells (``files.synth``)
     - 41,380
     - 41,727

The eight new endpoints are the flop's and the new pins of the read path. No timing fix was needed, so no spare
buffer is in use; the estimate at the end of the ECO session put the new paths at +5.4 to +6.8 ns of setup. The synthesized count is that of the
1.2 netlist that equivalence compares against; the layout's cells are those of release 1.1.

Own checks on the 1.2 netlist of ``eco_dev_2``: ``scripts/scan_sim.py`` with ``--renamed`` passed (chains of 825
to 827 flops, as at 1.1), ``scripts/netlist_sim.sh reset`` and ``bist`` passed, and ``make layout-check
FLOW_VARIANT=rev12`` passed. Without ``--renamed`` the scan simulation fails, because the synthesized netlist's
``u_core.u_csr.busy_seen`` is the spare ``spare_33_395`` in the layout (``FINDING names``).

Rebuilt base layers
-------------------

A clean clone of commit ``57d6200`` ran ``make final gds`` with an empty build folder at eight threads, about
three hours of flow (it was stopped for 70 minutes while the sign-off runs above used the machine). No input of
the base flow changed between that commit and this one: ``git diff`` touches only ``flow/eco_rev12.tcl``,
``flow/eco_rev12_release.txt`` and the release 1.2 targets of the ``Makefile``. Its results equal run
``base_layers_4``'s:

.. code-block:: text

   cmp base_layers_4/6_final.v  rebuilt/6_final.v     identical
   cmp base_layers_4/6_final.def rebuilt/6_final.def  identical
   scripts/gds_same.py base_layers_4/bluffton_chip.gds rebuilt/bluffton_chip.gds
   same geometry

So the rebuilt base database gives the figures of ``base_layers_4`` (setup +0.538 ns, hold +0.070 ns at the fast
corner in every mode, 44,840 placed cells, 51,554 decap cells, 564 spare cells in 47 clusters), and the copy that
the ECO runs above started from is that database.

Not run
-------

- The release record is not part of these runs. It ran later, with the release runs and the views, as run
  ``eco_rev12_rec`` (``runs/release_1_2.rst``). ``make view-files FLOW_VARIANT=rev12`` did run on ``eco_dev_2``'s
  database, and its check passed (``Views check passed: 4 views against 52 pins of 72 pads``).
- The extra DRC rules and the antenna deck without diode credit on the development GDS (the antenna deck ran on
  the release GDS, ``runs/release_1_2.rst``).
