Bluffton-EOC specification
==========================

Bluffton-EOC is the digital tier of a two-tier pixel module. The front-end
tier sends hit and trigger words on the west link. The chip keeps every hit in
a latency buffer of its region until the trigger stream has passed it, copies
the hits that a trigger selects into one SRAM FIFO per core column, and builds
events that leave on the east link. Configuration and status go over SPI.

The chip is built in IHP SG13G2 as one flat level named ``bluffton``. The top
module ``bluffton_chip`` holds the 72-pad ring and the core ``bluffton_core``.
The requirements are in "Bluffton-EOC requirements" and the units, memories,
clocks and floorplan are fixed by "Bluffton-EOC architecture". Ports and
registers are tabulated in the interface description (``interface.rst``), and
the review findings are in ``design_review.rst``.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``west_rx``
     - west_clk
     - Captures the west pads, assembles 32-bit words, writes them with a cut bit into ``west_fifo``
   * - ``west_fifo``
     - west_clk, core_clk
     - Eight words of 33 bits, Gray pointers
   * - ``word_decode``
     - core_clk
     - Reads one word a cycle, splits hits and triggers, keeps the crossing counter, counts bad words
   * - ``hit_bcast``
     - core_clk
     - Two register stages from the centre to the eight columns
   * - ``trig_queue``
     - core_clk
     - 16 outstanding triggers, running trigger number, stale marking
   * - ``trig_bcast``
     - core_clk
     - Two register stages carrying the current trigger and the crossing counter to the columns
   * - ``column`` (8)
     - core_clk
     - Four ``region`` units, the token and the end-marker writer
   * - ``region`` (32)
     - core_clk
     - ``LB_DEPTH`` buffer entries in flops, tag compare and expiry
   * - ``column_fifo`` (8)
     - core_clk
     - 512-word FIFO on ``sram_512x32``, write priority, two-word head
   * - ``builder``
     - core_clk
     - Header, hits in column order, trailer
   * - ``east_tx``
     - east_clk_div, east_clk_data
     - Four bytes a word with a frame strobe and a forwarded clock
   * - ``spi_slave``
     - spi_sclk
     - SPI mode 0 shift logic with held command and data
   * - ``csr``
     - core_clk
     - Registers and counters
   * - ``mbist``
     - core_clk
     - March C- over the eight SRAMs through their BIST ports
   * - ``test_ctrl``
     - none
     - Test pin decode and the scan-out multiplexers
   * - ``clock_reset``
     - all
     - Group clock muxes, stagger and east dividers, reset generation

A hit word decoded in cycle *t* is written into its region at the end of cycle
*t+2* and can match from cycle *t+3*. A trigger word decoded in cycle *t* enters
the queue at *t+1*. With an empty queue it is broadcast from *t+1*, reaches the
column copy registers at *t+4* and is compared from then on. Because both
broadcasts have the same depth, every hit ahead of a trigger in the stream is
stored before that trigger is compared.

Word formats
------------

All words are 32 bits and are sent most significant byte first.

West link words:

.. list-table::
   :header-rows: 1

   * - Word
     - [31:30]
     - Fields
   * - Hit
     - ``01``
     - [29:27] column, [26:25] region, [24] zero, [23:16] tag, [15:0] four 4-bit ToT
   * - Trigger
     - ``10``
     - [23:16] tag, other bits ignored
   * - Idle
     - ``00``
     - ignored and not counted
   * - Malformed
     - ``11``, or a hit with bit 24 set
     - dropped and counted in ``MALFORMED_COUNT``

Column FIFO words, written by the token:

.. list-table::
   :header-rows: 1

   * - Word
     - Fields
   * - Hit
     - [31] 0, [30:29] region, [28:24] trigger number [4:0], [23:16] tag, [15:0] ToT
   * - End marker
     - [31] 1, [30] truncated, [29:24] zero, [23:16] trigger number, [15:8] tag, [7:0] refused hits (saturating at 255)

