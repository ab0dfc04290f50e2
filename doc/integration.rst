Bluffton-EOC integration
========================

Bluffton-EOC meets the module on three links and a few test pins. Hit and trigger words arrive on the
8-bit west link with their own forwarded ``west_clk``, events leave on the 8-bit east link with a
forwarded ``east_clk`` at half the core clock, and the chip is configured and read over SPI. The tester
uses the same pads: in test mode the west data pads are the scan inputs and the east data pads the scan
outputs. Word formats, registers and the behaviour behind the pads are in the specification
(``spec.rst``) and the interface description (``interface.rst``). This page gives what a module
designer and a test engineer need at the pins, with the sign-off figures of the routed design.

Figures marked with a run come from the sign-off of release 1.1, recorded in
``runs/release_1_1.rst`` (output folders ``bluffton-func``, ``bluffton-shift`` and
``bluffton-bist``, and the own checks ``scan_shift``, ``netlist_bist`` and ``netlist_reset``).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 38 14 16

   * - Clock
     - Modes
     - Source
     - Period
     - Board
   * - ``core_clk``
     - all
     - pad ``core_clk``; drives the four quadrant trees through the group muxes at the core centre
     - 8.474 ns (118 MHz) in func and bist, 25 ns (40 MHz) in shift and capture
     - from the module or the tester
   * - ``west_clk``
     - func, bist
     - pad ``west_clk``, forwarded by the front-end tier with the west data
     - 10 ns
     - from the front-end tier
   * - ``spi_sclk``
     - func, bist
     - pad ``spi_sclk``, only during transfers, SPI mode 0
     - 100 ns or longer
     - from the SPI master
   * - ``east_clk_div``
     - func, bist
     - ``core_clk`` divided by two on its rising edge (internal)
     - 16.948 ns
     - none
   * - ``east_clk_data``
     - func, bist
     - ``east_clk_div`` sampled on the falling ``core_clk`` edge, a quarter of the east period later; launches
       ``east_data`` and ``east_frame`` (internal)
     - 16.948 ns
     - none
   * - ``east_clk``
     - func, bist
     - ``east_clk_div`` forwarded to pad ``east_clk``
     - 16.948 ns
     - to the east receiver
   * - ``shift_clk0`` to ``shift_clk3``
     - shift
     - clock gates on ``core_clk`` (groups 0 and 2) and on its inverse (groups 1 and 3), opened in turn by the
       stagger divider
     - 50 ns, 12.5 ns pulses at 0, 12.5, 25 and 37.5 ns
     - none

In capture every group runs on ``core_clk``. In both test modes the flops of the ``west_clk``, ``spi_sclk``
and east domains move to group clocks through test muxes (west to group 1, SPI to group 0, the east
dividers to group 3), so ``west_clk`` and ``spi_sclk`` are not used as clocks, and the ``east_clk`` pad
shows the group 3 clock, which the tester does not sample.

Link timing
-----------

The board drives every input like an ``sg13g2_buf_4`` and loads every output with up to 10 pF. Inputs are
``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA`` cells.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Ports
     - Reference
     - Board timing
   * - ``west_data[7:0]``, ``west_frame``
     - rising ``west_clk`` at the pad
     - valid from 4.5 ns after the edge until the next edge; the chip samples them in registers at the pads
   * - ``east_data[7:0]``, ``east_frame``
     - rising ``east_clk`` at the pad
     - the receiver needs them 7.5 ns before the edge and nothing after it; the chip launches them a quarter
       period (4.237 ns) after the rising edge of ``east_clk``
   * - ``spi_mosi``, ``spi_cs_n``
     - falling ``spi_sclk``
     - valid 45 ns after the falling edge; the chip samples ``spi_mosi`` on the next rising edge
   * - ``spi_miso``
     - rising ``spi_sclk``
     - launched on the rising edge; the master needs it 45 ns before the next rising edge
   * - ``east_busy``, ``test_bist_en``, ``test_spare[15:0]``
     - none
     - asynchronous, each through a two-flop synchronizer on ``core_clk``

