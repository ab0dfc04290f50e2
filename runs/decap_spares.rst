decap_spares
============

Release 1.0 filled every free site of the core rows with fill cells. The flow left the kit's decap
cells out on the grounds that they broke the kit's Metal1 spacing beside some cells, and no run
showed it. These runs put decap cells and spare cells into the base layers.

Decap cells after routing (trial ``decapfill``)
-----------------------------------------------

``scripts/decap_fill_trial.tcl`` took release 1.0's routed database (``5_2_route.odb``) and placed
fillers after routing as the platform does, ``sg13g2_decap_8`` and ``sg13g2_decap_4`` first and
``sg13g2_fill_2`` and ``sg13g2_fill_1`` in the gaps they leave. That placed 53,837 decap cells
among 76,807 fillers. The flow's merge wrote the GDS, and the kit's ``run_drc.py`` ran on it,
first with the tables ``metal1``, ``cont`` and ``via1``:

.. code-block:: text

   6_final_bluffton_chip_full.lyrdb: 18 rules, 0 markers

and then with every table of the main deck but density (``--no_density``, four parts):

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Where
   * - every Metal1, Cont, Via1, Activ, GatPoly, NWell and implant rule
     - 0
     -
   * - ``metal1_pin_Offgrid``
     - 4,096 (the report's cap)
     - pin shapes of the top cell at 1 nm positions; the same run on release 1.0's own flow GDS,
       which has no decap cell, gives the same 4,096
   * - ``Pad.fR_M2`` to ``Pad.fR_TM2``
     - 915
     - inside the pad cells, as in release 1.0

So the problem that the old comment named was not reproduced: no marker lies in or beside a decap
cell, and the neighbouring cells that the comment had in mind could not be named. The kit's extra
rules (``sg13g2_maximal``) were stopped after 50 minutes and not run.

Decap cells are still placed ahead of detailed routing rather than after it
(``flow/decap_cells.tcl``, ``PRE_DETAIL_ROUTE_TCL``), so that the router works around their Metal1
and no spacing depends on what a later fill puts next to a routed pin. They take every free site
but 744 reserve windows of 14 sites (6.72 um), one every 100 um in every fourth row, staggered by
50 um, 10,400 sites in all. After the first repair at global route, release 1.0 added 31 antenna
diodes in detailed routing and 33 cells in its ECO (16 buffers, 2 diodes and 15 hold cells), each
placed beside the pin that it serves, about 500 sites in all. The windows hold about twenty times
that, and no cell of the core is more than 50 um along its row or four rows from one. The ECO removes only the ``sg13g2_fill_*`` cells, so the decap cells stay where the
router saw them, and it holds every unchanged cell in place during its legalization.

Spare cells
-----------

``flow/spare_cells.tcl`` runs after global placement and scan stitching. It gives every register a
unit by its name (the eight columns, builder, trigger queue, west receiver and word decode, east
link, SPI and CSR, BIST and test) and every gate the unit of the register whose fan-in it drives,
and it puts the cells on the SRAM pin nets into a unit of their own. Clusters of twelve cells (two
``inv_2``, two ``nand2_2``, two ``nor2_2``, ``a21oi_2``, ``mux2_2``, ``xor2_1``, ``buf_4`` and two
``dfrbp_1``) go to k-means centres of each unit's cells, 40 clusters shared by cell count and at
least one a unit, four for the SRAM channels:

.. code-block:: text

   [INFO FLW-0160] Spare clusters: 4 for SRAM channels (1189 cells).
   [INFO FLW-0160] Spare clusters: 4 for column 0 (3449 cells).
   [INFO FLW-0160] Spare clusters: 3 for trigger queue (2568 cells).
   [INFO FLW-0160] Spare clusters: 1 for east link (177 cells).
   [INFO FLW-0161] Spare cells: 564 in 47 clusters, 188 tie cells, 37541 logic cells in units.

The 564 cells are 1.7 % of the 33,277 logic cells. A typical metal fix needs a gate or two and
perhaps a flop, and each unit then has a cluster within about 200 um of its logic, most within
100 um. Every input is tied low by a ``tielo`` cell of at most eight loads, so the flops sit in
reset with their clock low and stay off the trees and chains. The gates and tie cells are
``dont_touch``; the flops are not, because a ``dont_touch`` flop stops the tree builder.

First run (``base_layers``, commit ``054117f`` with the ECO's setup margin at 0.1 ns)
-------------------------------------------------------------------------------------

Detailed routing took 31 minutes (23 in release 1.0) and ended with no violation. Every check
of DRC, LVS, antenna, equivalence, crossings, gate-level simulation, placement and routing passed
with the decap and spare cells. Three checks failed:

.. code-block:: text

   fail pins: 1316 supply pins are on no net of their kind (global_connect ties cells that were added late): spare_1_1/VDD, ...
   error run: the current of spare_1_1, spare_1_2, spare_1_3 and 655 more cannot be counted
   fail recovery/func/slow_1p08V_125C: -0.052586 ns, u_core.u_clock_reset.event_reset_q$_DFF_PN0_/Q to u_core.u_east_tx.east_data[0]$_DFF_PN0_/RESET_B
   pass hold/func/fast_1p32V_m40C: 0.02143 ns, west_data[7] to u_core.u_west_rx.pad_data[7]$_DFF_PN0_/D

``global_connect`` skips ``dont_touch`` cells, so the spare gates and tie cells never reached the
supplies. The spare script now connects them before it marks them.

The recovery path runs through ``fanout15404``, a ``buf_1`` that ``repair_design`` added in the
ECO's slow session to split a fanout of 9. It drives 187 fF at a slew of 1.18 ns. The session timed
the new net without wires (``EST-0027``) and read +0.40 ns as its worst setup; once routed, the path
read -0.05 ns. The hold delay cell on ``west_data[7]`` met the 0.06 ns margin in its session the same
way and read +0.021 ns at sign-off. The ECO now runs a slow setup session after the design session,
the hold sessions twice over func, shift and capture at 0.07 ns, and a last setup check, each on a
new extraction. A setup margin of 0.5 ns in the ECO resized one cell on the worst reset path from
+0.40 to +0.75 ns in a trial session.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0
     - ``base_layers``
   * - Decap cells
     - 0
     - 51,554
   * - Spare cells
     - 0
     - 564 in 47 clusters
   * - Worst setup slack
     - +0.537 ns
     - -0.053 ns
   * - Worst hold slack, fast corner
     - +0.028 ns
     - +0.021 ns
   * - Power in func, typical corner
     - 54.3 mW
     - 54.0 mW
   * - Leakage in func, typical corner
     - 12.9 uW
     - 50.7 uW

Record run (``base_layers_2``, commit ``6d0ec4e``)
-------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit ``6d0ec4e`` with an empty build
folder, at eight threads, took 3 hours 11 minutes beside other runs. The ECO's sessions read:

.. code-block:: text

   before the ECO, func at slow: setup 0.402 ns, hold 0.086 ns        (design session)
   before the ECO, func at slow: setup -0.050 ns, hold 0.088 ns       (setup session, 2 cells resized, +0.613 ns)
   before the ECO, func at fast: setup 2.585 ns, hold -0.010 ns       (hold, round 1, 8 delay cells)
   before the ECO, func at fast: setup 2.585 ns, hold 0.019 ns        (hold, round 2)
   before the ECO, func at slow: setup 0.204 ns, hold 0.187 ns        (last setup check, 2 cells resized)

The second hold round found the ``west_data`` input paths at +0.019 ns against its margin of 0.07
ns and added nothing, so ``repair_timing -hold`` does not reach them. Sign-off agreed with that
figure. The hold cells of round 1 had taken setup to +0.204 ns at the slow corner, which the last
setup session restored.

.. code-block:: text

   SIGNOFF PASS bluffton-func: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS bluffton-shift: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The bist power and IR passed, as did the floorplan, layout, four-state reset and BIST netlist checks.
The scan shift simulation passed on the design, with every chain flushed and captured, but its
self-test failed: its coverage finding counted the 94 spare flops as flops left without scan, so
two planted faults whose traces must otherwise pass were not judged. The spare flops are now exempt,
and the script run again on the same netlist passed (``SCAN SIM PASS``). The bench at this commit
is that of release 1.0; the bench phases added after it ran on the earlier netlists only.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0
     - ``base_layers_2``
   * - Worst setup slack, every mode and corner
     - +0.537 ns
     - +0.506 ns
   * - Worst hold slack at the fast corner, func and bist
     - +0.028 ns
     - +0.019 ns (``west_data[7]``)
   * - Worst hold slack at the fast corner, shift and capture
     - +0.048 ns, +0.045 ns
     - +0.071 ns, +0.071 ns
   * - Power, func, shift, bist
     - 54.3, 34.3, 59.2 mW
     - 54.0, 34.2, 58.9 mW
   * - Static IR drop, func, shift, bist
     - 0.687 %, 0.331 %, 0.743 %
     - 0.651 %, 0.318 %, 0.701 %
   * - Leakage, typical corner
     - 12.9 uW
     - 50.7 uW (the decap cells' 791 pW each)
   * - Placed cells
     - 44,086
     - 44,829
   * - Decap cells
     - 0
     - 51,554, 1,692 pF (``doc/decap_cells.rst``)
   * - Spare cells
     - 0
     - 564 in 47 clusters, 188 tie cells (``doc/spare_cells.rst``)

The static drop fell although power barely moved; leakage rose fourfold and is still 0.1 % of the
total. Hold at the west link inputs is the one figure below release 1.0, and below the target of
+0.041 ns, after three attempts: extraction between the ECO sessions, a margin of 0.07 ns, and a
second round of hold sessions. The path is the pad's output straight into ``u_west_rx`` through one
``dlygate4sd3_1``; a fix that the resizer does not make, such as a second delay cell placed by
``flow/eco_hold_cells.tcl`` at a margin above the resizer's, was not run. The cause turned out to lie
in the ECO session itself, and its fix is recorded in ``runs/release_1_1.rst``.
