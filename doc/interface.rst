Bluffton-EOC interface
======================

This page gives what is seen at the pads and in the registers. The behaviour
behind it is in the specification (``spec.rst``).

Ports
-----

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. Board loads are
up to 10 pF.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Function
   * - ``core_clk``
     - in
     - north
     - core clock, 118 MHz (40 MHz in test)
   * - ``rst_n``
     - in
     - north
     - chip reset, low active, asynchronous
   * - ``west_clk``
     - in
     - west
     - forwarded west clock, 100 MHz
   * - ``west_frame``
     - in
     - west
     - high with the first byte of a word
   * - ``west_data[7:0]``
     - in
     - west
     - west bytes; scan inputs of chains 7 to 0 in test mode
   * - ``east_clk``
     - out
     - east
     - forwarded east clock, ``core_clk`` / 2
   * - ``east_frame``
     - out
     - east
     - high with the first byte of a word
   * - ``east_data[7:0]``
     - out
     - east
     - east bytes; scan outputs of chains 7 to 0 in test mode
   * - ``east_busy``
     - in
     - east
     - receiver busy, asynchronous
   * - ``spi_sclk``
     - in
     - north
     - SPI clock, 10 MHz at most
   * - ``spi_cs_n``
     - in
     - north
     - SPI select, low active
   * - ``spi_mosi``
     - in
     - north
     - SPI data in
   * - ``spi_miso``
     - out
     - north
     - SPI data out
   * - ``test_mode``
     - in
     - north
     - scan test mode
   * - ``test_scan_en``
     - in
     - north
     - scan shift enable
   * - ``test_bist_en``
     - in
     - north
     - memory BIST request, asynchronous
   * - ``test_bist_done``
     - out
     - north
     - BIST finished
   * - ``test_bist_fail``
     - out
     - north
     - BIST found a fault
   * - ``test_spare[15:0]``
     - in
     - 1:0 west, 2 east, 5:3 north, 15:6 south
     - spare inputs, read in ``SPARE``

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference
     - Budget
   * - ``west_data``, ``west_frame``
     - rising ``west_clk``
     - valid from 4.5 ns after the edge to the next edge
   * - ``east_data``, ``east_frame``
     - rising ``east_clk``
     - the receiver needs them 7.5 ns before the edge
   * - ``spi_mosi``, ``spi_cs_n``
     - rising ``spi_sclk``
     - valid 45 ns after the falling edge
   * - ``spi_miso``
     - rising ``spi_sclk``
     - the master needs it 45 ns before the next rising edge

Registers
---------

Addresses are 7 bits and registers 16 bits. Unlisted addresses read zero and
ignore writes. Bits not listed read zero and ignore writes. RC marks a counter that any write clears.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - R
     - 0xB1EC
     - chip identifier
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - [0] ``LINK_RESET``, [1] ``EVENT_RESET``
   * - 0x02
     - ``WINDOW``
     - RW
     - 8
     - [6:0] trigger window in crossings
   * - 0x03
     - ``CROSSING_STEP``
     - RW
     - 22216
     - [15:0] phase step of the crossing counter's free run
   * - 0x04
     - ``STATUS``
     - R; [5] RC
     - 0
     - [0] BIST done, [1] BIST fail, [2] BIST running, [3] event path in reset, [4] link in reset,
       [5] ``BUSY_SEEN``: the synchronized ``east_busy`` was high in some core cycle since the last clear (release 1.2;
       release 1.1 reads zero)
   * - 0x05
     - ``BIST_FAIL``
     - R
     - 0
     - [7:0] BIST fail bit of each SRAM
   * - 0x06
     - ``SPARE``
     - R
     - pads
     - [15:0] synchronized levels of ``test_spare``
   * - 0x07
     - ``QUEUE``
     - R
     - 0
     - [4:0] outstanding triggers, [15:8] next trigger number
   * - 0x08
     - ``TRIGGER_COUNT``
     - RC
     - 0
     - triggers accepted into the queue
   * - 0x09
     - ``TRIGGER_DROP_COUNT``
     - RC
     - 0
     - triggers dropped with 16 outstanding
   * - 0x0A
     - ``MALFORMED_COUNT``
     - RC
     - 0
     - malformed words
   * - 0x0B
     - ``CUT_COUNT``
     - RC
     - 0
     - words cut short by an early frame strobe
   * - 0x0C
     - ``HIT_LOST_COUNT``
     - RC
     - 0
     - hits dropped at a full region
   * - 0x0D
     - ``HIT_REFUSED_COUNT``
     - RC
     - 0
     - hits refused at a full column FIFO
   * - 0x0E
     - ``EVENT_COUNT``
     - RC
     - 0
     - trailers written
   * - 0x0F
     - ``HIT_COUNT``
     - RC
     - 0
     - hit words decoded, not malformed ones (bit 24 set) or cut words; a hit later lost or refused counts

