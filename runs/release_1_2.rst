release_1_2
===========

Release 1.2 is the layout of run ``eco_rev12_rec``, built by ``make signoff SIGNOFF_ARGS=--record`` in a clean
clone of commit ``c839e37`` with an empty build folder, at eight threads. That one command rebuilt release 1.1's
base layers from ``rtl/``, synthesized the patched RTL, ran the metal-only ECO of flow variant ``rev12`` on the
rebuilt final database and signed the result off. Later commits touch only ``doc/``, ``runs/``, the README, report scripts that the flow and
the sign-off do not read, and the Makefile's ``views`` target (section "Views"), so nothing that the layout or the
sign-off reads changed after that run.

.. image:: release_1_2.png

The picture (``scripts/eco_picture.py``, from the GDS of release 1.1 and of this release) shows the window around
every difference of the Metal1 to Metal5 and Via1 to Via4 drawing, 723 by 492 um with its lower-left corner at
1107, 806 um: this release's wiring pale, and the shapes that differ in the colour of their layer (Metal2 blue,
Metal3 green, Metal4 orange, Metal5 purple, vias black). The long Metal5 and Metal3 runs at the top join the
synchronized ``east_busy`` near the east link to the new inverter; the rest lies around the CSR.

The change
----------

``STATUS[5]`` ``BUSY_SEEN`` is set at the end of every ``core_clk`` cycle in which the synchronized ``east_busy``
is high, and held until a chip reset, the event path's reset, or any SPI write to address 0x04 clears it; a write
in the setting cycle leaves it at zero (``doc/interface.rst``, the register table and "Where requests meet";
``doc/spec.rst``). The RTL, model and bench change is the patch ``eco/busy_seen.patch``, which ``make eco-source``
applies to a copy in ``build/eco/source``, so ``rtl/`` still builds release 1.1.

The ECO (``flow/eco_rev12.tcl``) builds the function from 16 spares: a decode of address 0x04 (four ``nor2`` and two
``nand2``), the request's valid (an ``xor2`` of the request toggle's synchronizer and its seen copy) and a ``mux2``
that joins them, the write strobe (``nand2`` and inverter), the next state (``a21oi`` with an inverter of the synchronized busy), the flop, and the
read path into the old next state of ``read_data[5]`` (``mux2``, ``a21oi`` and inverter). The flop is the spare
``sg13g2_dfrbp_1`` ``spare_33_395``. It takes its clock from ``clknet_leaf_122``, a leaf of the column 0 register
tree that the ECO traced through buffers to the group 0 clock mux with no clock gate on the way, and its reset from
``net11468``, the reset net of the nearest CSR counter flop. It is left off the scan chains; the test plan lists
the faults that scan no longer reaches (``doc/testplan.rst``, "Release 1.2 and scan").

Base layers rebuilt
-------------------

The clone's base layers equal release 1.1's, byte for byte:

.. code-block:: text

   cmp base_layers_4/base/6_final.v   eco_rev12_rec/base/6_final.v     identical
   cmp base_layers_4/base/6_final.def eco_rev12_rec/base/6_final.def   identical
   scripts/gds_same.py base_layers_4/bluffton_chip.gds eco_rev12_rec/bluffton_chip.gds   same geometry

So the rebuilt base database gives release 1.1's figures (setup +0.538 ns, hold +0.070 ns at the fast corner in
every mode, 44,840 placed cells, 51,554 decap cells, 564 spare cells in 47 clusters): ``rtl/`` builds release 1.1's netlist and layout again.
The ECO's ``6_final.def`` is also byte for byte that of development run ``eco_dev_2`` (``runs/eco_rev12.rst``).

Spares used
-----------