The table below is generated from the timing reports of run ``bluffton-func`` (``make port-doc``).
Slack is what remains beyond the board timing above. The output slacks hold for 10 pF, which is above
the output pad's Liberty limit (2.1 pF at the slow corner) but inside its delay tables, so they are
estimates from the tables' upper range. The west link's hold slack at the fast corner is the row to
watch on the board. The pad registers take the data over a short path while ``west_clk`` passes its
tree, so west data must not change before the ``west_clk`` edge reaches the pad.

.. include:: port_slack.rst

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 34 22 28

   * - Reset
     - Asserted by
     - Clears
     - Minimum length
   * - chip
     - ``rst_n`` low, asynchronously; released through a synchronizer on ``core_clk`` and one on ``west_clk``
     - everything
     - 100 ns, with ``core_clk`` and ``west_clk`` running
   * - event path
     - ``CONTROL.EVENT_RESET`` set, ``test_bist_en`` high, or a BIST run
     - the event path and its counters, not the configuration
     - 4 core cycles
   * - link
     - ``CONTROL.LINK_RESET`` set, or the event-path reset
     - ``west_rx`` and both sides of ``west_fifo``
     - 4 ``west_clk`` cycles
   * - SPI
     - ``rst_n`` low or ``spi_cs_n`` high, and a transfer cut by the chip reset until ``spi_cs_n`` rises
     - the SPI shift logic
     - ``spi_cs_n`` falls at least half an SPI period before the first rising edge

At power-up, start ``core_clk`` and ``west_clk``, hold ``rst_n`` low for at least 100 ns, and release it.
A transfer that the chip reset cuts is lost and writes nothing, and the next one after ``spi_cs_n`` has risen
works.
Then write ``WINDOW`` and ``CROSSING_STEP`` if their defaults do not suit, and start the west traffic with
a frame strobe. To restart the event path without losing the configuration, write ``CONTROL`` with
``EVENT_RESET`` set and then clear it. Two SPI writes are far longer than the 4 cycles needed, and the link
reset follows the event-path reset by itself. After the release ``west_rx`` discards bytes until the next
frame strobe, and the east receiver must drop an event that the reset cut short.

Scan test
---------

Every flop is on one of 8 chains except the stagger divider, the east dividers and the synchronizers.
Chain *k* shifts in from ``west_data[k]``, shifts out to ``east_data[k]`` and is clocked by group *k*/2.

.. list-table::
   :header-rows: 1

   * - Chains
     - Group
     - Group pulse in the shift cycle
     - Flops (``scan_shift``)
   * - 0, 1
     - 0
     - 0 ns
     - 828, 829
   * - 2, 3
     - 1
     - 12.5 ns
     - 829, 829
   * - 4, 5
     - 2
     - 25 ns
     - 828, 829
   * - 6, 7
     - 3
     - 37.5 ns
     - 829, 829

A load or unload therefore takes 829 shift cycles, and the shorter chains take leading filler bits.
The test pins are set as follows.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk``
     - ``test_mode``
     - ``test_scan_en``
     - ``test_bist_en``
   * - shift
     - 40 MHz
     - 1
     - 1
     - 0
   * - capture
     - 40 MHz
     - 1
     - 0
     - 0

``test_mode`` is set while ``rst_n`` is low and stays set for the whole test. In test mode every flop's
reset comes straight from ``rst_n``, and ``spi_cs_n`` and the register resets are blocked. ``rst_n`` may
change only while ``core_clk`` is stopped, and the next pattern starts a capture period (25 ns) later.

``core_clk`` must be stopped low for at least 25 ns on each side of every change of ``test_scan_en``. The
tester bench of ``scan_shift`` keeps 30 ns.

In shift, one shift cycle is two ``core_clk`` periods of 25 ns (12.5 ns high), 50 ns in all, and the
stagger divider gives each group one pulse in it, group 0 first.

.. list-table::
   :header-rows: 1

   * - Time in the shift cycle
     - Event
   * - 0 ns
     - ``core_clk`` rises, group 0 (chains 0 and 1) shifts
   * - 12.5 ns
     - ``core_clk`` falls, group 1 (chains 2 and 3) shifts
   * - 25 ns
     - ``core_clk`` rises, group 2 (chains 4 and 5) shifts
   * - 37.5 ns
     - ``core_clk`` falls, group 3 (chains 6 and 7) shifts
   * - 45 ns
     - scan inputs change, settled within 2.5 ns
   * - 49 ns
     - scan outputs strobed

