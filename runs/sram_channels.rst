sram_channels
=============

The last sign-off (``signoff_final``) found 26 SRAM inputs over the slew limit and 11 pins over
capacitance at the slow corner, all at the SRAM interface. The placed picture showed why: the soft
blockage kept every cell out of the pair channels, so pins up to 416 um from the channel mouth were
driven, and every ``A_DOUT`` loaded, from the mouth. The flow also repaired on nominal RC with a 20 %
margin, while sign-off extracts its slow corner with 1.12 times the capacitance.

Two changes went into the trial variant ``chan`` (``make cts groute FLOW_VARIANT=chan`` and
``make final``, on the RTL of the last sign-off):

* ``flow/sram_interface.tcl`` runs before the first repair. For each SRAM signal pin it moves the
  driver next to the pin when the pin is its only load, gives the pin a ``sg13g2_buf_2`` of its own
  when the driver has other loads, and moves the flops that take each ``A_DOUT`` next to the pin.
  Detailed placement then legalizes them into the channel rows on the macro's side.
* ``flow/max_rc.tcl`` (and ``min_rc.tcl`` for the fast hold sessions) sets the platform's layer RC
  with sign-off's capacitance spread, and the ECO scales the final extraction the same way.

.. code-block:: text

   [INFO FLW-0120] SRAM interface: 645 cells moved next to their SRAM pins, 544 pin buffers added.
   SRAM input pins, worst slew at slow:
     0.244 ns u_core.g_column[2].u_column.u_column_fifo.u_sram.u_macro/A_ADDR[5]
   Total          2040944        365173           17.89%             0 /  0 /  0

.. image:: sram_channels.png

The placed picture shows the interface cells along the macro edges of each channel, with the middle
of the channel left for routing.

After detailed routing, on the final extraction at maximum RC (ECO session of ``chan``), no SRAM pin
and no core pin missed slew or capacitance; only the output pads, whose board load is listed in the
sign-off configuration, and 23 nets with a fanout of 9 against 8, which the ECO repairs. Setup
however read -0.180 ns where global route had estimated +0.109 ns. The path is the chip reset into
the BIST capture flops, which now sit in the channels, through a chain of eight ``buf_1`` repair
buffers with slews up to 1.46 ns (recovery of ``u_mbist.read_capture[78]``). The flow's setup repair
now keeps 0.3 ns in hand (``SETUP_SLACK_MARGIN``), and the ECO's slow session repairs setup as well,
with 0.1 ns.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, maximum RC)
     - ``signoff_final``
     - ``chan``
   * - SRAM inputs over slew, worst
     - 26, 0.97 ns (sign-off)
     - 0, worst 0.244 ns at global route
   * - Pins over capacitance besides the pads
     - 11, ``A_DOUT[6]`` 81 fF against 64 fF (sign-off)
     - 0 after routing
   * - Setup, routed
     - +0.394 ns (sign-off)
     - -0.180 ns before the ECO
   * - Global route overflow
     - 0
     - 0

The trial ran the ECO's first session only; the run was stopped when the RTL changed, and no GDS or
sign-off of ``chan`` was made. Its figures judged the idea; the chip's own run is ``closure``.