East link words, written by the builder:

.. list-table::
   :header-rows: 1

   * - Word
     - Fields
   * - Header
     - [31:30] ``10``, [29:16] zero, [15:8] tag, [7:5] zero, [4:0] trigger number [4:0]
   * - Hit
     - [31:30] ``01``, [29:27] column, [26:25] region, [24] zero, [23:16] tag, [15:0] ToT (the west hit format)
   * - Trailer
     - [31:30] ``11``, [29:24] refused hits of the event over all columns (saturating at 63), [23:16] trigger number, [15:8] truncation flags of columns 7 to 0, [7:0] hit count (saturating at 255)

The header carries only five bits of the trigger number because it is formed
from the first FIFO word of the event, and a FIFO hit word has room for five.
The trailer carries the full number.

The trailer's refused-hit field is the sum of the refused counts of the eight
end markers of the event, saturating at 63: each end marker's count (itself
saturating at 255) is added as the builder pops it, and the field stays at 63
once the sum reaches it. A column that refused no hit adds zero. The reader
of an event so sees how many of its hits the columns refused, beside the
truncation flags that say which columns refused them.

West link
---------

``west_rx`` samples ``west_data`` and ``west_frame`` on the rising edge of
``west_clk`` in registers at the pads. A byte with ``west_frame`` high is byte 3
(bits 31:24) of a new word, and the next three bytes complete it. After the
fourth byte ``west_rx`` is idle and ignores bytes until the next frame strobe.
A frame strobe that comes before a word is complete ends that word early. The
partial word is written with its missing low bytes as zero and the cut bit
set, and the strobe's byte starts the next word. ``word_decode`` drops cut words
and counts them in ``CUT_COUNT``.

At full rate the link carries one word every four ``west_clk`` cycles (40 ns),
which is 4.72 core cycles. ``word_decode`` reads one word in every core cycle in
which ``west_fifo`` is not empty and never stalls, so the FIFO holds at most
two or three words in operation. A word that finds the FIFO full is dropped.
This can only happen while ``core_clk`` is stopped or runs below 25 MHz, the
word rate of the link.

Crossing counter and expiry
---------------------------

Tags are compared as signed 8-bit distances, ``d(a, b) = (a - b)`` read as a
signed byte. A distance is only meaningful within 127 crossings.

``word_decode`` keeps the crossing counter ``now``, an 8-bit tag that never
moves by more than one crossing in a cycle:

* ``newest_hit`` is the tag of the newest hit decoded, updated when
  ``d(tag, newest_hit) > 0``. The first hit after the event-path reset loads
  both ``newest_hit`` and ``now``, and from then on ``now`` is locked.
* When ``d(newest_hit, now) > 0``, ``now`` steps up by one every cycle until it
  has caught up.
* When no hit has been decoded for 64 cycles, ``now`` also runs freely: a 16-bit
  phase accumulator adds ``CROSSING_STEP`` every cycle and each carry steps
  ``now`` up by one. The default 22216 is 65536 times 40 MHz over 118 MHz. A
  step of zero turns the free run off.
* A free-run step that finds ``now`` equal to ``newest_hit`` moves
  ``newest_hit`` along with it. Otherwise, after 128 crossings of free run, the
  old ``newest_hit`` would read as ahead of ``now`` and pull it forward by
  128 crossings.
* ``now`` never steps down, and at most one step is taken in a cycle. It
  reacts to a hit one cycle after the hit is decoded.

Because ``now`` passes through every value, each region sees each distance in
turn and an entry is always dropped at exactly 121 crossings, however the hit
tags are spaced. The free run covers long gaps with no hits at all.

An entry with tag *t* is dropped in a cycle when either rule holds:

* window rule: the column's window is open, ``d(current_tag, t) > WINDOW``,
  where ``current_tag`` is the tag of the last trigger broadcast to the column,
  and *t* is not ahead of ``now`` (``d(now, t) >= 0``) unless ``current_tag``
  is ahead of ``now`` as well;
