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

The trailer's refused-hit field is predicted from the hits of each column. A
column that flags truncation while it surely serves a live trigger refused
every hit that it had to write and left out, and at most the uncertain hits it
left out as well (hits near the age limit, near a reset edge, or arriving with
the trigger's tag during service), but at least one. A column serving a stale
trigger refused none, and one that may or may not be stale anything from none
to that bound. The field must lie between the sums of the lower and upper
bounds, with each end marker capped at 255 and the sum at 63. Below 63 the
field itself is booked for ``HIT_REFUSED_COUNT``, so the counter must follow
the trailers exactly. The prediction is exact only where every candidate hit
of a flagged column is certain, as in the last event of ``fifo_full``. Where
the specification leaves a hit's presence open, only the range is checked.

The SRAM macros run on the bench's own model, ``tb/sram_macro_model.sv``,
named as the ``[[macro]]`` model in ``signoff/bluffton.toml``, so the RTL and
both netlists use it. It behaves as the kit's functional model (BIST port
multiplexer, masked write, write-through read, read register on ``A_DOUT``)
and has one fault that the bench switches on through variables of
``bluffton_model_pkg``: one bit of one SRAM's reads stuck at a value. The SRAM
is found from the instance's path, which holds ``g_column[N]`` in the RTL and
in both netlists. Only the failing BIST of ``bist`` switches it on. The model
is checked against the kit's model as described in `SRAM model against the
kit's model`_.

The west link is driven at full rate (one word every four ``west_clk``
cycles), ``west_clk`` runs at 10 ns with an odd phase to the core clock, and
SPI runs at 10 MHz with ``spi_miso`` checked to change only on rising edges.
Every run ends with ``BENCH PASS`` only if neither the bench nor the model
counted an error. The sign-off command takes twelve runs at most, so a run can
name several tests joined by ``+``, which then run one after another, each
from the chip reset at its own start. ``busy_seen`` runs after ``spi`` in the
run ``spi+busy_seen``.

