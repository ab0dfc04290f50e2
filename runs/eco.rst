eco
===

``make final NUM_CORES=8`` on the routed ``balance`` flow with the fanout limit in the SDC, the
20 % repair margins and the clock fanout split. The final stage extracts the routing, and
``flow/eco_repair.tcl`` then works on ``5_route.odb`` with that extraction, in two sessions: slew,
capacitance and fanout at the slow corner, then hold at the fast corner, each in func. Unchanged
cells are locked around legalization, the nets of new, resized and moved cells and every net whose
pins changed lose their wires, and the router routes them again, followed by antenna repair and
fillers. The final stage then runs again.

.. code-block:: text

   before the ECO, func at slow: setup 0.625 ns, hold 0.057 ns
   [INFO RSZ-0034] Found 31 slew violations.
   [INFO RSZ-0035] Found 13 fanout violations.
   [INFO RSZ-0036] Found 12 capacitance violations.
   [INFO RSZ-0038] Inserted 28 buffers in 56 nets.
   Routing 52 changed nets again.
   [INFO GRT-0015] Inserted 5 diodes.
   before the ECO, func at fast: setup 2.739 ns, hold -0.013 ns
   [INFO RSZ-0046] Found 53 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 43 hold buffers.
   Routing 106 changed nets again.

Three faults of the first version were found on the way. Extraction in the ECO session
itself left wires that the router refused on reading (``DRT-1010`` non-orthogonal wires at SRAM
pins), so the session reads the final stage's SPEF instead. The router's antenna repair did not
run after the ECO's routing, and the sign-off antenna check found two new fanout buffers' nets
with ratios of 479 and 472 against 200; the session now repairs antennas after routing. The ECO
on the ``balance`` database alone (hold only) had already brought hold to +0.027 ns at every
mode and corner in the sign-off command's timing.

The GDS stage (``make gds``) then adds the seal ring and fill. Its first patterns kept 0.6 um
from drawn metal on a fixed grid and left the standard-cell strip at 16.7 % Metal2 in the
800 um window at (800, 800), against 25 %. The kit asks 0.42 um between fill and metal
(MFil.b, MFil.c), and letting each free polygon choose its own origin, with fill still on the
5 nm grid, brought that window to 25.5 %, every density rule passing:

.. code-block:: text

   Layer        Global        Limits  Worst low Worst high  Window limits  Result
   Activ         37.8%      35%..55%      33.8%      39.5%       25%..65%  pass
   GatPoly       16.2%       min 15%          -          -              -  pass
   Metal1        39.9%      35%..60%      29.9%      45.1%       25%..75%  pass
   Metal2        39.8%      35%..60%      25.5%      47.6%       25%..75%  pass
   Metal3        53.7%      35%..60%      27.0%      61.0%       25%..75%  pass
   Metal4        50.9%      35%..60%      27.8%      56.4%       25%..75%  pass
   Metal5        53.0%      35%..60%      35.5%      56.7%       25%..75%  pass
   TopMetal1     51.0%      25%..70%          -          -              -  pass
   TopMetal2     46.0%      25%..70%          -          -              -  pass

The Metal2 window keeps only 0.5 points of margin. Metal3 needs the 1 um squares as well (23.8 %
in that window with the wider spacing of Metal4 and Metal5).

A GDS streamed with a KLayout technology file whose LEF path pointed into another build folder
lost every via with only warnings (``Invalid via name: Via4_YX``), and the sign-off LVS then
found 610,689 database shapes missing from the GDS. That came from moving a build folder by hand;
the flow writes the technology file and the GDS in the same folder.
