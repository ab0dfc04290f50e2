base_synth
==========

The first synthesis with the unit bodies in place used ``constraints/func.sdc``,
``ABC_AREA = 1`` and ``REMOVE_ABC_BUFFERS = 1``.

.. list-table::
   :header-rows: 1

   * - Cell class
     - Cells
     - Area (um2)
   * - Logic without buffers
     - 33,391
     - 573,595
   * - of which flops and clock gates
     - 6,839
     - 332,639
   * - Buffers
     - 8,199
     - 71,025
   * - SRAMs
     - 8
     - 637,759
   * - Pads
     - 72
     - 1,036,800
   * - Total
     - 41,670
     - 2,319,179

The flow reads a copy of the SDC from the results folder, where the SDC's
``source`` of its companion files failed (``couldn't read file .../ports.tcl``).
The ``constraints`` target of the Makefile now copies the companions there.

After buffer removal the first floorplan holds 33,913 logic cells of
577,369 um2. With the SRAMs that is 1,215,128 um2, so the core was set to
1,514.4 um by 1,515.8 um for 52.9 % utilization.