* age rule: ``now`` is locked and ``d(now, t) > 120``, except while the column
  serves a trigger whose tag equals *t*.

An entry ahead of ``now`` cannot lie behind a ``current_tag`` that ``now`` has
reached, however the two tags read, so a new hit far ahead of an old trigger
tag is kept. A column opens its window when it takes a new head that is not
stale while ``now`` is locked. It closes the window until the next new head as soon as ``d(now, current_tag) > 120`` or the
head is marked stale. Because ``now`` moves by at most one crossing a cycle,
the column always sees that distance pass the limit, and from then on the age
rule covers every entry that the window could drop. A trigger left far behind
by a gap in the triggers, or a head that waits in the queue, therefore drops no
entry. For example, with ``WINDOW`` 8, a trigger of tag 0x10 served and a gap
of 140 crossings to the next trigger, the window closes when ``now`` reaches
0x89, and a hit of tag 0x9C (140 crossings after 0x10) waits for its own
trigger.

After the event-path reset ``now`` is unlocked: the window stays closed and the
age rule is idle until the first hit has loaded ``now``. That hit reaches its
region one cycle before the loaded ``now`` does, so it is never judged against
the old value, whatever the free run had done before.

Trigger tags must arrive in crossing order, and the trigger latency (``now``
minus the trigger tag when the trigger is decoded) plus ``WINDOW`` must not
exceed 120 crossings, which is 3.0 us at a 40 MHz crossing rate. A trigger
that waits in the queue while ``now`` moves more than 120 crossings past its
tag is marked stale, because the age rule has dropped its hits. A stale
trigger still produces an event. Every column matches nothing for it and
writes its end marker with the truncation flag set.

Latency buffer
--------------

Each region has ``LB_DEPTH`` entries (4 in this design, from the cell count of the first synthesis) of a valid bit, the tag
and the ToT. A hit addressed to the region is written into its lowest free
entry, judged by the valid bits at the start of the cycle. If no entry is free
the hit is dropped and counted in ``HIT_LOST_COUNT``, even when an entry is
freed in the same cycle. Every entry has its own clock gate, which opens only
in the cycle in which the entry is written.

The rated occupancy is 0.19 hits per region per microsecond (6.1 hits per
microsecond over the 32 regions), with each hit's region drawn at random and
the west link at its full word rate. It assumes evenly spaced 1 MHz triggers,
a trigger latency of 12 crossings, ``WINDOW`` 8 and 40 MHz crossings. An entry
then leaves when it is read out, or when the first trigger more than
``WINDOW`` crossings ahead of it is broadcast, 21 to 60 crossings after it was
stored. With ``LB_DEPTH`` 4 a region drops 5.2 in 100,000 hits at this rate, so
the testbench's 30 us workload run expects fewer than 0.01 lost hits, which is
the criterion of the rating. By the same criterion ``LB_DEPTH`` 3 and 5 would
be rated at 0.089 and 0.33. Random triggers at the same mean rate lose about
ten times as many hits, and would be rated at about 0.12. The figures come from
``scripts/occupancy_model.py``.

Trigger queue and broadcast
---------------------------

Every trigger word decoded gets the next trigger number (8 bits, 0 after the
event-path reset). If fewer than 16 triggers are outstanding the trigger enters
``trig_queue`` with its number and tag, and ``TRIGGER_COUNT`` counts it. If 16
are outstanding it is dropped, ``TRIGGER_DROP_COUNT`` counts it, and its number
is used up, so the receiver sees a gap in the numbers.

The head of the queue is the current trigger. It goes to the columns through
``trig_bcast`` with its number, tag, stale bit, ``now`` and a serve phase, a
bit that flips every time a head leaves the queue. Each column compares the
phase with that of the last end marker it wrote and serves a trigger whose
phase is new. The head leaves the queue when all eight columns report its
phase as done, and only then is the next one broadcast. The phase is compared
rather than the number because two consecutive queue entries carry the same
number when exactly 255 triggers were dropped between them.

