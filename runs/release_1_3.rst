release_1_3
===========

Release 1.3 is the layout of run ``rel13_rec``. ``make final gds`` built it from an empty build folder at commit
``4d11a14``, at twelve threads. Commit ``e8727c0`` then added two bench tests and their place in the bench's runs
(``design.json``), and commit ``c28e3bf`` a test-mode false path to the shift and capture constraints with the
script that proves it (section "Recovery from spi_cs_n in shift"); neither changes what the flow builds from. One
run of ``scripts/signoff.sh`` with ``SIGNOFF_ARGS=--record`` (the sign-off half of ``make signoff``) judged the
layout at commit ``3d29436`` with these final constraints: SIGNOFF PASS in func and in shift, and every own check
passed (section "Sign-off"). A first record run, at ``e8727c0``, failed on the constraints before the false path and
on compile time-outs (section "First record run").

.. image:: release_1_3.png

The picture is the hand-off GDS on Metal2 to Metal5, as in the README.

What changed from release 1.2
-----------------------------

Release 1.2 added ``BUSY_SEEN`` to release 1.1's layout in the metal and via layers alone. This release takes that
change into ``rtl/`` and lays the chip out again from synthesis, with four mends (specification, "Crossing counter
and expiry", "Memory BIST", "SPI" and "Resets").

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Test
   * - ``BUSY_SEEN`` (``STATUS[5]``) in the RTL, as in release 1.2
     - ``csr``
     - ``busy_seen``
   * - ``now`` is locked by the first hit after a reset, and the age rule acts only on a locked ``now``
     - ``word_decode``, ``trig_bcast``, ``region``
     - ``first_hit``
   * - Each column keeps a window state, opened by a new head that is not stale and closed once ``now`` has passed
       the current tag by more than 120 or the head turns stale; the window rule keeps an entry ahead of ``now``
       unless the current tag is ahead of ``now`` too
     - ``column``
     - ``window_wrap``, ``stale_wrap``
   * - A BIST run holds the event path and the link in reset until it ends
     - ``clock_reset``
     - ``bist_abort``
   * - A chip reset during an SPI transfer sets a cut flag that holds the SPI shift logic in reset until
       ``spi_cs_n`` rises
     - ``clock_reset``
     - ``spi_reset``, ``test_mode_exit``
   * - Tester inputs settle 2.5 ns after their change in shift and capture; ``spi_cs_n`` into the cut flag has a
       maximum delay of 53 ns
     - ``constraints/``, ``signoff/bluffton.toml``
     - sign-off ``timing`` and ``crossings``

Layout
------

Synthesis gave 43,093 cells (41,727 for release 1.2), and the first floorplan is at 53.3 % utilization, within the
target of 53 % and its 1.5 points. Global routing had no overflow, and its timing on the flow's estimated parasitics
read ``setup worst slack 0.397 ns`` and ``hold worst slack 0.133 ns``. Detailed routing ended with 0 violations
after 10 antenna diodes. The whole flow to GDS took 76 minutes.

The timing ECO's sessions read (the flow's own extraction, ``flow/eco_repair.tcl``):

.. code-block:: text

   before the ECO, func at slow: setup -0.241 ns, hold 0.030 ns     (design: 7 buffers, 3 cells sized up, 30 diodes)
   before the ECO, func at slow: setup 0.612 ns, hold 0.032 ns      (setup: no change)
   before the ECO, func at fast: setup 2.710 ns, hold -0.023 ns     (hold round 1: 21 hold buffers, 4 delay cells, 2 diodes)
   before the ECO, shift at fast: setup 1.383 ns, hold 0.069 ns     (2 hold buffers)
   before the ECO, capture at fast: setup 2.233 ns, hold 0.070 ns   (no change)
   before the ECO, func at fast: setup 2.717 ns, hold 0.070 ns      (hold round 2: no change)
   before the ECO, shift at fast: setup 1.383 ns, hold 0.070 ns     (no change)
   before the ECO, capture at fast: setup 2.233 ns, hold 0.070 ns   (no change)
   before the ECO, func at slow: setup 0.606 ns, hold 0.219 ns      (last setup check: no change)

The routed design missed setup on reset recovery alone, at 13 endpoints, the worst of them in the column FIFOs
(``u_core.g_column[5].u_column.u_column_fifo.capture_word[11]$_DFF_PN0_/RESET_B`` at -0.24 ns). The design
session's setup repair sized three cells up, which took the group to +0.61 ns. The
register paths of ``core_clk`` end at +1.31 ns (the builder's ``word`` register and column 3's FIFO write
register), where release 1.2 had +0.538 ns at sign-off on column 1's. The hold rounds did not cost setup here, unlike
the second development layout (``runs/rev13_dev.rst``).

Recovery from spi_cs_n in shift
-------------------------------

The record run's STA of shift mode at the slow corner, in both variants, found one group of paths short: the
recovery of the SPI shift registers from ``spi_cs_n``, 22 endpoints down to -0.138 ns:

