Test plan
=========

The top-level testbench ``tb/bluffton_tb.sv`` drives the chip only through its
pads and checks every east event against the reference model in
``tb/bluffton_model.sv``. The model follows the event-building rules of the
specification: the crossing counter with its free run, the window and age
rules, the latency buffer of ``LB_DEPTH`` entries, the queue of 16 with its numbering
and drops, stale triggers, the two-free-words rule of the column FIFOs and the
header, hit and trailer formats. Where the specification leaves an order free,
or where a west word meets a reset edge, the model accepts either outcome.
Every other hit must appear exactly once in its event, in column order and
region order, and the register counters are read over SPI and compared with
the model's counts.

The west link is driven at full rate (one word every four ``west_clk``
cycles), ``west_clk`` runs at 10 ns with an odd phase to the core clock, and
SPI runs at 10 MHz with ``spi_miso`` checked to change only on rising edges.
Every run ends with ``BENCH PASS`` only if neither the bench nor the model
counted an error.

.. list-table::
   :header-rows: 1
   :widths: 12 38 38 12

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``workload``
     - 30 us at full west rate, one trigger every 1,000 ns with a latency of
       12 crossings, hits spread evenly over the 32 regions with tags of a
       40 MHz crossing counter, ``WINDOW`` 8
     - every event against the model, all counters, ``FIGURE words_per_kcycle``
       (at least 211) and ``FIGURE hits_lost`` (0); activity for power
     - throughput requirement
   * - ``latency``
     - 16 single triggers into empty queues at varying west phases
     - ``FIGURE trigger_latency_cycles``, from the ``west_clk`` edge of the last
       trigger byte to the ``east_clk`` edge of the first header byte (at most 14)
     - latency requirement
   * - ``expiry``
     - ``WINDOW`` 127, a 100 MHz crossing counter with ``CROSSING_STEP`` to
       match, triggers 152 crossings apart, no hit over 121 to 127 crossings
       after a probe hit, and 240 crossings with no hit at all
     - old hits are gone when a trigger 256 crossings later carries their tag,
       fresh hits of that tag are present
     - DR-1, DR-18
   * - ``spi``
     - register access in the first core cycle after the chip reset and 100 ns
       after every ``spi_cs_n`` rise, transfers cut by ``spi_cs_n`` and by the
       chip reset at swept clocks
     - ID, reset values, read-back of ``WINDOW``, ``CROSSING_STEP`` and
       ``CONTROL``, ``STATUS`` reset bits, ``SPARE``, unlisted addresses,
       ``spi_miso`` low outside read data
     - DR-3, DR-6
   * - ``fifo_full``
     - ``east_busy`` held from reset while events with every region of column 1
       full fill its FIFO, then released and raised six times during the drain
     - the last event keeps exactly 510 less the fill in hits and refuses half,
       the trailer flag, ``HIT_REFUSED_COUNT``, no east word while busy, at most
       five bytes after each rise of ``east_busy``
     - DR-7
   * - ``queue_full``
     - as ``fifo_full``, then 17 triggers behind the full FIFO and hits that
       move the crossing counter 120 crossings past them
     - ``QUEUE`` 16 outstanding, ``TRIGGER_DROP_COUNT`` 1, the gap in the
       trailer numbers, stale events empty with every column flagged (the held
       head flagged in column 1 only)
     - DR-8, DR-19
   * - ``late_hits``
     - a trigger queued behind one with many hits, followed in the stream by
       hits with its tag
     - late hits are accepted in the event or left out, but never twice or
       elsewhere
     - DR-12
   * - ``cut_words``
     - frame strobes after one, two and three bytes of hit and trigger words,
       malformed words of type 11 and hits with bit 24 set, idle words
     - ``CUT_COUNT``, ``MALFORMED_COUNT``, no padded word or extra trigger number
       in any event, counters cleared by a write
     - DR-13
   * - ``bist``
     - ``test_bist_en`` between two bursts of traffic, with hits sent during BIST
     - ``test_bist_done`` rises, ``test_bist_fail`` and ``BIST_FAIL`` zero,
       ``STATUS`` running and done, east link silent during BIST, results held,
       traffic after BIST correct
     - DR-10, DR-20
   * - ``resets``
     - background traffic with the chip reset (100 ns) swept over the four
       ``west_clk`` cycles of a word, ``LINK_RESET`` alone, ``EVENT_RESET``
       alone, both together and the chip reset while both are held, SPI
       transfers cut by ``spi_cs_n``
     - an access in the first cycle after each reset, words sent during a reset
       never appear, east outputs low in reset, counters after the last reset
     - DR-6, DR-20, reset requirement
   * - ``shift``
     - ``test_mode`` and ``test_scan_en`` under the tester protocol, 4 us of
       shift at 25 ns with random scan inputs on ``west_data``, then reset to
       func mode
     - the chip works again after the shift (ID, events, counters); activity
       for shift power
     - DR-5 protocol