From one head's broadcast to the next takes 6 core cycles when no column has a
hit for it: the centre and column stages of ``trig_bcast``, the column copy,
the end marker, the queue's done-phase register and the pop. Each hit in the
busiest column adds one cycle, since the token moves one hit a cycle. With no
hits the queue therefore absorbs a sustained rate of one trigger every 6 core
cycles (19.7 per microsecond at 118 MHz). Triggers at the full link rate, one
every 4.72 core cycles, fill it by the difference: 100 such triggers with no
hit lose 7 to a full queue while every FIFO is empty. Over longer runs the east
link sets the limit, at 16 core cycles for an event with no hit.

Each queue entry is marked stale, and stays stale, once ``d(now, tag) > 120``.
The queue judges this from the current ``now``, while the regions see ``now``
and its lock three cycles later through ``trig_bcast`` and the column copy
register, so the stale bit of a trigger reaches a column no later than the age
rule drops its hits there.

Column and token
----------------

A column starts a trigger when at least two words of its FIFO are free. In
every cycle of service the regions compare all entries with the trigger tag,
the token grants the lowest-numbered region that has a match, and that region
frees its lowest matching entry. The granted hit is in the SRAM write register
at the end of the same cycle, so compare, grant and write take one core cycle.
The token so moves one hit per cycle. When no region matches, the column writes
its end marker and reports the trigger number as done.

A hit is refused when fewer than two FIFO words would be free after it, so the
end marker of the trigger in service always fits. A refused hit is freed from
its region all the same, counted in the end marker and in
``HIT_REFUSED_COUNT``, and sets the end marker's truncation flag. The column
then holds the next trigger until two words are free again.

A hit that arrives with the trigger's tag while the column serves the trigger
can join the event or wait for a later trigger, depending on where the token
is. The order is free and the bench accepts either.

Column FIFO
-----------

``column_fifo`` keeps 512 words in one ``RM_IHPSG13_1P_512x32_c2_bm_bist`` behind
``sram_512x32`` and two more in its head registers, so a stalled FIFO holds 514
words. Free words are counted in the SRAM alone, and the count includes the
word in the write register, so a FIFO is empty only when nothing of an event is
on its way to it. The head is left out of the free count because it takes the
builder's pop out of the token's one-cycle path. A pending
write always has the port. When no write is pending and the two-word head has
room, the FIFO reads the next word. ``A_DOUT`` goes straight into a capture
register at the macro's pin edge, with no logic in between, because the read
access takes 6.4 to 6.6 ns of the 8.474 ns period at the slow corner.

Builder and event format
------------------------

The builder takes events in trigger order. An event is a header, the hits of
columns 0 to 7 in FIFO order and a trailer. The builder forms the header from
the first FIFO word of the event in column 0. When it is idle, every FIFO is
empty and the queue holds a trigger, it forms the header directly from the
head of the queue, which is the path that sets the trigger latency. It then
pops each column up to and including its end marker and writes the trailer
with the column truncation flags, the hit count and the sum of the end markers' refused counts.

The builder hands words to ``east_tx`` through a one-word register and does not
stall the columns. Events wait in the column FIFOs while the east link is busy.

East link and busy
------------------

``east_tx`` sends each word as four bytes, most significant first, one byte per
``east_clk`` period (16.948 ns), with ``east_frame`` high during the first byte.
With no word to send, ``east_data`` and ``east_frame`` are low. While events
wait, a word starts every four ``east_clk`` periods (8 core cycles), with no
idle period between the words of an event or between events, which is 14.75
words per microsecond, and an event with *n* hits takes (*n* + 2) x 8 core
cycles. The one exception is a header formed from the queue head while every
FIFO is empty: the hits or trailer behind it come from the columns, and up to
two idle ``east_clk`` periods can follow the header. Data and frame
are launched by ``east_clk_data`` a quarter period after the rising edge of
the forwarded ``east_clk``, and the receiver samples them on the next rising
edge of ``east_clk``. That leaves 5.2 ns of setup against the 7.5 ns output
delay and 4.2 ns of hold.