.. code-block:: text

   Startpoint: spi_cs_n (input port clocked by shift_clk3)
   Endpoint: u_core.u_spi_slave.shift_out[6]$_DFF_PN0_ (recovery check against rising-edge clock shift_clk0)
                             10.0000   49.9166 v input external delay
        5   32.3193    0.5258    0.6252   51.7530 ^ _49780_/Y (sg13g2_o21ai_1)
                                          52.5353   data arrival time
                                          52.3975   data required time
                                          -0.1378   slack (VIOLATED)

This release takes the tester inputs as settled 2.5 ns later, which moved the arrival by that much. The path is
false in test mode, where ``spi_shift_rst_n`` is ``rst_n`` alone. Synthesis built it as ``_49780_`` (``o21ai``, ``A1`` from
``spi_cs_n``) with ``B1 = !(rst_n & test_mode)`` and ``A2 = spi_cut | !rst_n``. With ``test_mode`` high, ``B1`` is
0 while ``rst_n`` is high and ``A2`` is 1 while it is low, so ``spi_cs_n`` never reaches the output. The timer
propagates the constant ``test_mode`` but cannot see that the two inputs block ``spi_cs_n`` together.

The shift and capture constraints now leave the recovery from ``spi_cs_n`` through the driver of
``u_core.spi_shift_rst_n`` untimed (``set_false_path -setup``, so the removal check stays).
``scripts/spi_reset_proof.sh`` proves with Yosys's SAT solver, on the final netlist with every register, pad and
SRAM output free, that the net equals ``rst_n`` while ``test_mode`` is high, and finds a counterexample with
``test_mode`` low. A first form of the exception named the net in ``-through``, and OpenROAD stopped with
signal 11 in ``sta::ExceptionThru::matches``. The exception now names the net's driver pin.

With the exception, ``signoff run --only timing`` passed in both variants on the same database
(``build/signoff/rel13-timing-func`` and ``rel13-timing-shift``). The flow's hold repair reads these constraint files,
but the exception removes a setup check alone, and the layout was not built again with it.

Sign-off
--------

``SIGNOFF_ARGS=--record bash scripts/signoff.sh`` ran at commit ``3d29436`` on the database above, with the
sign-off configuration's time-outs doubled (``patience = 2``). The func variant ran at eight jobs and the shift
variant (``-D activity=shift``) at six beside it, then the bist variant's power and IR, then the own checks. Both
variants passed every check:

.. code-block:: text

   bluffton-func    pass  SIGNOFF PASS bluffton-func: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   bluffton-shift   pass  SIGNOFF PASS bluffton-shift: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   bluffton-bist    pass  SIGNOFF PARTIAL bluffton-bist (not signed off): 2 passed; not applicable: record; not run: ...
   floorplan        pass  (utilization at the first floorplan 53.3 %)
   layout           pass  (hold buffers 0.46 %, 237 cells; tree means 3.022 to 3.076 ns; chains of 828 and 829 flops)
   scan_shift       pass  (SCAN SIM PASS, every planted fault seen)
   netlist_reset    pass
   netlist_bist     pass  (the stuck bit in the SRAM of column 5 detected)
   spi_reset_proof  pass  (spi_shift_rst_n equals rst_n with test_mode 1: proved)
   signoff: 0 of 9 not passed