.. list-table::
   :header-rows: 1
   :widths: 12 38 38 12

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``workload``
     - 30 us at full west rate, one trigger every 1,000 ns with a latency of
       12 crossings, ``WINDOW`` 8, hits at the rated occupancy of 0.19 per
       region and microsecond (``+occupancy`` sets another) to random
       columns and regions, with tags of a 40 MHz crossing counter, and
       malformed words in the other slots
     - every event against the model, all counters, ``FIGURE words_per_kcycle``
       (at least 211) and ``FIGURE hits_lost`` (0); activity for power
     - throughput requirement, hits lost at rated occupancy
   * - ``latency``
     - 16 single triggers into empty queues at varying west phases
     - ``FIGURE trigger_latency_cycles``, from the ``west_clk`` edge of the last
       trigger byte to the ``east_clk`` edge of the first header byte (at most 14)
     - latency requirement
   * - ``expiry``
     - ``WINDOW`` 127, a 100 MHz crossing counter with ``CROSSING_STEP`` to
       match, triggers 152 crossings apart, no hit over 121 to 127 crossings
       after a probe hit, and 240 crossings with no hit at all; then, with the
       free run off, 24 triggers into an empty queue, each decoded 5 cycles
       before to 2 cycles after ``now`` passes its tag by 121, with one hit of
       the tag in every column; then, each after an event-path reset, a lone
       hit followed by a trigger with its tag 540 and 562 core cycles later,
       with ``CROSSING_STEP`` 0x4000; between the two, with the free run off and
       now stepping one crossing a cycle from cycle H, a trigger with 16 hits in
       each of columns 0 and 3 whose tag now passes by 121 at H + 10 to H + 22,
       during its 17-cycle service (5 cases), and triggers A1, A2 and B (16
       hits in column 1, 16 in column 2, one in each of columns 0, 3, 4 and 5,
       tags B - 2, B - 1, B) decoded back to back, with B passed at H + 18,
       H + 23, H + 38 and H + 44 (4 cases)
     - old hits are gone when a trigger 256 crossings later carries their tag,
       fresh hits of that tag are present; each swept event is whole and clean
       (always up to 3 cycles before the pass) or empty with all eight columns
       flagged (always from 1 cycle after), never whole after an empty one and
       never a mix; the first lone-hit trigger finds its hit and the second is
       stale (empty, every column flagged), so the free run starts after 64
       quiet cycles, to within 8 cycles early and 14 late; exactly (every hit
       word in FIFO order, flags, refused field 0): the long-service trigger
       is whole and clean; A1 is whole; A2 is empty with every column flagged
       when passed behind A1 (H + 17, H + 22) and whole when passed in its own
       service (H + 37, H + 43); B, passed while it waits behind A1 and A2, is
       empty with every column flagged, and its hits appear in no event
     - DR-1, DR-18, DR-19, DR-22, stale triggers in the queue and in service
   * - ``first_hit``
     - Runs after ``expiry`` in the run ``expiry+first_hit``. With the free run
       off, for each of the 256 tags, an event-path reset, one hit in region 1
       of column 3 and a trigger with its tag. Then ten cases with the default
       ``CROSSING_STEP``, in which ``now`` runs freely for 0.4 to 6.7 us after
       the reset and the first hit lies 122 to 126 crossings behind it. The
       bench takes ``now`` from the model, which is right to about a crossing.
     - every event holds its hit, word for word, with no truncation flag and
       no refused hit, and ``HIT_LOST_COUNT`` reads 0 after each
     - first hit after a reset, locked ``now``
   * - ``stale_wrap``
     - Runs after ``first_hit`` in the run ``expiry+first_hit+stale_wrap``,
       with the free run off and ``WINDOW`` 8. Triggers A1 and A2 with 16 hits
       each in columns 1 and 2 are served in turn, and trigger B waits behind
       them while ``now`` passes its tag by 121 at *H* + *j* (*j* of 32, 35
       and 38). B reaches the columns 128 or more crossings behind ``now``, so
       its distance wraps and reads as ahead. Five hits of trigger C, 56
       crossings ahead of ``now``, are in the regions when B arrives.
     - A1 and A2 whole with flags 00, B empty with every column flagged, C
       with exactly its five hits, counters
     - a stale head keeps the window closed
   * - ``spi``
     - register access in the first core cycle after the chip reset and 100 ns
       after every ``spi_cs_n`` rise, transfers cut by ``spi_cs_n`` and by the
       chip reset at swept clocks
     - ID, reset values, read-back of ``WINDOW``, ``CROSSING_STEP`` and
       ``CONTROL``, ``STATUS`` reset bits, ``SPARE``, unlisted addresses,
       ``spi_miso`` low outside read data
     - DR-3, DR-6
   * - ``busy_seen``
     - ``east_busy`` high for exactly two core periods at ten phases of
       ``core_clk`` (on an edge to 0.001 ns before one); 20 levels of 0.5 to
       5.3 ns between two edges; a long level with reads and a ``STATUS``
       write during it, reads after it and writes to the seven addresses one
       bit away from 0x04; reads swept over a rise of busy at six core edges
       and two SPI phases; ``STATUS`` writes swept over the last cycle in which
       busy sets the bit (five cycles, three SPI phases), and over a busy that
       stays high; the chip reset, ``EVENT_RESET`` and ``test_bist_en`` each
       alone in traffic with busy toggling, busy inside the reset or across
       its release, a read or a ``STATUS`` write as the first access; writes of
       0x0000, 0xFFFF and 0x0020 with BIST done and fail, ``LINK_RESET`` and
       registers off their defaults
     - ``STATUS`` read exactly: 0x0020 after every two-period level and 0x0000
       after the short levels; the bit held through reads and after busy
       falls, set again after a write while busy is high, kept by the
       neighbouring writes; reads see a rise up to one edge and miss it
       after, at the same edge for both phases, and the next read sees it;
       a write in the cycle of the last set leaves 0, one cycle earlier leaves
       1; 0 in the event-path reset and in BIST with busy high (0x0018,
       0x001C, then 0x0019 or 0x001B), 0 after a reset with busy inside it,
       1 when busy spans the release and 0 after a first write; every
       register unchanged by the data writes
     - ``BUSY_SEEN`` (release 1.2)
   * - ``fifo_full``
     - ``east_busy`` held from reset while events with every region of columns
       0 and 1 full fill their FIFOs and 8 hits an event take column 4's FIFO
       to 279 words, then released and raised six times during the drain;
       then, after an event-path reset with ``east_busy`` held, 511 triggers
       with no hit that fill every FIFO with end markers and a last trigger
       with 16 hits in every column
     - the last event keeps exactly 510 less the fill in hits in both columns
       and refuses half, the trailer flags, the trailer's refused-hit field
       (16), ``HIT_REFUSED_COUNT``, column 4's words read back in order, no
       east word while busy, at most five bytes after each rise of
       ``east_busy``; in the last phase, four SRAM words free in each FIFO, so
       the last event keeps two hits a column (16) and refuses 112,
       ``HIT_REFUSED_COUNT`` 112, flags ff and the trailer's refused-hit field
       saturated at 63
     - DR-7, refused-hit saturation
   * - ``queue_full``
     - as ``fifo_full`` with column 7 filling, then 17 triggers behind the full
       FIFO, 254 more dropped so that 255 fall in a row, and hits that move the
       crossing counter 120 crossings past them
     - ``QUEUE`` 16 outstanding, ``TRIGGER_DROP_COUNT`` 1, the gap in the
       trailer numbers, stale events empty with every column flagged (the held
       head flagged in the filling column only), and an event for the first
       trigger after the drain, whose number repeats the last accepted one
     - DR-8, DR-19, DR-21
   * - ``window_wrap``
     - Runs after ``queue_full`` in the run ``queue_full+window_wrap``, with
       ``WINDOW`` 8. For each gap *G* from 120 to 255, after an event-path
       reset, a hit and a trigger of tag *t0*, hits two crossings apart up to
       *t0* + *G* - 2 with each region in turn, then a hit and a trigger of tag
       *t0* + *G*. Then, for *G* of 100, 140, 180 and 230, with ``east_busy``
       held and the free run off, batches of 16 hits in column 7 and a trigger
       with their tag, one crossing apart, until ``QUEUE`` shows a trigger
       waiting for column 7's FIFO (32 batches). Hits in columns 0 to 6 take
       ``now`` to *G* - 2 crossings past the held head's tag, three hits and a
       trigger *G* crossings past it follow, and ``east_busy`` falls. The
       first head after a reset is tried right after the chip reset and again
       after a last event-path reset. Four hits of tags *t* to *t* + 3 fill
       region 2 of column 5, and a hit in column 2 and the first trigger
       follow with tag *t* + 16. Then four hits of tag *t* + 20 go to the same
       region before their own trigger.
     - both events of every gap and the three hits after the held head, word
       for word and without flags, ``QUEUE`` with one trigger outstanding,
       counters, and every event against the model, in which a column's
       window opens with a head that is not stale and closes at the next head
       or once ``now`` is 120 crossings past it, with either outcome allowed
       within the margins of the age rule. After the first head, the four
       hits of *t* + 20 must all be in their event and ``HIT_LOST_COUNT``
       must read 0, because the first trigger drops the older hits by the
       window rule when it is broadcast.
     - window rule measured from ``now``, window closed after a long gap and
       behind a held head, window opened by the first head after a reset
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
       in any event, counters cleared by a write; then every region of every
       column filled to ``LB_DEPTH`` and one hit more, read out by one trigger,
       with ``HIT_LOST_COUNT`` at 32
     - DR-13
   * - ``bist``
     - ``test_bist_en`` between two bursts of traffic, with hits sent during
       BIST; then a second BIST with bit 13 of SRAM 5's reads stuck at 1 in the
       SRAM model, and the chip reset falling 1 ns after a rising ``core_clk``
       edge
     - ``test_bist_done`` rises, ``test_bist_fail`` and ``BIST_FAIL`` zero,
       ``STATUS`` running and done, east link silent during BIST, results held,
       traffic after BIST correct; in the second BIST both pins low while it
       runs, then ``test_bist_fail`` high, ``BIST_FAIL`` 0x0020, ``STATUS``
       done and fail, all held after ``test_bist_en`` falls; both pins low
       0.5 ns after ``rst_n`` falls and still before the next ``core_clk``
       edge, ``BIST_FAIL`` and ``STATUS`` zero after the reset, traffic correct
     - DR-10, DR-20, BIST fail path and its reset
   * - ``resets``
     - random words (hits, triggers, idle, malformed and cut words) before each
       reset; ``LINK_RESET`` set and cleared by two writes in a row, starting at
       8 points 5 ns apart in a west word; the chip reset (100 ns) falling at 8
       points of a word, and in each of core cycles 0 to 4 after the 24th SPI
       edge of a ``WINDOW`` write and of a ``LINK_RESET`` write (both resets
       together); then ``EVENT_RESET`` alone over a word, both together with
       the chip reset while both are held, SPI transfers cut by ``spi_cs_n``
     - a probe hit and its trigger in the first ``west_clk`` cycle after the
       reset ends (every other link and word case lets words run across the
       release instead), whose event must hold the hit; ``ID``, ``STATUS`` or
       the written register read in the first access after each reset; words
       sent while a reset holds the link never appear; east outputs low in
       reset; counters after the link resets and after the last reset
     - DR-6, DR-20, reset requirement
   * - ``spi_reset``
     - Runs after ``resets`` in the run ``resets+spi_reset``. A read of
       ``CONTROL`` with ``spi_mosi`` low after the command, a read of ``ID``
       with ``spi_mosi`` high after it, and a write of 0x0103 to ``WINDOW``,
       whose upper data byte would write ``CONTROL`` if it were taken as a
       command. In each, ``rst_n`` is low for 100 ns from 50 ns before rising
       edge *k*, for every *k* (74 cases). The master gives every clock and
       then keeps ``spi_cs_n`` high for one SPI period.
     - ``ID``, ``CONTROL``, ``WINDOW`` and ``CROSSING_STEP`` at their reset
       values in the first reads, all 16 registers at the first and last
       clock, then a write of ``WINDOW`` and its read-back; outputs low in the
       reset
     - chip reset in an SPI transfer
   * - ``shift``
     - ``test_mode`` and ``test_scan_en`` under the tester protocol, 4 us of
       shift at 25 ns with random scan inputs on ``west_data``, then reset to
       func mode
     - the chip works again after the shift (ID, events, counters)
     - DR-5 protocol
   * - ``bist_abort``
     - Runs after ``shift`` in the run ``shift+bist_abort``. From a chip reset
       each time, ``test_bist_en`` high for 1, 5, 186, 1,447, 3,000, 4,990
       and 5,125 core cycles, ``STATUS`` read until bit 3 is 0, then 24 hits of
       tag 0x4B (three in each column) and 21 triggers with that tag. Then
       ``test_bist_en`` low after 1,000 cycles, high again after 2,000 until
       the run has ended, low, and high once more for a second run.
     - ``STATUS[3]`` reads 1 until ``test_bist_done`` has risen (a read is
       taken within 7 core cycles of its 8th SPI edge and the pin follows the
       end of the run within 3 more), the run ends 5,100 to 5,160 cycles after
       the rise, east outputs stay low until then, and the east link then
       carries exactly events 0 to 20, the first with the 24 hits and the
       others empty, with ``test_bist_done`` high and ``test_bist_fail`` low.
       A rise during a run starts none (``test_bist_done`` stays high,
       ``STATUS`` 0x0019), and the later rise starts a run (``STATUS`` 0x001C)
       that passes.
     - BIST run held to its end
   * - ``test_mode_exit``
     - Runs after ``bist_abort`` in the run ``shift+bist_abort+test_mode_exit``.
       ``test_mode`` rises with ``rst_n`` low, ``spi_cs_n`` falls and
       ``core_clk`` runs at 40 MHz for 200 ns, then ``core_clk`` stops,
       ``rst_n`` rises and ``test_mode`` falls with ``spi_cs_n`` still low. A
       write of 0x33 to ``WINDOW`` is sent on that ``spi_cs_n``.
     - ``WINDOW`` reads 0x0033, ``ID`` reads 0xB1EC, counters
     - the SPI cut flag reset by ``rst_n`` in test mode
   * - ``shift_load``
     - the tester protocol from power-up with ``core_clk`` at 25 ns
       throughout (the bench's func period is not used), 2,600 shift cycles
       with a random bit on every ``west_data`` pin in each cycle, about three
       chain lengths, then a capture phase that sends a hit and a trigger
       through the capture clock
     - ``east_data`` either stays at the tied chain ends for the whole shift
       (RTL and synthesis netlist) or each ``east_data[k]`` repeats
       ``west_data[k]`` at one lag of 800 to 840 cycles (the final netlist of
       release 1.3, run ``rel13_rec``, gives 828 and 829, as the layout check counts), printed per chain; in capture, east words are
       framed while ``east_data`` stays at the tied chain ends; ``east_clk``
       (the group 3 clock in test mode) low 20 ns and high 45 ns into every
       shift cycle; activity for shift power between ``FIGURE shift_from_ns``
       and ``shift_to_ns``
     - DR-5 protocol, scan-out multiplexers, group clock order

In ``workload`` a slot without a trigger carries a hit with a chance of 0.253,
which gives 0.19 hits per region and microsecond, and the hit's column and
region are drawn at random. The other slots carry malformed words (type ``11``)
rather than idle words, because the chip counts them in ``MALFORMED_COUNT``
and ignores idle words. The throughput figure is the sum of ``HIT_COUNT``,
``TRIGGER_COUNT`` and ``MALFORMED_COUNT`` over the time the 750 words took,
so every word of the run is counted by the chip itself. ``hits_lost`` is
``HIT_LOST_COUNT``, read over SPI at the end of the run, plus every hit that
the model finds missing from its event. A read that does not complete fails
the run and prints no figure, and the counter is also compared with the
model's prediction, as every counter is. The rated occupancy and its loss
figures come from ``scripts/occupancy_model.py``. At ``+occupancy=0.75``,
where every slot without a trigger carries a hit, the run with seed 1 loses
16 hits (the model allows 11 to 20), and the occupancy model expects 5.4 on
average for such a run.

The stale cases after the sweep of ``expiry`` are checked exactly, word for
word, as the specification fixes them: a trigger that the queue marks stale
before its columns start it is empty with every column flagged and refuses
nothing, while one that a column has started is served whole and clean
(the age rule spares the tag in service, and the column holds the stale bit it
started with). Cycle H is the one in which the hit that moves ``now`` is
decoded, known to within the one cycle of the west crossing. The edges were
measured once over the range: the long-service trigger came out whole for
every pass from H + 4 to H + 24 (its service runs from about H + 8 to H + 25;
the stale sweep allows either outcome from H + 4 to H + 6), and A2 was empty
when passed up to H + 23 and whole from H + 27 (its columns start it
at about H + 30, when A1 has left the queue); B stays stale when passed as
late as H + 48, behind A2's service. The chosen cases stand at least four
cycles off those edges. The model's range checks run on these events as on
every other.

``spi+busy_seen`` takes about 2.2 s of the bench's time, where ``spi`` alone
took 0.5 s.

BUSY_SEEN
---------

The model predicts ``STATUS[5]`` for every ``STATUS`` read of every run, and the
bench compares the bit wherever the prediction is certain. Each ``east_busy``
level may set the bit from two core periods after it rises until two periods
after it falls, and a level of at least two periods surely sets it at every
edge from two periods after its rise to two periods after its fall, with
1 ns left for the setup and hold window at each end. A level that rises and
falls between two edges, 1 ns or more clear of both, sets nothing. A
``STATUS`` write clears the bit once within 1 to 8 core cycles after its 24th
SPI edge. The chip reset, ``EVENT_RESET`` and ``test_bist_en`` hold it at zero
between their latest start and earliest end, and may still clear it until five
cycles after their latest release, which leaves time for the busy
synchronizer to fill again. A read is taken within 7 core cycles of its 8th
SPI edge. A bit that can go either way within these windows is left out. In
``busy_seen`` 29 of its 98 ``STATUS`` reads are left out, nearly all of them in
the sweeps and in the reads during busy toggling, where the exact values are
checked by the test itself.

A write and a set in one cycle must leave the bit at zero, but the pads give
neither the read's nor the write's exact cycle. ``busy_seen`` measures the read's
first. A rise of ``east_busy`` first sampled at core edge *n* after the 8th SPI
edge sets the bit at edge *n* + 2, and on the RTL the read sees the set up to
edge 2 and misses it from edge 3, so the core takes the read in the cycle that
starts at the second edge. A write crosses on the same request toggle, is
taken in the same cycle after its 24th SPI edge and acts at its end, the third
edge. The write sweep places the last set relative to that edge. A design
that lets the set win passes everything else, and only the case in which both
meet tells it apart.

Two weaknesses stay. The read's take cycle and the synchronizer's depth are
measured together, so a one-flop synchronizer on ``east_busy`` would pass,
although the same-cycle check holds either way. The margins of the prediction
(1 ns at each edge, 1 to 8 cycles for a write, 7 for a read, 5 after a reset)
are the bench's choice, since the specification gives ranges only.

Each check of ``busy_seen`` was run once on a scratch copy of the RTL with a
fault planted in ``csr``, and failed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Planted fault
     - Failure
   * - the set wins over a write in the same cycle
     - ``STATUS after a write of 0020 1.0 ns after a core edge, last busy set 0
       cycles after the write reads 0020, expected 0000``, and the same at the
       other two SPI phases
   * - any write clears the bit
     - ``STATUS after a write to 05 reads 0000, expected 0020``, and for each
       neighbouring address
   * - the address compare ignores bit 6
     - ``STATUS after a write to 44 reads 0000, expected 0020``
   * - the clear needs data bit 5
     - ``STATUS after a write of 0000 reads 0020, expected 0000``, for every
       write of 0x0000
   * - the bit reset by the chip reset only
     - ``STATUS in the event-path reset with east_busy high reads 0038, expected
       0018``, ``STATUS in BIST with east_busy high reads 003c, expected 001c``
   * - the read returns the bit with this cycle's set
     - the read sweep sees the set up to edge 3, and the write sweep then fails
       at shift 0 as for the first fault, ``STATUS in the event-path reset with
       east_busy high reads 0038``

SRAM model against the kit's model
----------------------------------

``make sram-compare`` builds ``tb/sram_compare_tb.sv`` with Verilator, with
the defines and X options that the sign-off command uses for the bench
(``FUNCTIONAL``, ``--x-initial unique``). The testbench places the kit's
``RM_IHPSG13_1P_512x32_c2_bm_bist`` from ``$PDK_ROOT`` and
``tb/sram_macro_model.sv`` side by side. Both models define the same module,
so the own model is compiled from a copy in ``build/sram_compare`` with the
module renamed. Both get the same pins in every cycle, and ``A_DOUT`` of each
is compared with the other and with the word that the testbench expects,
once per cycle before the inputs change. The stimulus comes from a fixed seed
(1, printed, ``+seed=N`` for another). The target fails on a missing kit file,
on a build error, on a non-zero exit and when the last line is not
``SRAM COMPARE PASS``.

The stimulus runs in phases. Up to and including ``bist`` the pins keep the
limits that ``sram_512x32`` and its drivers set: ``A_BM`` and ``A_BIST_BM``
all ones, ``A_DLY`` high, and the memory enable of each port high exactly
when one of its write and read enables is. The port that ``A_BIST_EN`` does
not select gets random values. The ``open`` phase lifts these limits as well,
to see differences that the chip cannot reach.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Phase
     - Cycles
     - Pins
   * - ``power-up``
     - 2,000
     - functional port, 70 % reads and 10 % writes before anything else, so
       that most reads find words never written
   * - ``fill``
     - 513
     - a write to every address, then one read
   * - ``functional``
     - 25,000
     - functional port with 40 % reads and 40 % writes, random values on the
       BIST port while ``A_BIST_EN`` is low
   * - ``march``
     - 5,120
     - March C- on the BIST port, in the order that ``mbist`` runs it
   * - ``bist``
     - 15,000
     - as ``functional``, with BIST sessions of 16 to 615 random BIST
       operations entered and left with the idle cycles of ``mbist``, solid
       backgrounds in 70 % of BIST writes, and random values on the functional
       port while ``A_BIST_EN`` is high
   * - ``open``
     - 10,000
     - every enable of both ports random, random masks (all ones, none, whole
       bytes or any bits), ``A_DLY`` random, ``A_BIST_EN`` toggled in any cycle
   * - ``sweep``
     - 512
     - a read of every address

Addresses repeat the last one in 30 % of accesses and fall on 0, 1, 256 or
511 in another 15 %, so that reads and writes meet back to back at one
address. Each of these cases must occur at least once or the run fails: read,
write, write with read, masked write, each back-to-back pair at one address,
BIST read and write, a change of ``A_BIST_EN``, a memory enable without read
or write, and ``A_DLY`` low.

Some pins and effects are left out. ``A_BIST_CLK`` is tied to ``A_CLK``, as
in ``sram_512x32``, because the chip has one clock on both and a second clock
would only exercise the models' clock multiplexer. Since ``FUNCTIONAL`` is
defined, the kit's specify block with its 1 ns clock-to-output delay and its
timing checks takes no part. The run is two-state, so no X is driven on an
input.

The kit's model holds X in every word until it is written and in ``A_DOUT``
until its first read. In the two-state run these bits start random, since the
target runs with ``+verilator+rand+reset+2`` and each model draws its own
values. The testbench keeps a known mask for every word and for ``A_DOUT``,
takes the bits of a write under the mask as known, and compares only known
bits. Unknown bits are counted and never taken as a match. After the ``fill``
phase no bit may be unknown. Without ``+verilator+rand+reset+2``, as the
bench runs, both models start at zero and the unknown bits agree.

The run on seed 1 took about 10 s, build included:

.. list-table::
   :header-rows: 1

   * - Result
     - Value
   * - cycles
     - 58,145
   * - cycles with a known bit on ``A_DOUT``
     - 56,307
   * - output bits compared
     - 1,801,824
   * - unknown bits left out (all in ``power-up`` and ``fill``)
     - 58,848, of which 31,261 differ between the models
   * - cycles with ``A_DOUT`` differing between the models
     - 0
   * - cycles with either model off the expected word
     - 0

No difference was found, including the ``open`` phase, so the own model
behaves as the kit's model on every pattern above.

``make sram-compare-faults`` runs the same binary with ``+stuck_bit=13``,
which sets bit 13 of every read of the own model to 1 through
``bluffton_model_pkg`` (the testbench places the model as column 0). It passes
only when the comparison fails with mismatches. It did, with ``A_DOUT``
differing in 33,778 cycles over every phase but ``fill``, the first one in
cycle 136 (``kit 63a3d098 own 63a3f098``, a read of address 1ff).

Five changes to a scratch copy of the own model were each run once, and each
failed the comparison.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Change
     - Phases that failed
     - Cycles differing
   * - no write-through (a write with ``A_REN`` leaves ``A_DOUT``)
     - ``open``
     - 4,795
   * - a write with ``A_REN`` loads the old word
     - ``open``
     - 4,338
   * - write ignores the mask
     - ``open``, ``sweep``
     - 5,839
   * - read without ``A_MEN``
     - ``open``
     - 3,767
   * - ``A_BIST_ADDR`` ignored
     - ``march``, ``bist``, ``open``, ``sweep``
     - 21,336

The first four are reached only in ``open`` (``sweep`` reads back what
``open`` wrote), because the chip never writes with ``A_REN`` high, never
masks, and never reads with its memory enable low.

Planted faults and open failures
--------------------------------

Each reset check was run once on a scratch copy of the RTL with a fault
planted, and ``test=resets`` failed.

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Failure
   * - reset synchronizers release one edge later
     - the 18 probes sent in the first west cycle after a reset are lost (``probe
       hit tag 139 tot 0075 missing from event 3 after a link reset``)
   * - ``LINK_RESET`` kept off ``west_rx`` and the write side of ``west_fifo``
     - hits sent while the link reset holds turn up in the probe events (``event
       3 (tag 139) holds hit col 0 region 3 tag 139 tot 0044, which does not
       belong to it``)
   * - SPI held request not cleared by ``rst_n``
     - the write cut by the chip reset is taken after it (``register 02 after
       rst_n in cycle 0 of its write reads 002a, expected 0008``)

The stale sweep of ``test=expiry`` failed on the first design. A trigger
decoded one cycle before ``now`` passes its tag by 121 came out with all eight
hits and all eight truncation flags (``stale sweep offset -1: event 11 has hits
in columns ff and flags ff``). The column now holds the stale bit through a
service (DR-22), and the run passes.

The checks added in release 1.1 were each run once on a scratch copy with the
fault planted (in the RTL, the SRAM model or the bench's own prediction), and
failed as listed. The unchanged design passes all of them.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Planted fault
     - Run
     - Failure
   * - ``test_bist_fail`` port register without its reset (the mutant that
       survived at 1.0)
     - ``bist``
     - ``test_bist_done 0 test_bist_fail 1 0.5 ns after rst_n fell, expected
       low at once`` and the same 6.0 ns after, before the next ``core_clk``
       edge
   * - SRAM model with its stuck bit never applied
     - ``bist``
     - ``test_bist_fail low after a BIST with bit 13 of SRAM 5 stuck at 1``,
       ``BIST_FAIL ... reads 0000, expected 0020``, ``STATUS 0019 after the
       failing BIST, expected done with fail``, ``failing BIST results did not
       hold after test_bist_en fell``
   * - ``mbist`` does not clear ``done`` when a new run starts
     - ``bist``
     - ``BIST results done 1 fail 0 during a new BIST run, expected cleared``
   * - ``mbist`` clears its results when ``test_bist_en`` falls
     - ``bist``
     - ``BIST results did not hold after test_bist_en fell`` (the first BIST)
       and ``failing BIST results did not hold after test_bist_en fell``,
       ``BIST_FAIL after test_bist_en fell reads 0000, expected 0020``
   * - ``mbist`` fail bits without their reset
     - ``bist``
     - ``BIST_FAIL after the chip reset reads 0020, expected 0000``
   * - column takes the stale bit during a service (the DR-22 design)
     - ``expiry``
     - besides the stale sweep, ``long service, now past its tag by 121 at
       H + 10: event 31 holds 14 hits, expected these 32`` and ``... has
       truncation flags 09, expected 00`` (also at H + 13, 16 and 19), and
       ``stale in queue, A1 past its tag at H + 16: event 36 holds 12 hits,
       expected these 16``, ``A2 past its tag at H + 37 in its service: event
       43 holds 11 hits``
   * - queue marks an entry stale only when it enters or while it is the head
       (not while it waits behind others)
     - ``expiry``
     - ``stale in queue, A2 past its tag at H + 17 behind A1: event 37 has
       truncation flags 00, expected ff`` and the same for B in all four cases:
       the age rule drops the waiting trigger's hits and its event comes out
       empty and unflagged. The stale sweep passes with this fault, since its
       triggers meet an empty queue; ``queue_full`` fails through the model
       (``stale trigger (tag 245) without the truncation flag``)
   * - builder trailer without the saturation at 63 (the sum's low six bits)
     - ``fifo_full``
     - ``event 255 with 112 refused hits: the trailer's refused-hit field
       reads 48, expected 63`` and ``MODEL ERROR: event 255 trailer f0ffff10:
       48 refused hits, expected 112 to 112``
   * - the bench's fill of the saturation phase made two triggers longer (513),
       against its prediction of four free SRAM words
     - ``fifo_full``
     - ``HIT_REFUSED_COUNT 128 with every FIFO four words short of full,
       expected 112`` and ``event 1: 0 hits, expected two in each column``

The tests ``first_hit``, ``window_wrap``, ``bist_abort`` and ``spi_reset``
check the locked ``now``, the column's window state, the BIST run held to its
end and the SPI cut flag. Each was run once on the RTL from before those rules
and failed as listed. The present RTL passes all four. With them and with
``stale_wrap`` and ``test_mode_exit`` the twelve runs took 25.2 s together on
the RTL in the first record run of release 1.3, against the 40 s that the bench is
given. ``queue_full+window_wrap`` takes 6.9 s of that, ``resets+spi_reset``
6.4 s and ``expiry+first_hit+stale_wrap`` 4.7 s, most of it in the SPI writes
of their event-path resets.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Test
     - Failure on the earlier RTL
   * - ``first_hit``
     - the hits of tags 129 to 135 and all ten free-run hits are missing
       (``first hit of tag 131 with the free run off: event 0 holds 0 hits,
       expected these 1``, and from the model ``event 0 (tag 129) column 3
       misses 1 hits without the truncation flag``)
   * - ``window_wrap``
     - the hit of tag *t0* + *G* is missing for every *G* from 129 to 247, and
       the three hits after the held head for *G* of 140, 180 and 230
       (``trigger 140 crossings after a held head: event 32 holds 0 hits,
       expected these 3``)

       The first-head case was added later and run once on the RTL in which
       ``copy_phase`` reset to 0, the phase of the queue's first head. The
       first trigger then left the window closed, so the four hits of
       *t* + 20 were lost after both resets (``first head after the chip
       reset, second trigger: event 1 holds 0 hits, expected these 4``,
       ``HIT_LOST_COUNT after the first head after the chip reset reads 0004,
       expected 0000``). The model found the same (``event 1 (tag 78)
       column 5 misses 4 hits without the truncation flag``). The rest of
       ``window_wrap`` passes on that RTL.
   * - ``bist_abort``
     - ``STATUS 0004, event path out of reset before test_bist_done rose`` for
       every length up to 4,990 cycles (the first read after 5,125 cycles comes
       after the end of the run), the traffic sent during the run is lost
       (``25 east words after BIST, expected these 66``), and March data leaves
       on the east link (``event with trailer ffffff00 matches no trigger
       sent``)
   * - ``spi_reset``
     - the bits after the reset are taken as a new transfer that writes a
       register (``register 02 after rst_n at clock 1 of a read of 01 reads
       0000, expected 0008`` and ``register 01 after rst_n at clock 1 of a read
       of 00 reads 0003, expected 0000``)

Mutants
-------

The sign-off mutant check (30 mutants over all modules and 20 more in control
logic) passes on this bench. In the last draws, both record runs of release 1.3
(``rel13_rec``), 29 of the 30 and 19 of the 20 were caught, as with release
1.2's bench and RTL (18 of the 20 at 1.0), and the two survivors are those in
the second table below. Seven survivors of the draws before are now caught:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - ``stagger_phase`` inverted in the even-phase enable (``clock_reset``)
     - ``shift_load``, which finds ``east_clk`` (the group 3 clock in test
       mode) pulsing at 12.5 ns of the shift cycle instead of 37.5 ns
   * - scan-out mux 0 select stuck at 0 (``test_ctrl``)
     - ``shift_load``, whose capture phase sees the east link's bytes on
       ``east_data[0]`` instead of the tied chain end
   * - refused count of the end marker, bit 0 in column 1 and bit 2 in
       column 0 (``column``)
     - ``fifo_full``, through the trailer's refused-hit field (30 and 40
       instead of 16 when planted in every column)
   * - write pointer bit 7 stuck at 0 in column 4 (``column_fifo``)
     - ``fifo_full``, which reads back 279 words of column 4
   * - ``test_bist_fail`` port register without its reset (``bluffton_core``)
     - ``bist``, whose failing BIST (bit 13 of SRAM 5 stuck at 1 in the SRAM
       model) sets the pin; the chip reset then falls 1 ns after a
       ``core_clk`` edge, and without its reset the register still shows the
       fail until the next edge, where the bench requires it low within
       0.5 ns

   * - the stale head's term stuck at 0 in the closing of a column's window
       (``column``)
     - ``stale_wrap``, in which a head marked stale while it waits behind two
       16-hit services reaches the columns more than 127 crossings behind
       ``now``, so that its distance reads as ahead and only the stale bit
       keeps the window closed. With ``WINDOW`` 8 the window opens at that
       head's tag and drops the five waiting hits of the next trigger
       (``stale wrap, C after B (j 32): event 3 holds 0 hits, expected these
       5``, and the same for *j* of 35 and 38)
   * - ``rst_n`` stuck at 1 in the test-mode reset of the SPI cut flag
       (``clock_reset``)
     - ``test_mode_exit``, which clocks the chip in test mode with ``rst_n``
       and ``spi_cs_n`` low and leaves test mode with ``spi_cs_n`` still low.
       The flag is then set in test mode and holds the SPI shift logic in
       reset, so the write on that ``spi_cs_n`` is lost (``WINDOW written on
       the spi_cs_n held low out of test mode reads 0008, expected 0033``)

The survivors and the reason no run catches them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - group 1 shift clock stuck high at its group mux (``clock_mux``)
     - The RTL has no chains, and nothing clocked by group 1 in shift reaches
       a port (``east_clk`` forwards group 3). The shift-pulse assertions in
       ``clock_reset`` fire on it in simulation, but the mutant check reads the
       RTL without assertions. On the final netlist chains 2 and 3 would stop
       shifting, which the lag check of ``shift_load`` and
       ``scripts/scan_sim.py`` see.
   * - bit 5 of the quiet-cycle counter inverted at its adder (``word_decode``)
     - It changes no port. With bit 5 inverted the counter runs 0, 33, 2, 35,
       ... 31 and then 64, so it visits every value below 64 once in another
       order and the free run still starts after exactly 64 quiet cycles. The
       equivalence proof does not finish within the check's minute, so it
       stays a survivor. ``expiry`` passes with it (run once on a copy) and
       fails when the free run starts after 32 quiet cycles.

No mutant of release 1.2's draw or of this one fell in the ``BUSY_SEEN`` logic of ``csr``. The
check's own kinds of change were applied there one at a time, each in a
scratch copy of the RTL, and ``busy_seen`` failed on every one.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Mutant
     - First failure
   * - reset of ``busy_seen`` lost
     - ``STATUS first after the chip reset reads 0020, expected 0000``
   * - reset value 1
     - ``STATUS after power-up reads 0020, expected 0000``
   * - ``write_valid`` stuck at 1 in the clear
     - ``STATUS after busy for two periods from 0.000 ns after a core_clk edge
       reads 0000, expected 0020``
   * - ``write_valid`` stuck at 0 in the clear, the address compare
       inverted, address bit 3 or bit 0 stuck at 1, clear value 1
     - ``STATUS after a write of 0000 reads 0020, expected 0000``
   * - ``east_busy_sync`` inverted
     - ``STATUS after power-up reads 0020, expected 0000``
   * - ``east_busy_sync`` stuck at 0, set value 0, read bit 5 stuck at 0
     - ``STATUS after busy for two periods from 0.000 ns after a core_clk edge
       reads 0000, expected 0020``
   * - read bit 5 inverted
     - ``STATUS after power-up reads 0020, expected 0000``

The trailer's refused-hit field can only be predicted as a range where the
specification leaves a hit's presence open (see above). ``fifo_full`` and
``queue_full`` give exact values (16 and 8), so any end-marker count other
than 8 in columns 0, 1 and 7 of their last events fails them. The last phase
of ``fifo_full`` refuses 14 hits in each of the eight columns, 112 in all, and
requires the field to read 63.

The 255-drop case of ``test=queue_full`` was run once on the RTL with the
number compare that the serve phase replaced. It failed as it should, with
``MODEL ERROR: no event for trigger number 46 tag 191``.

The BIST results are timed over two core periods to their pins. The bench fails
a change of ``test_bist_done`` or ``test_bist_fail`` in two consecutive core
cycles. It was run once with a port register that toggles ``test_bist_done``
while BIST is done, and ``test=bist`` failed with ``BIST results changed in
consecutive core cycles``.

Netlist checks
--------------

Four scripts of the project run on the final netlist beside the sign-off
command, which runs this bench on the netlists with zero-delay cells.

.. list-table::
   :header-rows: 1

   * - Script
     - What it checks
     - Bad input that it was seen to reject
   * - ``scripts/scan_sim.py``
     - traces the eight chains from ``west_data`` to ``east_data`` through the
       netlist, flushes alternating and random bits through every chain under
       the tester waveform, and compares one capture per pattern (8 patterns)
       with the synthesis netlist evaluated on the same loaded state; bits that
       depend on SRAM outputs or unscanned flops are left out and listed
     - netlists with swapped scan inputs, a flop on another group's clock, a
       plain flop in a chain, a renamed flop and two swapped D inputs, built by
       the script on every run
   * - ``scripts/netlist_sim.sh reset``
     - four-state Icarus simulation with the kit's models: every flop starts
       unknown, ``rst_n`` is low for 100 ns, and no output port is unknown from
       1 ns into the reset on, nor any flop at the end of reset
     - a copy of the netlist with the reset of ``east_frame`` tied high
   * - ``scripts/netlist_sim.sh bist``
     - runs March C- on the netlist with the kit's SRAM model until
       ``test_bist_done``, requires no failure, then reads ``STATUS`` and
       ``BIST_FAIL`` over SPI; the same run with bit 13 of column 5's
       ``A_DOUT`` stuck at 1 must report ``BIST_FAIL`` 0x20
     - the stuck bit, on every run
   * - ``scripts/spi_reset_proof.sh``
     - proves with Yosys's SAT solver that ``spi_shift_rst_n`` equals
       ``rst_n`` while ``test_mode`` is high, with every register, clock gate,
       pad and SRAM output left free; the shift and capture constraints leave
       the recovery from ``spi_cs_n`` through that net untimed on its strength
     - the same proof with ``test_mode`` low (``make spi-reset-proof-faults``),
       which gives a counterexample with the cut flag set

Release 1.2 and scan
--------------------

Release 1.2 builds ``BUSY_SEEN`` from spare cells of release 1.1 in the metal
and via layers alone (``flow/eco_rev12.tcl``). Its flop is a spare
``sg13g2_dfrbp_1`` (``spare_33_395``), which has no scan input, and it is left
off the chains, so the chains, their lengths and their order stay those of
release 1.1. In test mode the flop's reset comes from ``rst_n`` like every
other flop's, so it is zero after the tester's reset and nothing in scan sets
it.

Scan therefore reaches none of the faults below. The list comes from reasoning
on the netlist, since the project runs no ATPG or fault simulation. The old next state of
``read_data[5]`` passes the new ``a21oi`` (``B1``) and the inverter that drives
the flop's ``D``, and those two pins stay observed at ``read_data[5]``.

.. list-table::
   :header-rows: 1

   * - Cells
     - Faults that scan no longer reaches
   * - the ``BUSY_SEEN`` flop
     - stuck-at on ``D``, ``Q``, ``Q_N``, ``RESET_B``, and a missing ``CLK``
   * - ``busy_seen_next`` (``a21oi``), ``busy_low``, ``status_write``,
       ``status_write_n``
     - every stuck-at: they feed only the unscanned flop
   * - the decode of 0x04 (``upper_low``, ``middle_low``, ``lower_low``,
       ``upper_any``, ``lower_miss``, ``status_address``), ``valid``,
       ``status_request`` and ``status_read``
     - every stuck-at that only the read of bit 5 shows: the read path is
       masked by the unscanned flop's zero at ``read_next_n/A2``
   * - ``read_next_n``
     - both stuck-at faults on ``A1`` and stuck-at-0 on ``A2``; stuck-at-1 on
       ``A2`` shows at ``read_data[5]`` only while ``status_read`` is high,
       which takes the request toggle's synchronizer, whose flops are plain,
       so it is not counted as reached
   * - the added loads on the address, request, toggle, busy, clock and reset
       nets
     - none: those nets keep their scanned drivers and loads

The function of the new logic is tested by the bench on the patched RTL
(``+test=busy_seen``) and proved against it on the patched layout by the
sign-off command's equivalence check.

The scripts of release 1.2 were each run once on a bad input:

.. list-table::
   :header-rows: 1

   * - Script
     - What it checks
     - Bad input that it was seen to reject
   * - ``scripts/netlist_same.py``
     - two synthesized netlists are the same apart from Yosys's
       source-location attributes
     - the release 1.2 netlist against release 1.1's (exit 1, 295,759
       differing lines)
   * - ``scripts/eco_fill.py``
     - every rerouted net exists and is routed before fill is put back
     - a net list with a net that the database lacks (exit 1)
   * - ``scripts/scan_sim.py --renamed``
     - a register built from a spare flop is that flop, off the chains
     - the 1.2 netlist without the map (``FINDING names``, ``SCAN SIM
       FAIL``)
   * - ``scripts/def_net_diff.py``
     - every net of both DEF files is read whole before the nets that differ
       are listed
     - a DEF cut short inside its components (``no NETS section``, exit 1),
       and one whose NETS header counts one net more than it holds (exit 1)
   * - ``scripts/eco_picture.py``
     - the two GDS files differ on Metal1 to Metal5 or Via1 to Via4
     - release 1.1's GDS against itself (exit 1)

Known weaknesses
----------------

These were found by reading the RTL and by short simulations of the core
outside the bench, and no test covers them.

* The builder hands a word to ``east_tx`` on a ``core_clk`` edge that can also
  be an ``east_clk_div`` edge. In the timed layout ``east_tx`` takes the old
  value on that edge, as a same-edge transfer, and starts the word one
  ``east_clk`` period later. The RTL and both netlist simulations run without
  delays and start it on the same edge, so the bench's trigger latency and the
  start of a first event can read up to two core cycles early. With a 0.1 ns
  delay on the builder's register in a copy of the RTL, the latency of a short
  run moved from 7.2 to 9.1 core cycles to 8.3 to 10.0.
* A west word that finds ``west_fifo`` full is dropped and no counter records
  it. This needs a ``core_clk`` below 25 MHz.

Two of the newer tests rest on conditions of their own. ``test_mode_exit``
leaves test mode with ``rst_n`` high, ``spi_cs_n`` low and no chip reset after
it, an order that the specification does not describe. In every other order
the test-mode reset of the SPI cut flag cannot be seen at the ports.
``stale_wrap`` needs A2 whole and B past the wrap when the columns take it. Its
three values of *j* catch the mutant, but the width of the band of *j* in which
that holds was not measured.
