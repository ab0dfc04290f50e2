scan_stitch
===========

``flow/scan_stitch.tcl`` ran as the hook ahead of the resizer (``PRE_RESIZE_TCL``), on the
globally placed ``place_lb4`` database, during ``make cts`` with 6 threads. ``make place``
stops before that hook, so its result is unchanged.

.. code-block:: text

   [INFO FLW-0133] Scan flops moved off the hub clock: 1047.
   [INFO FLW-0135] Tie cells removed: 827.
   groups  0: 1638 (25.0 %)  1: 1638 (25.0 %)  2: 1638 (25.0 %)  3: 1638 (25.0 %)
   [INFO RSZ-0038] Inserted 1266 buffers in 87 nets.

Groups
------

The script traces the clock pin of each of the 6,552 scan flops back through clock gates,
buffers and inverters to a group mux or to one of the test muxes. Before the move, the
groups held:

.. list-table::
   :header-rows: 1

   * - Group
     - Fixed (columns, test muxes)
     - Movable on the hub clock
     - After the move
   * - 0
     - 1,172 + 69 behind ``u_mux_spi``
     - 1,444
     - 1,638
   * - 1
     - 1,172 + 306 behind ``u_mux_west``
     -
     - 1,638
   * - 2
     - 1,172
     -
     - 1,638
   * - 3
     - 1,172 + 45 behind ``u_mux_east_div`` and ``u_mux_east_data``
     -
     - 1,638

The 1,444 flops outside the columns on ``clk_group[0]`` first took their quadrant's group.
The fullest group then gave the emptiest its flops nearest to the emptiest group's
quadrant until each held a quarter, so 1,047 flops moved in all. None of them sits behind a
clock gate: the 128 gates that drive flops all stand in the columns. No scan flop takes an
inverted group clock.

Chains
------

.. list-table::
   :header-rows: 1

   * - Chain
     - Group
     - Flops
     - First flop
     - Last flop
   * - 0
     - 0
     - 819
     - ``u_core.u_mbist.read_capture[36]$_DFF_PN0_``
     - ``u_core.u_csr.counter[3]$_DFF_PN0_``
   * - 1
     - 0
     - 819
     - ``u_core.u_mbist.read_capture[31]$_DFF_PN0_``
     - ``u_core.g_column[0].u_column.g_region[1].u_region.entry_valid[1]$_DFFE_PN0P_``
   * - 2
     - 1
     - 819
     - ``u_core.u_mbist.read_capture[92]$_DFF_PN0_``
     - ``u_core.g_column[3].u_column.g_region[2].u_region.g_entry[2].tag[3]$_DFF_PN0_``
   * - 3
     - 1
     - 819
     - ``u_core.g_column[2].u_column.u_column_fifo.capture_word[0]$_DFF_PN0_``
     - ``u_core.u_trig_queue.entry_tag[79]$_DFFE_PN0P_``
   * - 4
     - 2
     - 819
     - ``u_core.u_hit_bcast.stage_tot[0]$_DFFE_PN0P_``
     - ``u_core.u_mbist.read_capture[250]$_DFF_PN0_``
   * - 5
     - 2
     - 819
     - ``u_core.u_csr.counter[34]$_DFF_PN0_``
     - ``u_core.u_mbist.read_capture[191]$_DFF_PN0_``
   * - 6
     - 3
     - 819
     - ``u_core.u_mbist.read_capture[97]$_DFF_PN0_``
     - ``u_core.g_column[6].u_column.u_column_fifo.capture_word[31]$_DFF_PN0_``
   * - 7
     - 3
     - 819
     - ``u_core.u_trig_queue.entry_tag[80]$_DFFE_PN0P_``
     - ``u_core.u_mbist.read_capture[254]$_DFF_PN0_``

Each group splits at its median height into chains 2g (lower) and 2g+1 (upper). A chain runs
west to east in vertical bands 40 um wide, up and down in turn. Scan input k is the ``p2c``
net of ``u_pad_west_data_<k>``; scan output k is ``A1`` of
``u_core.u_test_ctrl.u_scan_out_mux<k>``, whose tie cell was removed. ``SCE`` of every scan
flop is on ``test_scan_en_core``, and the 819 tie cells that scan replacement put there are
gone. The 61 dividers, stagger flop and synchronizers are plain flops and on no chain, so no
chain ends on a synchronizer's first stage (the script also stops if one would).

The script walks each chain back from its output mux and fails on a break, a flop of another
group, a flop met twice or a missing scan enable; it passed. The same walk, run separately on
``4_cts.odb`` and ``5_1_grt.odb`` through the buffers and delay cells that repair added, found
8 chains of 819 flops, each starting at its own pad and without an inverter. The wire from
flop to flop is 15,378 um to 17,504 um a chain, 128,683 um in all, or about 20 um a hop.

Diagnosis and fix
-----------------

First run. The scan enable stayed unbuffered: ``test_scan_en_core`` had 6,681 loads after
the resizer, which leaves nets driven by a pad cell alone. The script now puts an
``sg13g2_buf_8`` on the pad's core side with ``insert_buffer`` and lifts the case analysis on
``test_scan_en`` for the resizer, which then built the tree (1,175 of the 1,266 buffers
above, in a trial session).

Second run. Chain 7 started on an ``east_clk_div`` flop, whose scan input then formed a path
from ``west_clk`` to ``east_clk_div``, two clocks without a common period:

.. code-block:: text

   u_core.u_east_tx.remaining[8]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1) 1611.02 1616.00   -4.98 (VIOLATED)
   u_core.u_east_tx.remaining[8]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)    2.88    0.35   -2.53 (VIOLATED)

Flops behind a test mux now form one stretch inside their chain, after the nearest flop of
the group's own tree, so that every chain starts and ends on a group's tree flop. Both
violations were gone in the third run.

Not checked
-----------

- No chain was flushed in simulation, and shift-mode timing (``constraints/shift.sdc``) has
  not been run on the stitched database.
- The resizer reported ``[WARNING RSZ-0020] found 4 floating nets`` in the same step. They
  were not looked into.