``east_busy`` is asynchronous and passes a two-flop synchronizer on
``core_clk``. ``east_tx`` starts a word only while the synchronized busy is low
and always completes a word it has started. After ``east_busy`` rises at its
pad, at most five more bytes leave: the last byte of the word in progress and
one whole word that started before the synchronized busy was seen. A word with
two or more bytes still to go ends too late for another to start.

Trigger latency
---------------

The requirement is at most 14 core cycles (118.6 ns) from the last byte of a
trigger word at the west pads to the first header byte at the east pads, with
empty queues and an idle east link.

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
   * - Last byte to a complete word in ``west_fifo`` (2 west cycles)
     - 2.4
   * - Gray pointer synchronizer and FIFO read
     - 3
   * - Decode and queue entry
     - 2
   * - Header formed and carried to ``east_tx``
     - 2
   * - Wait for the east phase, quarter-phase output register and output pad
     - 2.5
   * - Total, leaving 2.1 cycles of margin
     - 11.9

SPI
---

SPI is mode 0 with MSB first and 16-bit registers. A transfer starts with a
command byte, bit 7 set for a read and bits 6:0 the address. A write follows
with 16 data bits and is 24 clocks long. A read has one turnaround bit and then
16 data bits, 25 clocks in all. ``spi_mosi`` is sampled on the rising edge of
``spi_sclk``. ``spi_miso`` changes on the rising edge that samples the master's
previous bit, so the master samples each read bit one full period after it was
launched, which leaves 55 ns against the 45 ns budget. ``spi_miso`` is low
except while it carries read data.

The SPI shift logic is reset while ``rst_n`` is low or ``spi_cs_n`` is high, so
it leaves reset when ``spi_cs_n`` falls, at least half an SPI period before the
first rising edge. A ``core_clk`` edge that sees ``rst_n`` low while
``spi_cs_n`` is low sets a cut flag, which holds the shift logic in reset until
``spi_cs_n`` rises. A transfer that the chip reset cuts is therefore lost
whole, whatever the master sends after ``rst_n`` rises, and no register is
written. The shift logic leaves reset again only at the next fall of
``spi_cs_n``, and that transfer works from its first bit, as does one that
starts right after ``rst_n`` rises. The command and write data are held in registers that only
the chip reset clears. A finished write or a read address is passed to the core
by a toggle with held data, synchronized on ``core_clk``. The core answers a
read within 6 core cycles (51 ns), and the SPI side takes the held read data at
the ninth rising edge, 100 ns after the address is complete. A write takes
effect about 4 core cycles after its 24th rising edge. Reads and writes pass the
same toggle synchronizer, so a write acts in the core cycle in which a read sent
at the same point would be taken. A transfer cut short by ``spi_cs_n`` is
discarded. ``spi_cs_n`` must stay high for at least one SPI period between
transfers. ``spi_sclk`` runs at 10 MHz at most.

Registers
---------

The register map is in the interface description. Counters are 16 bits,
saturate at 0xFFFF and are cleared by any write to their address or by the
event-path reset. A write and an increment in the same cycle leave the counter
at zero. A write to ``WINDOW`` or ``CROSSING_STEP`` takes effect in the next core
cycle, and hits or triggers already in the broadcast stages may be judged with
either value.