Counters saturate at 0xFFFF. Counters are cleared by the chip reset and the
event-path reset. ``CONTROL``, ``WINDOW`` and ``CROSSING_STEP`` are cleared only by
the chip reset.

``STATUS[5]`` (``BUSY_SEEN``) is set at the end of every core cycle in which the
synchronized ``east_busy`` is high and holds until it is cleared. Any write to
``STATUS`` clears it, whatever the data, and changes no other bit; the chip reset
and the event-path reset clear it as they clear the counters. A high level of
``east_busy`` at its pad that lasts at least two core periods (16.948 ns) is
always seen; a shorter one may be missed. Bits 0 to 4 of ``STATUS`` are levels
and ignore writes.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A hit arrives at a full region in the cycle in which one of its entries expires or is granted
     - The hit is dropped and counted; the freed entry is free from the next cycle
   * - An entry reaches its expiry in a cycle in which it matches the trigger in service
     - It is granted or waits for the token; the age rule does not apply to the tag in service, and the window rule cannot apply to it
   * - A hit with the tag of the trigger in service arrives during service
     - Order free: it joins this event or a later trigger with that tag
   * - A hit that follows its trigger in the stream is stored before the trigger is broadcast
     - Order free: it may join the event
   * - The token grants a hit with fewer than two FIFO words free after it
     - The hit is refused, counted, flagged in the end marker and added to the refused-hit field of the trailer
   * - A trigger is decoded with 16 outstanding
     - It is dropped and counted, and its trigger number is used up
   * - The trigger at the head has waited more than 120 crossings
     - It is stale; its event is empty and every column flags it truncated
   * - ``east_busy`` rises in the middle of a word
     - The word completes, and at most one more word may start; at most five bytes leave after the rise
   * - A register write and the core's use of ``WINDOW`` or ``CROSSING_STEP``
     - The new value applies from the next cycle; words in the broadcast stages may see either value
   * - A counter write and an increment in one cycle
     - The counter reads zero afterwards
   * - A write to ``STATUS`` in a cycle in which the synchronized ``east_busy`` is high
     - ``BUSY_SEEN`` reads zero afterwards; a busy that is still high sets it again in the next cycle
   * - A read of ``STATUS`` in the cycle in which ``BUSY_SEEN`` is set
     - The read returns the bit as it stood before that cycle; the next read returns it set
   * - The event-path reset while ``east_busy`` is high
     - ``BUSY_SEEN`` stays zero for as long as the reset lasts, and is set at the end of the first cycle after the
       reset ends in which the synchronized busy is high
   * - A frame strobe before the fourth byte
     - The partial word is cut and counted; the strobe's byte starts a new word
   * - A west word while ``west_fifo`` is full
     - The word is dropped (only possible with ``core_clk`` stopped or slow)
   * - ``spi_cs_n`` rises in the middle of a transfer
     - The transfer is discarded; a finished write already passed to the core stands
   * - The chip reset in the middle of an SPI transfer
     - The transfer is lost and writes nothing, whatever the master sends after ``rst_n`` rises. The next one, after
       ``spi_cs_n`` has risen, works from its first bit
   * - An event-path reset while events are being sent
     - The word on the east pads stops at the next ``east_clk`` edge and ``east_frame`` and ``east_data`` go low; the receiver must drop the partial event
   * - ``test_bist_en`` rises during traffic
     - The event path and link are reset as above; after BIST the FIFOs are empty and no March data reaches the east link
   * - ``test_bist_en`` falls before ``test_bist_done`` rises
     - The run goes on to its end, with the event path and link in reset; they leave reset a cycle after
       ``test_bist_done`` rises, with the FIFOs empty
   * - ``test_bist_en`` rises again during a run
     - No new run starts; a new run needs ``test_bist_en`` low after the run has ended, then a new rise
