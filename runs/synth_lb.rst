synth_lb
========

The architecture sets ``LB_DEPTH`` (3 to 5) after the first synthesis, to come
nearest the planned 31,000 cells. Both candidate depths were synthesized with
the flow's own synthesis (``ABC_AREA = 1``, slow and fast views loaded) on the
same RTL. Buffers and tie cells are counted apart, because the floorplan
removes the buffers that ABC inserts and the sign-off size figure leaves both
out.

.. list-table::
   :header-rows: 1

   * - ``LB_DEPTH``
     - Standard cells
     - Buffers and ties
     - Logic cells
     - Distance from 31,000
   * - 3
     - 34,056
     - 6,688
     - 27,288
     - 3,712
   * - 4
     - 40,664
     - 7,853
     - 32,731
     - 1,731

A single region synthesizes to 429, 559 and 719 cells at depths 3, 4 and 5,
so depth 5 would add about 5,000 cells more and lies further off. ``LB_DEPTH``
stays at 4, the planned value. The logic area of the depth-4 netlist is
about 577,000 um2 after buffer removal, 10% under the 640,000 um2 of the plan,
so the core was sized from this netlist and not from the plan (``place_lb4``).

An earlier synthesis of the first unit bodies (``base_synth``) gave 41,670
cells. The serve phase that replaced the number compare between the queue and
the columns took out the eight 8-bit done numbers and their compares, which
accounts for most of the difference.