``STATUS[5]`` (``BUSY_SEEN``, from release 1.2) tells the readout system that the
east receiver held the link between two polls, however short the hold. It is set
at the end of every core cycle in which the synchronized ``east_busy`` (the
output of ``u_sync_east_busy``, which ``east_tx`` reads) is high, and it holds
until it is cleared. It is cleared by the chip reset, held at zero while the
event path is in reset, as the counters are, and cleared by any SPI write to
address 0x04, whatever the data. A write to 0x04 changes no other bit. A write
in the cycle in which the bit would be set leaves it at zero, as a counter write
does. A read returns the bit as it stood at the start of the cycle in which the
core takes the read.

The synchronizer's first stage samples ``east_busy`` on every rising
``core_clk`` edge. A high level at the pad that lasts at least two core periods
(16.948 ns) spans two rising edges, of which at most one can fall inside the
flop's setup and hold window, so at least one edge takes it cleanly and the
synchronized busy is high for at least one cycle: such a level is always seen.
A shorter level may fall between edges, or meet only an edge that resolves low,
and may be missed. Release 1.1 has no ``BUSY_SEEN``; its bit 5 reads zero.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
   * - ``core_clk``
     - pad
     - 8.474 ns in func and bist, 25 ns in shift and capture; event building needs more than 40 MHz
   * - ``west_clk``
     - pad, forwarded with the west data
     - 10 ns
   * - ``spi_sclk``
     - pad, only during transfers
     - 100 ns or longer
   * - ``east_clk_div``
     - ``core_clk`` divided by two on its rising edge
     - 16.948 ns
   * - ``east_clk_data``
     - ``east_clk_div`` sampled on the falling edge of ``core_clk``
     - 16.948 ns
   * - ``east_clk``
     - ``east_clk_div`` forwarded to its pad
     - 16.948 ns
   * - ``shift_clk0`` to ``shift_clk3``
     - clock gates on ``core_clk`` (groups 0 and 2) and its inverse (1 and 3)
     - 50 ns, 12.5 ns pulses at 0, 12.5, 25 and 37.5 ns

``now`` takes at most one step a core cycle, so it follows the 40 MHz crossings
only while ``core_clk`` runs above 40 MHz. At a ``core_clk`` of *f*,
``CROSSING_STEP`` must be 65536 x 40 MHz / *f*, which fits in 16 bits down to
40 MHz. Near that limit ``now`` closes a lag very slowly (at *f* - 40 MHz
crossings per microsecond), and a read over SPI at 10 MHz needs the core's
answer within one SPI period, six core cycles, which holds above 60 MHz, so a
slower ``core_clk`` needs a slower ``spi_sclk``.

The clock hub at the core centre holds four group muxes. Group *g* drives
quadrant tree *g*. In func, bist and capture every group takes ``core_clk``. In
shift group *g* takes ``shift_clk<g>``. ``west_clk``, ``spi_sclk`` and the two
east clocks each pass a test mux that selects a group clock in test mode.
Columns 2g and 2g+1, their FIFOs and SRAMs are on group *g*. Other core logic
is assigned to groups by location in the flow.

The tree builder balances each quadrant tree on its own, and the tree that
reaches the north pads comes out about 0.4 ns later than the others. Since
functional paths cross between quadrants, the flow adds buffers at the roots
of the earlier trees until the four mean insertion delays lie within 0.05 ns,
and the layout check holds them to 0.15 ns apart on the routed design.

Crossings are the west FIFO (Gray pointers and held words), SPI to core and
back (toggle handshake with held data), ``east_busy``, ``test_bist_en``, the
spare pads and the raw ``rst_n`` (synchronizers), and the link reset into the
west domain (reset synchronizer). ``east_clk_div`` and ``east_clk_data`` are
derived from ``core_clk`` and their paths are timed.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - Clears
     - Minimum length
   * - chip
     - pad ``rst_n`` low, asserted asynchronously, released through a synchronizer on ``core_clk`` and one on ``west_clk``
     - everything
     - 100 ns with ``core_clk`` and ``west_clk`` running
   * - link
     - ``CONTROL.LINK_RESET``, or the event-path reset
     - ``west_rx`` and both sides of ``west_fifo``
     - 4 ``west_clk`` cycles, which any SPI write sequence exceeds
   * - event path
     - ``CONTROL.EVENT_RESET``, ``test_bist_en`` high (synchronized), or a BIST run
     - the event path, its counters and ``BUSY_SEEN``, not the configuration
     - 4 core cycles, which any SPI write sequence exceeds
   * - SPI
     - ``rst_n`` low or ``spi_cs_n`` high, asynchronous, and a transfer cut by the chip reset until ``spi_cs_n`` rises
     - the SPI shift logic
     - half an SPI period before the first rising edge