.. Written by scripts/eco_spares.py from flow/results/ihp-sg13g2/bluffton/rev12/6_final.odb: 16 of 564 spares in use.

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Location (um)
     - Pins and nets
   * - ``spare_2_18``
     - sg13g2_nor2_2
     - 1163.52, 820.26
     - A ``u_core.request_address[1]``; B ``u_core.request_address[0]``; Y ``eco_lower_low``
   * - ``spare_3_26``
     - sg13g2_inv_2
     - 1255.20, 929.88
     - Y ``eco_read_next``; A ``eco_read_next_n``
   * - ``spare_3_27``
     - sg13g2_nand2_2
     - 1262.40, 941.22
     - Y ``eco_lower_miss``; A ``u_core.request_address[2]``; B ``eco_lower_low``
   * - ``spare_3_28``
     - sg13g2_nand2_2
     - 1272.96, 948.78
     - Y ``eco_upper_any``; A ``eco_upper_low``; B ``eco_middle_low``
   * - ``spare_3_29``
     - sg13g2_nor2_2
     - 1281.12, 941.22
     - A ``u_core.request_address[4]``; B ``u_core.request_address[3]``; Y ``eco_middle_low``
   * - ``spare_3_30``
     - sg13g2_nor2_2
     - 1284.48, 945.00
     - A ``u_core.request_address[6]``; B ``u_core.request_address[5]``; Y ``eco_upper_low``
   * - ``spare_3_31``
     - sg13g2_a21oi_2
     - 1287.36, 929.88
     - B1 ``_00937_``; Y ``eco_read_next_n``; A2 ``eco_busy_seen``; A1 ``eco_status_read``
   * - ``spare_3_32``
     - sg13g2_mux2_2
     - 1291.20, 929.88
     - A0 ``eco_status_request``; A1 tied low; S ``u_core.request_write``; X ``eco_status_read``
   * - ``spare_3_33``
     - sg13g2_xor2_1
     - 1295.04, 933.66
     - B ``u_core.u_csr.request_toggle_seen``; A ``u_core.u_csr.request_toggle_sync``; X ``eco_valid``
   * - ``spare_28_325``
     - sg13g2_inv_2
     - 1636.32, 1236.06
     - Y ``eco_busy_low``; A ``u_core.east_busy_sync``
   * - ``spare_33_391``
     - sg13g2_a21oi_2
     - 1412.64, 1047.06
     - B1 ``eco_status_write``; Y ``eco_busy_seen_next``; A2 ``eco_busy_low``; A1 ``eco_busy_seen_n``
   * - ``spare_33_395``
     - sg13g2_dfrbp_1
     - 1430.88, 1047.06
     - RESET_B ``net11468``; D ``eco_busy_seen_next``; Q ``eco_busy_seen``; Q_N ``eco_busy_seen_n``; CLK ``clknet_leaf_122_u_core.g_column[0].u_column.clk_regs``
   * - ``spare_43_506``
     - sg13g2_inv_2
     - 1124.16, 967.68
     - Y ``eco_status_write``; A ``eco_status_write_n``
   * - ``spare_43_507``
     - sg13g2_nand2_2
     - 1126.08, 967.68
     - Y ``eco_status_write_n``; A ``eco_status_request``; B ``u_core.request_write``
   * - ``spare_43_510``
     - sg13g2_nor2_2
     - 1145.76, 963.90
     - A ``eco_upper_any``; B ``eco_lower_miss``; Y ``eco_status_address``
   * - ``spare_43_512``
     - sg13g2_mux2_2
     - 1152.48, 963.90
     - A0 tied low; A1 ``eco_status_address``; S ``eco_valid``; X ``eco_status_request``

Every other spare is free, as ``doc/spare_cells.rst`` (written from this database by ``make spare-table
FLOW_VARIANT=rev12``) lists. No timing fix was needed, so no spare buffer is in use.

Nets rerouted
-------------

``scripts/def_net_diff.py`` compared the rebuilt base's ``6_final.def`` with the ECO's, net by net:

