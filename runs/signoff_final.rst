signoff_final
=============

``make signoff`` on the ``eco`` layout: the routed database after the timing ECO, the final
netlist, and the hand-off GDS with seal ring and fill. ``scripts/signoff.sh`` ran the sign-off
command in the func variant (eight jobs) and the shift variant (six) side by side, then power and
IR with the bist activity, then the own checks. The verdicts, from
``build/signoff_logs/summary.txt``:

.. code-block:: text

   bluffton-shift   fail  SIGNOFF FAIL bluffton-shift (not signed off): 25 passed; failed: power, ir, electrical; open: routing, record
   bluffton-func    fail  SIGNOFF FAIL bluffton-func (not signed off): 27 passed; failed: electrical; open: routing, record
   bluffton-bist    SIGNOFF PARTIAL bluffton-bist (not signed off): 2 passed
   floorplan        pass
   layout           pass
   scan_shift       pass
   netlist_reset    pass
   netlist_bist     pass

The slew and capacitance rows were added to ``signoff/pending`` while the run was under way, and
``signoff run --only electrical`` afterwards gave ``open: electrical``, so func stands OPEN with
the list as committed. The shift variant's power and IR stay FAIL rows on the list too.

Passed in both variants: lock, design, bench, coverage (99.4 % of lines, 98.8 % of branches),
mutants (90 % and 75 %), gatesim on the synthesis and final netlists, size, equivalence, RTL match,
structure, crossings, placement, macros, grid, antenna, DRC (main rules and density; the extra
rules are left out), LVS, corners, parasitics, slack, clocks, sdc, constrained and exceptions.
The DRC run took 29 minutes of the 31.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner (func and bist, slow)
     - +0.394 ns
   * - Hold slack, worst mode and corner (func and bist, fast)
     - +0.041 ns
   * - Cells at synthesis, logic cells
     - 40,658, 32,673
   * - Placed cells, cell area, utilization
     - 43,081, 805,554 um2, 62.9 %
   * - Signal wire length (Metal2 to Metal5)
     - 2,484 mm (660, 943, 576, 305 mm)
   * - Power, func workload
     - 53.3 mW (8.7 mW in pads)
   * - Power, bist
     - 58.0 mW
   * - Static IR drop at the workload's power
     - 0.68 % func, 0.73 % bist (limit 1.6 %)
   * - Hold buffers
     - 168 cells, 0.34 % of the cell area
   * - Quadrant tree means, routed (``layout-check`` on the final extraction)
     - 2.815, 2.905, 2.924, 2.878 ns, 0.108 ns apart
   * - Scan groups and chains
     - 25.0 % each, 819 to 820 flops
   * - Scan capture bits compared, left out as unknown
     - 48,371, 4,061
   * - BIST on the final netlist
     - done after 5,131 cycles, no failure; stuck bit found as ``BIST_FAIL`` 0x20

Open items, each in ``signoff/pending``:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 26 pins over; worst u_core.g_column[6].u_column.u_column_fifo.u_sram.u_macro/A_WEN 0.9715 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 11 pins over; worst fanout15546/X 334.1 fF (at most 300), u_core.g_column[2].u_column.u_column_fifo.u_sram.u_macro/A_DOUT[6] 81.18 fF (at most 64)
   fail top_layer: 48 nets above Metal5: core_clk on TopMetal2 at 1167.000 2145.000 um, ...
   fail period/core_clk: the workload test=shift runs core_clk at 8.474 ns, and the mode shift signs it off at 25 ns

The slew and capacitance misses are all at SRAM pins but one fanout buffer. The ECO repaired
them on the final stage's nominal extraction, 12 % under the maximum RC that sign-off uses at the
slow corner, with a 10 % margin; a larger margin and a repair of the SRAM input drivers are next.
The top-layer item counts the signal ports on their TopMetal2 bond pads; no signal wire lies
above Metal5. The shift workload needs a bench run that stays in shift at 25 ns, and the shift
IR figure follows from it. runs/signoff.csv has no row, since no run was made with ``--record``.

The flow stages up to detailed routing of this layout ran with six threads (``NUM_CORES=6``), the
ECO, final stages and GDS with eight, which is the Makefile's default. A rebuild at eight threads
throughout can therefore differ slightly from this layout.

``make views`` then wrote the hand-off views into ``build/views``: the GDS, the final netlist, the
final stage's SPEF, the SDC of every mode, an abstract LEF, and Liberty timing models of the slow
and fast corners, each written in a session of its own corner.