The link reset always follows the event-path reset, so no word is taken in
while the logic behind ``west_fifo`` is in reset. On release, the core side of
the FIFO leaves reset first, then ``west_rx`` two ``west_clk`` cycles later,
and ``west_rx`` discards bytes until the next frame strobe.

While a reset is asserted the ports behave as follows.

.. list-table::
   :header-rows: 1

   * - Port
     - In chip reset
     - In event-path reset
     - In link reset
   * - ``west_*``
     - ignored
     - ignored (link reset follows)
     - ignored
   * - ``east_data``, ``east_frame``
     - low
     - low
     - unchanged
   * - ``east_clk``
     - low
     - toggling
     - toggling
   * - ``spi_miso``
     - low
     - SPI works, counters and ``BUSY_SEEN`` read zero
     - SPI works
   * - ``test_bist_done``, ``test_bist_fail``
     - low
     - unchanged
     - unchanged

In test mode every flop's reset comes straight from ``rst_n``, and ``spi_cs_n``
and the register resets are blocked.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk``
     - ``test_mode``
     - ``test_scan_en``
     - ``test_bist_en``
   * - func
     - 118 MHz
     - 0
     - 0
     - 0
   * - bist
     - 118 MHz
     - 0
     - 0
     - 1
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

Every flop is a scan flop except the stagger divider, the east dividers and the
reset and signal synchronizers. Chain *k* (0 to 7) has its scan input on
``west_data[k]`` and its scan output on ``east_data[k]`` and belongs to group
*k*/2. In test mode ``east_data[k]`` shows the end of chain *k*.

The stagger divider is a single flop on ``core_clk`` held in reset while
``test_scan_en`` is low. Groups 0 and 3 are enabled while it is low and groups
1 and 2 while it is high, so one shift cycle is two ``core_clk`` periods with
group pulses at 0, 12.5, 25 and 37.5 ns, and group 0 always shifts first.

Tester protocol:

* ``test_mode`` is set with ``rst_n`` low and stays set for the whole test.
* ``core_clk`` is stopped low for at least 25 ns on each side of every change
  of ``test_scan_en``.
* Load and unload: ``test_scan_en`` high, two ``core_clk`` periods of 25 ns per
  shift cycle. Scan inputs change 45 ns into a shift cycle. Scan outputs are
  read 49 ns into it, because chains 6 and 7 shift at 37.5 ns and an output pad
  takes about 4.6 ns into 10 pF, while chains 0 and 1 change again only after
  the next cycle starts.
* Capture: ``test_scan_en`` low, then one or more ``core_clk`` pulses.
* Inputs settle within 2.5 ns of their change, 45 ns into a shift cycle and
  5 ns before a capture edge. ``rst_n`` changes only while ``core_clk`` is
  stopped, and the next pattern starts a capture period later.

Memory BIST
-----------

When the synchronized ``test_bist_en`` rises, ``mbist`` clears its results and
runs March C- once over all eight SRAMs in parallel, with solid backgrounds of
zeros and ones: up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0),
up (r0). That is 10 operations a word, 5,120 cycles plus a few cycles of set-up.
``A_BIST_EN`` changes only with an idle cycle on each side. At the end
``test_bist_done`` rises, ``test_bist_fail`` shows whether any SRAM failed, and
``BIST_FAIL`` keeps a bit per SRAM. Both pins are driven by port registers next
to their pads, one cycle behind ``mbist``, and change at most once per run, so
the constraints give them two core periods to the pins. The results hold until the next run or the
chip reset.