The bist variant runs power and IR alone (``--only power,ir``), which ends PARTIAL: 61.0 mW, drop 0.709 % of VDD.
The func variant took 206 minutes, the shift variant 229 and the bist variant 79. The compiles of the bench, its mutant benches,
coverage, the activity runs and both gate-level simulations each compile one large C++ file, up to four at a time,
for 40 to 70 minutes each (the bist variant's activity compile alone took about 70); the rest of the machine stood
idle for most of the run.

The figures that ``--record`` wrote to ``runs/signoff.csv`` (the same in both variants but power; the bist variant writes power alone):

.. code-block:: text

   setup_slack_ns=0.60617 hold_slack_ns=0.07041 period_ns=8.474 timed_endpoints=83568
   exceptions=26 excepted_endpoints=28794 max_delays_ns=81 multicycles=3
   synth_cells=43061 cell_area_um2=8.429e+05 wire_length_um=2.7717e+06 core_area_um2=2.2955e+06 die_area_um2=5.0625e+06
   bench_words_per_kcycle=211.85 bench_hits_lost=0 bench_trigger_latency_cycles=10
   power_mw=53.98 (func), 34.278 (shift), 60.982 (bist)

Setup and hold equal those of the timing runs with the final constraints (``rel13-timing-func`` and
``rel13-timing-shift``), and ``doc/port_slack.rst`` is now written from this run's func variant, with the same
figures. The mutant draw caught 29 of 30 and 19 of 20 in both variants; the two survivors are the older ones of the
test plan (mutant 19, the group 1 shift clock stuck at 1 at its mux, and mutant 108, bit 5 of the word decoder's
quiet counter inverted). The ``exceptions`` check notes that the multicycle paths at ``constraints/func.sdc`` lines
58 and 59 (the BIST result pins) rest on the bench's assertion that the comment above them names.

First record run
----------------

The first run of ``scripts/signoff.sh`` with ``SIGNOFF_ARGS=--record`` judged the same database at commit
``e8727c0``, with the time-outs at their default.

The bench, its mutant benches, coverage and both gate-level simulations each compile one large C++ file,
and with both variants at once these compiles ran in parallel for close to an hour each. The func variant read:

.. code-block:: text

   PASS  lock, design, size, structure, equiv, antenna, placement, lvs, routing, crossings, drc, bench, macros,
         power, grid, parasitics, electrical, corners, ir, rtl, gatesim, clocks, constrained, sdc, mutants, goals
   ERROR coverage     1 of 2 items passed, 3612 s
         error run: make had not finished after 60 minutes (patience = 3 triples every time-out)
   FAIL  slack        83 of 84 items passed, 10740 s
         fail recovery/shift/slow_1p08V_125C: -0.13783 ns (at least 0), spi_cs_n to
         u_core.u_spi_slave.shift_out[6]$_DFF_PN0_/RESET_B; 22 of 6690 endpoints miss, by 2.073 ns in all
   FAIL  exceptions   2 of 3 items passed, 11062 s
   SIGNOFF FAIL bluffton-func (not signed off): 26 passed; failed: coverage, slack, exceptions

The shift variant read:

.. code-block:: text

   PASS  lock, design, size, structure, equiv, antenna, placement, lvs, grid, crossings, routing, macros, bench,
         drc, power, rtl, ir, mutants, goals
   ERROR coverage     1 of 2 items passed, 3608 s   (the same time-out)
   ERROR parasitics, slack, clocks, electrical, sdc, exceptions, constrained, corners
         error run: openroad exited with -11 (timing/capture/fast_1p32V_m40C/sta.log)
   ERROR gatesim      12 of 13 items passed, 12744 s
         error final/build: make had not finished after 60 minutes
   SIGNOFF FAIL bluffton-shift (not signed off): 19 passed

Four things in these results do not come from the design:

* The shift variant's gate-level simulation of the final netlist timed out in its compile in the same way. The
  func variant's gate-level simulations of both netlists passed (24 of 24 items), and the two variants run the same
  bench on the same netlists.
* Coverage timed out in its compile, beside the other compiles of both variants. It ran again alone
  (``signoff run --only coverage``, ``build/signoff/rel13-coverage``): its compile timed out at 60 minutes again. The sign-off configuration now doubles every time-out
  (``patience = 2``), and ``make ci`` runs coverage on the same RTL and bench with it.
* The slack failure is the recovery from ``spi_cs_n`` above, from the constraints before the exception.
* The constraint files changed while the run was going, so its ``exceptions`` check read the first form of the
  exception, and the shift variant's STA of capture at the fast corner stopped on it with signal 11. The timing
  checks of this run therefore count for nothing. The timing runs with the final constraints passed every timing
  check in both variants (``parasitics``, ``corners``, ``electrical``, ``slack``, ``clocks``, ``sdc``,
  ``constrained``, ``exceptions``), with setup +0.606 ns and hold +0.070 ns worst over every mode and corner.

The figures that this run's ``--record`` wrote were not kept, because their setup slack (-0.138 ns) came from the
constraints before the exception; the run of section "Sign-off" wrote the record that stands.

The mutant draw caught 29 of 30 and 19 of 20 in both variants, as in the run of section "Sign-off".

The bist variant (``--only power,ir``) and the own checks of that run were started by hand on the same database
while the two variants ran, and the script's own shell was stopped before it reached them:

.. code-block:: text

   bluffton-bist    PASS  power, ir        (61.0 mW, drop 0.709 % of VDD)
   floorplan        pass  (utilization at the first floorplan 53.3 %)
   layout           pass  (hold buffers 0.46 %, 237 cells; tree means 3.022 to 3.076 ns; chains of 828 and 829 flops)
   scan_shift       pass  (SCAN SIM PASS, every planted fault seen)
   netlist_reset    pass
   netlist_bist     pass  (the stuck bit detected)
   spi_reset_proof  pass  (spi_shift_rst_n equals rst_n with test_mode 1: proved)

The strict antenna deck (``make antenna-strict``) found 0 markers in the hand-off GDS, ``make view-files`` (the views of ``make views``
without the flow stages) wrote the hand-off views with their check passing (``Views check passed: 4 views against 52 pins of 72 pads``), and
``make views-check-faults`` failed the check on both planted faults.

Not run
-------

The release runs (``signoff run --release`` in each variant) did not run on this layout, so the record check of
``runs/signoff.csv`` has not been made. The kit's extra DRC rules did not run.