.. code-block:: text

   pins   signal   _00937_
   route  signal   clknet_0_u_core.g_column\[6\].u_column.g_region\[0\].u_region.g_entry\[3\].gated_clk
   pins   signal   clknet_leaf_122_u_core.g_column\[0\].u_column.clk_regs
   new    signal   eco_busy_low
   new    signal   eco_busy_seen
   new    signal   eco_busy_seen_n
   new    signal   eco_busy_seen_next
   new    signal   eco_lower_low
   new    signal   eco_lower_miss
   new    signal   eco_middle_low
   new    signal   eco_read_next
   new    signal   eco_read_next_n
   new    signal   eco_status_address
   new    signal   eco_status_read
   new    signal   eco_status_request
   new    signal   eco_status_write
   new    signal   eco_status_write_n
   new    signal   eco_upper_any
   new    signal   eco_upper_low
   new    signal   eco_valid
   route  signal   net10747
   pins   signal   net11468
   pins   signal   spare_28_tie_109_net
   pins   signal   spare_2_tie_6_net
   pins   signal   spare_33_tie_130_net
   pins   signal   spare_33_tie_131_net
   pins   signal   spare_3_tie_10_net
   pins   signal   spare_3_tie_11_net
   pins   signal   spare_3_tie_9_net
   pins   signal   spare_43_tie_169_net
   pins   signal   spare_43_tie_170_net
   pins   signal   u_core.east_busy_sync
   route  signal   u_core.read_data\[6\]
   pins   signal   u_core.request_address\[0\]
   pins   signal   u_core.request_address\[1\]
   pins   signal   u_core.request_address\[2\]
   pins   signal   u_core.request_address\[3\]
   pins   signal   u_core.request_address\[4\]
   pins   signal   u_core.request_address\[5\]
   pins   signal   u_core.request_address\[6\]
   pins   signal   u_core.request_write
   pins   signal   u_core.u_csr.request_toggle_seen
   pins   signal   u_core.u_csr.request_toggle_sync

   nets that differ: 43 (new 17, gone 0, pins 23, route only 3)