The event path and the link are held in reset while ``test_bist_en`` is high
and until the run has ended, and ``STATUS[3]`` (event path in reset) reads 1
for that long. A run always goes on to its end. If ``test_bist_en`` falls early, the
event path leaves reset a cycle after ``test_bist_done`` rises, with every
column FIFO empty, so no March data reaches the east link. A rise of
``test_bist_en`` during a run starts no new run. The next run needs
``test_bist_en`` low after the end of the run and then a new rise.

Floorplan
---------

The die is square with 18 pads of 80 um on each edge. The pad ring takes
320 um on each side (seal ring offset 70 um, bond pad 70 um, pad 180 um), and
18 pads need at least 18 x 80 = 1,440 um of edge, which the ring has room for.

The core is sized for 53% utilization at the first floorplan. About 640,000 um2
of standard cells and 8 x 79,720 = 637,760 um2 of SRAM need
(640,000 + 637,760) / 0.53 = 2.41 mm2, a core about 1,550 um square, so the
die is about 2,250 um square.

The SRAMs stand in two stacks flush with the west and east core edges. Each
stack is two pairs, and in a pair the lower macro is mirrored (MX) and the upper
one is not (R0), so both pin edges face a 120 um channel that holds the write
register, the head registers and the BIST compare of those two columns. A pair
is 2 x 191.34 + 120 = 503 um tall, so the two pairs take 1,005 um and the gap
between them is the core height less 1,005 um, about 545 um. The gap faces the
signal pads. It holds ``west_rx`` on the west side and ``east_tx`` on the east
side, so the trigger path runs across the middle of the die and crosses no
macro. Because the gap is the free dimension, the core must stay at least
1,250 um tall to hold those units.

Columns 0 and 1 are the north-west pair, 2 and 3 the south-west, 4 and 5 the
north-east and 6 and 7 the south-east. The 716 um strip between the stacks
holds the regions and tokens of each column next to its channel mouth,
``hit_bcast``, ``trig_bcast``, ``trig_queue``, ``builder`` and the clock hub at the
centre, and ``spi_slave``, ``csr`` and ``test_ctrl`` under the north pads.

Signals route on Metal1 to Metal5, and over an SRAM only Metal5 is free. The
power grid is a core ring on TopMetal1 and TopMetal2 tied to the five core
supply pad pairs, TopMetal1 and TopMetal2 straps over the core, Metal5 straps
across each SRAM's Metal4 supply pins and Metal1 rails.

Budgets
-------

SRAM read path. The access time at the slow corner is 6.4 to 6.6 ns of the
8.474 ns period. Taking 6.6 ns, 5% OCV on it (0.33 ns), 0.25 ns of
uncertainty and 0.1 ns of setup leaves about 1.2 ns for skew and wire, so
``A_DOUT`` goes straight into a register at the pin edge.

Region path. The compare of the column copy of the trigger tag with every
entry, the four-way token grant and the write register fit in one cycle
because the copy register sits beside the regions and the write register
beside the channel mouth.

Trigger latency. The latency table above adds up to 11.9 core cycles. The
measured figure comes from ``test=latency`` of the testbench, which counts from
the ``west_clk`` edge that samples the last trigger byte to the ``east_clk``
edge at which the first header byte is valid.

Static IR drop. The requirement is 2% per rail at 1.25 times the heaviest
load's power, which is 1.6% (19 mV at 1.2 V) at the workload's power. BIST on
all eight SRAMs draws about 37 mW in the SRAMs alone, more than func, so the
grid is sized for the heaviest of func, shift and bist. At about 45 mW the core
draws 38 mA, or 7.5 mA for each of the five VDD pads.
