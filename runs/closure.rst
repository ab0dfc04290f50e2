closure
=======

``make signoff SIGNOFF_ARGS=--record`` at commit ``64e7efe``, from synthesis, on the RTL with the trailer's refused-hit field
and the column's stale-bit fix, at eight threads for every stage. The flow places the SRAM interface
in the pair channels (``sram_channels``), repairs on maximum RC with 0.3 ns of setup in hand, and
ends in the ECO on the routed database, whose slow session now also repairs setup and buffers what
``repair_design`` leaves, and whose fast session puts delay cells where ``repair_timing -hold`` leaves
endpoints under its margin.

The first whole run on this layout (``closure1``, kept in ``build/signoff/closure1-*``) failed
electrical and clocks in func and shift, every other check passing:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 7 pins over; worst place12024/A 2.73 ns (at most 2.507), _42854_/Y 2.727 ns (at most 2.507)
   fail slew/func/typ_1p20V_25C: 192.95 ps (at most 150), u_core.u_mbist.read_capture[223]$_DFF_PN0_/CLK; 2 of 6664 pins over

Three address wires from ``o21ai_1`` gates to the SRAM pin buffers of columns 2 and 6 ran long after
routing, and ``repair_design`` in the ECO saw them but did not buffer them. The ``test_mode`` net
from its pad (1.40 ns against the pad's 1.2 ns) is under case analysis in func, which
``repair_design`` skips. Two register clock pins hung on a trunk net of their column's tree, 300 um
from its buffer. ``flow/eco_buffers.tcl`` now gives each such net a ``sg13g2_buf_8`` next to its
driver and each such clock pin a buffer of its own. The slow-corner routing stage was restored from
``5_3_fillcell.odb`` and the final stage and ECO ran again:

.. code-block:: text

   before the ECO, func at slow: setup 0.533 ns, hold 0.052 ns
   [INFO RSZ-0034] Found 9 slew violations.
   [INFO RSZ-0038] Inserted 10 buffers in 18 nets.
   [INFO FLW-0143] ECO buffers: 4 nets over the slew limit, 2 register clock pins.
   Routing 31 changed nets again.
   before the ECO, func at fast: setup 2.713 ns, hold -0.016 ns
   [INFO RSZ-0032] Inserted 15 hold buffers.
   [INFO FLW-0152] ECO delay cells: 0 of 0 endpoints under the hold margin.
   Routing 50 changed nets again.

The second whole run (``closure2``, the folders ``build/signoff/bluffton-func``, ``-shift`` and
``-bist``) ended:

.. code-block:: text

   SIGNOFF PASS bluffton-func: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS bluffton-shift: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_final``
     - ``closure``
   * - SRAM pins over slew, slow corner
     - 26, worst 0.97 ns against 0.595 ns
     - 0
   * - Pins over capacitance besides the output pads
     - 11, worst 334 fF against 300 fF
     - 0
   * - Register clock pins over 150 ps, typical corner
     - 0
     - 0 (2 in ``closure1``)
   * - Worst setup slack, every mode and corner
     - +0.394 ns
     - +0.537 ns (func and bist, slow)
   * - Worst hold slack, every mode and corner
     - +0.041 ns
     - +0.028 ns (``west_data[6]`` into ``u_west_rx.pad_data[6]``, fast)
   * - Static IR drop, func
     - 0.68 %
     - 0.687 % (8.25 mV)
   * - Static IR drop, shift
     - not measured
     - 0.331 % (3.97 mV)
   * - Power, func and shift
     - 53.3 mW, not measured
     - 54.3 mW, 34.3 mW
   * - Logic cells and all cells at synthesis
     - 32,673 and 40,658
     - 33,277 and 41,380 (44,086 placed)
   * - Wire on TopMetal1 and TopMetal2
     - 0
     - 0

The bist variant (``--only power,ir``) passed with 59.2 mW and a drop of 0.743 % (8.92 mV). The own
checks of ``make signoff`` passed:

.. code-block:: text

   hold buffer share            0.42 % (208 cells, 3397 of 804285 um2)             < 8.0 %            PASS
   skew between tree means      0.059 ns                                           <= 0.15 ns         PASS
   chain spread                 0.2 % (825 to 827 flops)                           <= 5.0 %           PASS
   capture check: 48798 unloaded bits compared, 4026 left out as unknown
   bist_tb: test_bist_done after 5131 core cycles, test_bist_fail 1
   signoff: 0 of 8 not passed

Every group holds 25.0 % of the 6,603 scan flops, and the floorplan check and the four-state reset
simulation of the final netlist passed too.

Two margins are below those of ``signoff_final``. Hold on the west link input ``west_data[6]`` is
+0.028 ns against +0.041 ns, and the ECO's fast session did not see it under its 0.05 ns margin: that
session reads the extraction made before the ECO's slow session, so the nets that session rerouted
are timed on stale wires, and the port path differs from sign-off's by about 20 ps. The func drop is
0.687 % against 0.677 %, from 1 mW more power (525 SRAM pin buffers and the repair buffers of the
channel cells). Both still pass their limits (hold at 0, drop at 1.6 %). An extraction between the
two ECO sessions is the next change to the flow; it was not run here.

The kit's stricter antenna deck (``make antenna-strict``) found no marker on this GDS (16 minutes).
The layout stages ran at eight threads throughout. ``runs/signoff.csv`` holds this run's figures.