The strobe comes late because chains 6 and 7 shift at 37.5 ns and an output pad takes about 4.6 ns
into 10 pF, while chains 0 and 1 change again only after the next cycle starts.

In capture, ``test_scan_en`` is low and ``core_clk`` gives one or more pulses of the 25 ns period, with all
four groups on ``core_clk``. Inputs change 5 ns before a rising capture edge and settle within 2.5 ns, and
outputs are strobed at the same time. The slack of these pins in the shift and capture modes is in the
generated table above.

Memory BIST
-----------

BIST runs in mode bist, which is func with ``test_bist_en`` high: ``core_clk`` at 118 MHz, ``test_mode`` and
``test_scan_en`` low.

1. Reset the chip with ``rst_n`` as in normal operation. ``test_bist_done`` and ``test_bist_fail`` are low.
2. Raise ``test_bist_en``. It is asynchronous and is synchronized on ``core_clk``. While it is high, and
   until the run has ended, the event path and the link are held in reset, and no March data reaches the east
   link. A run always goes on to its end, and a rise of ``test_bist_en`` during a run starts no new run.
3. ``mbist`` clears its results and runs March C- once over all eight SRAMs in parallel: up (w0),
   up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0), 10 operations on each of 512 words.
4. ``test_bist_done`` rises. In ``netlist_bist`` it rose 5,131 core cycles (43.5 us) after ``test_bist_en``
   at the pad, both with and without a planted fault. The synchronizer can move this by a cycle.
5. Read ``test_bist_fail`` with ``test_bist_done`` high. Both pins change at most once per run, and they are
   timed over two core periods to the pads.
6. Lower ``test_bist_en``. The results hold until the next rising edge of ``test_bist_en`` after the run or
   the chip reset, and SPI can read them. If ``test_bist_en`` is lowered before ``test_bist_done`` rises, the
   event path leaves reset a cycle after ``test_bist_done`` rises, with every column FIFO empty.

A failure sets ``test_bist_fail``, ``STATUS`` bit 1 and the bit of the failing SRAM in ``BIST_FAIL``.
Bit *k* of ``BIST_FAIL`` is the SRAM of column *k*
(``u_core.g_column[k].u_column.u_column_fifo.u_sram.u_macro``). Columns 0 and 1 are the north-west pair, 2
and 3 the south-west, 4 and 5 the north-east and 6 and 7 the south-east. In ``netlist_bist`` a read data bit
of column 5 stuck at 1 gave ``test_bist_fail`` high, ``STATUS`` 0x0003 and ``BIST_FAIL`` 0x0020. A clean run
gave ``STATUS`` 0x0001 and ``BIST_FAIL`` 0x0000.

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Item
     - Run
     - Result
   * - Setup and hold of all ports and registers in func, shift, capture and bist, at the slow, typical and
       fast corners, extracted
     - ``bluffton-func``
     - met everywhere (port slack in the generated table)
   * - Power and static IR drop in func, shift and bist
     - ``bluffton-func``, ``bluffton-shift``, ``bluffton-bist``
     - within the limit (``power.rst``); estimates, since both are computed at the typical corner only and
       the SRAM power comes from the kit's typical Liberty
   * - Shift and capture through all eight chains on the final netlist, under the tester waveform above
     - ``scan_shift``
     - passed, 8 captures; a functional simulation without back-annotated delays, so the tester timing
       rests on the timing analysis
   * - March C- on the final netlist
     - ``netlist_bist``
     - passed, and the planted fault was reported; with the kit's behavioural SRAM model and without
       back-annotated delays
   * - Reset of the final netlist from an unknown state
     - ``netlist_reset``
     - passed

Not run or not met:

* Capture has no power workload of its own. The shift workload (``test=shift_load``) shifts at 25 ns
  with random data on all eight chains and ends with a short capture.
* No ATPG pattern set and no fault coverage exist yet. ``scan_shift`` flushes and captures with its own
  patterns and leaves out capture bits that depend on SRAM outputs or on flops off the chains.
* The 10 pF board load lies above the output pad's Liberty limit (2.1 pF at the slow corner, 6.5 pF at the
  fast one), though inside its tables, which reach 15 pF. The output timing at 10 pF is an estimate for
  that reason.
* Nothing has been measured on silicon.