The 40 nets whose pins changed are the 17 new nets, the 9 tie nets that lost loads, the seven address bits, the
request write, both request toggle flops, the synchronized busy, the old next state of ``read_data[5]``
(``_00937_``), the clock leaf and the reset net. The three routed again with only their routing changed are held
nets: ``clknet_0_u_core.g_column[6].u_column.g_region[0].u_region.g_entry[3].gated_clk`` and ``net10747``, which
``flow/eco_rev12_release.txt`` names after the sign-off's DRC found changed nets 0.21 um M2.b too close to them in
run ``eco_dev_1``, and ``u_core.read_data[6]``, beside which the ECO's first session left one router error.
This misses "only nets whose pins changed are rerouted" by three nets, and stands in ``signoff/pending`` with its
cause and trials. The frozen check counts 44 rerouted nets (``nets_rerouted``); how it counts one more than the DEF
comparison was not read. ``scripts/def_net_diff.py`` on the two DEF files that the frozen check itself writes
(``frozen/start.def`` and ``frozen/final.def`` of the record run's func variant) also lists 43, so the difference
is not in the exported DEF files.

The ECO's sessions:

.. code-block:: text

   session 1: nets whose pins changed 40; held nets routed again 2 (the two of flow/eco_rev12_release.txt)
              held nets 42,119; router: 1 error, beside u_core.read_data[6]
   session 2: held nets routed again 3 (the two, and u_core.read_data[6]); held nets 42,118
              5,585 um of wire, 441 vias; violations 106, 58, 44, 1, 1, 1, 1, 0
              Router errors on changed nets: 0, with held nets
              Nets routed again beyond those changed: 0
              [INFO ANT-0002] Found 0 net violations.
              setup of the new paths at the slow corner, on estimated wiring: +5.41 to +6.81 ns
   fill:      134,426 shapes removed before routing; 98 left out within 1 um of the 43 rerouted nets
              (Metal2 14, Metal3 19, Metal4 26, Metal5 39), the rest put back

Masks touched
-------------

``scripts/gds_layer_diff.py`` compared this release's hand-off GDS with release 1.1's (``base_layers_4``), layer by
layer and datatype by datatype:

.. code-block:: text

   layer                 difference um2  polygons
   Metal1/drawing                 0.380        21
   Metal2/drawing               213.881       232
   Metal2/fill                 1140.675       656
   Via1/drawing                   2.282        77
   Via2/drawing                   9.196       259
   Metal3/drawing               655.735       144
   Metal3/fill                 1871.257      1579
   Via3/drawing                   2.130        59
   Metal4/drawing               207.290        33
   Metal4/fill                  790.410       449
   Via4/drawing                   0.361        10
   Metal5/drawing               237.554         5
   Metal5/fill                 1505.468      1064

   layers that differ: 13
   metal and via layers that are the same: Metal1/pin Metal1/fill Metal1/25 Metal1/29 Metal2/pin Metal2/25
     Metal2/29 Metal3/pin Metal3/25 Metal3/29 Metal4/pin Metal4/25 Metal5/pin Metal5/25 TopVia1/drawing
     TopMetal1/drawing TopMetal1/pin TopMetal1/fill TopMetal1/25 TopVia2/drawing TopMetal2/drawing TopMetal2/pin
     TopMetal2/fill TopMetal2/25

So the change touches nine masks: Metal1 (the Via1 landings on the spares' pins), Via1, Metal2, Via2, Metal3, Via3,
Metal4, Via4 and Metal5. TopVia1, TopMetal1, TopVia2 and TopMetal2, the power grid, are the same, and no layer
below Metal1 differs. The fill differences come from the database fill left out within 1 um of a rerouted net and
the tiled fill that ``scripts/gds_finish.py`` draws around the new wiring.

Record run
----------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit ``c839e37`` with an empty build folder, at eight
threads, took 4 hours 44 minutes (08:26 to 13:10 UTC): the base flow to its GDS 2 hours 16 minutes, the ECO's
synthesis, routing and GDS 14 minutes, and the sign-off runs the rest, slower than at release 1.1 because the last
hour shared the machine with the release runs below. Its summary:

.. code-block:: text

   bluffton-func    pass  SIGNOFF PASS bluffton-func: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   bluffton-shift   pass  SIGNOFF PASS bluffton-shift: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   bluffton-bist    pass  SIGNOFF PARTIAL bluffton-bist (not signed off): 2 passed; not applicable: record; not run: ...
   floorplan        pass
   layout           pass
   scan_shift       pass
   netlist_reset    pass
   netlist_bist     pass
   signoff: 0 of 8 not passed

In both variants equivalence proved the layout against the synthesized 1.2 netlist (``files.synth``), the bench
passed with ``test=spi+busy_seen``, the gate-level runs passed on the synthesized and the final 1.2 netlist, and
the mutant check caught 29 of 30 and 19 of 20 (the two survivors of ``doc/testplan.rst``; no mutant fell in the
new logic). The frozen check against the rebuilt 1.1 database passed 12 of 12 items:

.. code-block:: text

   PASS  frozen       12 of 12 items passed
         ports, placement, base_layers, pins, pin_order, outline, clock_tree: 0 changes
         layer/TopMetal1, layer/TopMetal2, layer/TopVia1, layer/TopVia2: 0 changes
         listed: 0 frozen.except names that match no change
         note: clock_tree: frozen.except allows 1 changes
   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 44

The one change that ``frozen.except`` allows is ``spare_33_395``, the flop that joins the clock tree. The bist
variant's power and IR passed (60.4 mW, drop 0.715 %). The own checks ran on the 1.2 netlist and database: the layout
check (hold-buffer share 0.53 %, 264 cells; quadrant tree means 0.087 ns apart; chains of 825 to 827 flops), the
scan shift simulation with ``--renamed`` (``SCAN SIM PASS``, every planted shift and capture fault seen), the
four-state reset simulation and the BIST simulation with its stuck bit detected. The clone had no locked limits
beside it, so sign-off marked ``lock`` not applicable there; ``signoff lock`` passes on main in ``make ci``.

Release runs
------------

``signoff run signoff/bluffton.toml --release`` for each variant in the same clone, with its own ``--out``
(``build/signoff/release-func`` and ``build/signoff/release-shift``), with only the project's own row of section
"Nets rerouted" on the pending list, which names no check of this configuration. The func run started when the record
run's func and shift variants had written ``runs/signoff.csv``, beside its bist variant and own checks and the views
below, at six jobs, and passed in 83 minutes:

.. code-block:: text

   PASS  frozen       12 of 12 items passed
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bluffton-func: 30 passed; not applicable: lock, rebuilt, levels, faults
   note: the kit's extra rules were not run: this is a release of over 10,000 cells

A first shift run, at four jobs beside the others, had passed design, size, structure, lvs, frozen, routing, drc,
placement, crossings and antenna, with no check failed, when the session that ran it stopped, two hours after its
start. It was run again on the same database and checkout (``-D activity=shift``, twelve jobs, beside the extra DRC
below) and passed in 58 minutes:

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 153 s
   PASS  gatesim      24 of 24 items passed, 2930 s
   PASS  mutants      2 of 2 items passed, 3008 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bluffton-shift: 30 passed; not applicable: lock, rebuilt, levels, faults

In both variants the figures equal those of the record run, every one of 154 but the simulator's own run time, and
the record check passed against ``runs/signoff.csv``. The mutant survivors of the shift run are the two of the record
run and of ``doc/testplan.rst``: group 1's gated shift clock stuck at 1 at its clock mux, and bit 5 of the word
decoder's quiet counter inverted in its increment.

Views
-----

``make views FLOW_VARIANT=rev12`` ran in full in a copy of the clone, source and build copied with their dates,
because its ``gds`` steps write the GDS files again while the release runs were reading them in the clone. The copy
was brought to commit ``a7948e2``, whose only change to what the flow reads is that target: before it, the
target's ``eco`` prerequisite ran the base flow again in the ``rev12`` variant, which a first attempt in the copy
showed (it placed the design from scratch and was stopped). In the copy every base stage was up to date; the GDS
step, the ECO's synthesis, routing and GDS and the views ran, in 16 minutes. The ECO wrote a ``6_final.def`` byte
for byte equal to the record run's, with the same three held nets routed again. The views went to ``build/views``
(GDS, netlist, SPEF at maximum, typical and minimum RC, the SDC of every mode, LEF, and Liberty of the slow, typical
and fast corners, each written in a session of its own corner), and the views check passed (``Views check passed:
4 views against 52 pins of 72 pads``). ``make views-check-faults FLOW_VARIANT=rev12`` failed the check on a renamed
LEF pin and on a pin missing from the fast Liberty, as it must. The GDS of the views has the same geometry as the
record run's (``scripts/gds_same.py``), though the files are not byte for byte equal.

Decks not run at sign-off
-------------------------

The kit's extra DRC rules ran on the 1.2 GDS in the deck variant ``-D decks=extra``, with
``--only drc -j 2 --out build/signoff/extra-drc`` in the clone, beside the shift release run (60 minutes):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3607 s
   note: not counted: 915 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

.. list-table::
   :header-rows: 1

   * - Deck
     - Rules
     - Markers
   * - front end
     - 41
     - 0
   * - back end
     - 541
     - 915, all Pad.fR inside the kit's pad cells (519 Pad.fR_M2, 108 Pad.fR_TM2, 72 each of Pad.fR_M3, M4, M5
       and TM1), as at release 1.1
   * - extra rules
     - 272
     - 0
   * - density
     - 7
     - 0
   * - wells
     - 9
     - 0

The rules and markers are counted from the run's ``drc/*.lyrdb`` reports.

The kit's antenna deck without diode credit (``scripts/antenna_strict.sh`` on ``build/gds/rev12/bluffton_chip.gds``
in the clone) found 0 markers in its 31 rules, as on release 1.1's GDS.

Release 1.1 and 1.2 side by side
--------------------------------

Release 1.1's columns come from its release runs and its record run's bist variant (``runs/release_1_1.rst``);
release 1.2's from its two release runs above and its record run's bist variant.

.. Written by scripts/release_compare.py from the sign-off reports of the two releases.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup slack, func, slow corner
     - +0.538 ns
     - +0.538 ns
   * - Hold slack, func, slow corner
     - +0.197 ns
     - +0.197 ns
   * - Setup slack, func, typical corner
     - +1.927 ns
     - +1.927 ns
   * - Hold slack, func, typical corner
     - +0.125 ns
     - +0.125 ns
   * - Setup slack, func, fast corner
     - +2.584 ns
     - +2.584 ns
   * - Hold slack, func, fast corner
     - +0.070 ns
     - +0.070 ns
   * - Setup slack, shift, slow corner
     - +1.732 ns
     - +1.731 ns
   * - Hold slack, shift, slow corner
     - +0.197 ns
     - +0.197 ns
   * - Setup slack, shift, typical corner
     - +3.679 ns
     - +3.679 ns
   * - Hold slack, shift, typical corner
     - +0.125 ns
     - +0.125 ns
   * - Setup slack, shift, fast corner
     - +4.115 ns
     - +4.114 ns
   * - Hold slack, shift, fast corner
     - +0.070 ns
     - +0.070 ns
   * - Setup slack, capture, slow corner
     - +4.699 ns
     - +4.698 ns
   * - Hold slack, capture, slow corner
     - +0.197 ns
     - +0.197 ns
   * - Setup slack, capture, typical corner
     - +4.771 ns
     - +4.771 ns
   * - Hold slack, capture, typical corner
     - +0.125 ns
     - +0.125 ns
   * - Setup slack, capture, fast corner
     - +4.847 ns
     - +4.847 ns
   * - Hold slack, capture, fast corner
     - +0.070 ns
     - +0.070 ns
   * - Setup slack, bist, slow corner
     - +0.538 ns
     - +0.538 ns
   * - Hold slack, bist, slow corner
     - +0.197 ns
     - +0.197 ns
   * - Setup slack, bist, typical corner
     - +1.927 ns
     - +1.927 ns
   * - Hold slack, bist, typical corner
     - +0.125 ns
     - +0.125 ns
   * - Setup slack, bist, fast corner
     - +2.584 ns
     - +2.584 ns
   * - Hold slack, bist, fast corner
     - +0.070 ns
     - +0.070 ns
   * - Power, func workload
     - 54.0 mW
     - 54.0 mW
   * - Static IR drop, func workload
     - 0.651 %
     - 0.651 %
   * - Power, shift workload
     - 34.2 mW
     - 34.2 mW
   * - Static IR drop, shift workload
     - 0.318 %
     - 0.318 %
   * - Power, bist workload
     - 60.4 mW
     - 60.4 mW
   * - Static IR drop, bist workload
     - 0.715 %
     - 0.715 %
   * - Leakage, typical corner
     - 50.7 uW
     - 50.7 uW
   * - Clock network power, func workload
     - 27.8 mW
     - 27.8 mW
   * - Logic cells
     - 33,277
     - 33,557
   * - Placed cells
     - 44,840
     - 44,840
   * - Cell area
     - 826,804 um2
     - 826,804 um2

Every timing figure but three is the same to the picosecond; setup in shift at the slow and fast corners and in
capture at the slow corner fall by 0.001 ns, on paths that the new loads on the address and request nets reach. The
drop and power figures agree to the shown digits (bist power 60.42 against 60.44 mW). The logic cells row is the
figure of ``files.synth``, the netlist that equivalence compares against: at 1.2 it is the patched RTL synthesized
afresh, 280 logic cells more than 1.1's, while the layout keeps release 1.1's cells (44,840 placed, the same cell
area) with 16 spares wired in. The func and shift figures of the 1.2 column are those of the record run as well.

Not run
-------

- No lock check ran in the clone, which has no locked limits beside it. ``signoff lock`` passes on main in
  ``make ci``.
- Power and IR drop are typical-corner estimates with the kit's typical SRAM view, as at releases 1.0 and 1.1.
- No ATPG or fault simulation ran; the faults that scan no longer reaches come from reasoning on the netlist
  (``doc/testplan.rst``).
- The frozen check's count of 44 rerouted nets against the DEF comparison's 43 was not traced into the sign-off
  command; the DEF comparison gives 43 on the frozen check's own DEF files as well.
- Three held nets are routed again (section "Nets rerouted"); this stands in ``signoff/pending``.
