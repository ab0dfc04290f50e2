Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each finding below was
shown with a failing case and the plan was changed to fix it. No fix eases a
requirement. Findings DR-1 to DR-17 come from the review of the architecture
and DR-18 to DR-20 from a second reading of the plan. The last column names
the bench run (``test=NAME`` in ``design.json``) or sign-off run that covers the
finding. DR-21 was found by the protocol model (``model.rst``) and changed the
specification in the same way, and DR-22 by the stale sweep of the bench. Test plan details are in ``testplan.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - With expiry on an unsigned or plain signed distance to the newest trigger, a hit seen at distances 50, 95 and 140 (read as -116) is never dropped and joins an event 256 crossings later. At window 127 nothing expires.
     - Signed 8-bit distances, plus the age rule on the crossing counter. Trigger latency plus window is limited to 120 crossings.
     - ``test=expiry``, checked against the model
   * - DR-2
     - serious
     - East data launched on the falling edge of ``east_clk_div`` have 0.97 ns against the 7.5 ns output delay, about -0.2 ns after pad OCV and uncertainty.
     - Launch from ``east_clk_data``, a quarter period after the forwarded edge: 5.2 ns of setup and 4.2 ns of hold.
     - sign-off timing of ``east_data`` and ``east_frame`` in func and bist
   * - DR-3
     - serious
     - SPI mode 0 with ``spi_miso`` launched on the falling edge leaves 5 ns against the 45 ns budget, and the pad alone takes 4.3 ns.
     - ``spi_miso`` changes on the rising edge, first bit driven at ``spi_cs_n`` fall, one turnaround bit before read data: a 55 ns window.
     - sign-off timing of ``spi_miso``, ``test=spi``
   * - DR-4
     - serious
     - With the stagger divider on a chain, shift clocks stop after one edge, and a 0 shifted through a reset synchronizer resets its domain during load.
     - Dividers and synchronizers stay plain flops. In test mode all resets come from ``rst_n``.
     - scan shift simulation on the final netlist, scan target check
   * - DR-5
     - serious
     - Square-wave shift clocks switched by ``test_scan_en`` give two quadrant trees a rising edge with no tester cycle, so half the chains shift one bit early.
     - 12.5 ns pulses from clock gates, divider held in reset while ``test_scan_en`` is low, ``core_clk`` stopped low across every change.
     - netlist simulation of load, capture and unload under the tester protocol, ``test=shift_load`` (chain lags on the final netlist in gatesim, the stagger seen at ``east_clk``) and the RTL assertions on the order of the group clocks in ``clock_reset``
   * - DR-6
     - serious
     - A reset synchronizer on ``spi_sclk``, which runs only during transfers, loses the first two bits of the first access after reset.
     - SPI shift logic reset by ``rst_n`` low or ``spi_cs_n`` high, leaving reset when ``spi_cs_n`` falls.
     - ``test=spi`` (access right after the chip reset and after each ``spi_cs_n`` rise)
   * - DR-7
     - moderate
     - With queue entries freed after the trailer, at most 336 words ever sit in a FIFO, so truncation can never happen or be tested.
     - Entries freed when all end markers are written, events wait in the FIFOs, hits refused below two free words and flagged.
     - ``test=fifo_full``
   * - DR-8
     - moderate
     - A 17th outstanding trigger had no outcome, and stalling decode would lose west words without a count.
     - The trigger is dropped at decode, counted, and its number is used up.
     - ``test=queue_full``
   * - DR-9
     - moderate
     - ``east_tx`` had no test clock, so its flops ran outside every group in shift and toggled once in capture.
     - East dividers behind a test mux taking the group clock in shift and ``core_clk`` in capture.
     - early and full sign-off in shift and capture, scan shift simulation
   * - DR-10
     - moderate
     - An unsynchronized ``test_bist_en`` breaks the idle-cycle rule of ``A_BIST_EN``, and traffic during BIST leaves March data in the FIFOs.
     - ``test_bist_en`` synchronized, event path and link held in reset during BIST, idle cycles around ``A_BIST_EN``.
     - ``test=bist``, BIST simulation on the final netlist
   * - DR-11
     - moderate
     - March C- on eight SRAMs draws about 37 mW in the SRAMs, twice func, so a grid sized for func gives about 3.1% drop in BIST.
     - Grid sized for the heaviest of func, shift and bist.
     - ``signoff run --only power,ir`` with the bist activity, in the ``closure`` run beside func and shift (``runs/closure.rst``)
   * - DR-12
     - minor
     - A queued trigger can collect hits with its tag that follow it in the stream, so a strict model reports extra hits.
     - The order is stated as free, and the model and bench accept either outcome.
     - ``test=late_hits``
   * - DR-13
     - minor
     - A frame strobe after two bytes left a partial word dropped silently or padded into a valid-looking word.
     - A cut bit travels with each word and is counted at decode.
     - ``test=cut_words``
   * - DR-14
     - minor
     - The link reset entered the west domain without a synchronizer, and the spare pads and ``test_bist_en`` entered core flops directly.
     - Reset synchronizer on ``west_clk``, signal synchronizers for the others.
     - sign-off crossings
   * - DR-15
     - minor
     - Groups of 22 to 28% allow chains that differ by 27%.
     - Chains within 5%, so every group holds 24 to 26% of the scan flops.
     - scan balance rows of the layout check (``make layout-check``) under ``make signoff``
   * - DR-16
     - minor
     - One clock gate per 25-bit entry breaks IHP's fanout limit of 8 on clocks.
     - A gate drives at most eight flops or a small tree of its own, counted in the cell budget.
     - sign-off electrical check, cell count at first synthesis
   * - DR-17
     - minor
     - The SRAM stacks take 1,545 um of a 1,550 um core, so 2% less cell area makes the core shorter than the stacks.
     - The gap between the pairs is the free dimension, and the core is at least 1,250 um tall.
     - floorplan target check in CI
   * - DR-18
     - serious
     - The age rule was judged against the newest hit tag. A hit at tag 0, a newest tag of 120 and then no hit until tag 128 makes the distance jump from 120 to -128, so the hit never expires and joins an event at crossing 256.
     - A crossing counter that moves by at most one crossing a cycle, follows the hit tags and runs freely from ``core_clk`` after 64 cycles without hits. Expiry is judged against it.
     - ``test=expiry`` (a gap over 121 to 127 with no hits, and a long gap with none at all)
   * - DR-19
     - serious
     - A trigger held in the queue behind a full FIFO loses its hits to the age rule and, if served after 256 crossings, collects hits of a later crossing with no flag set.
     - A queued trigger becomes stale once the counter passes its tag by more than 120. Columns match nothing for it and set the truncation flag.
     - ``test=queue_full`` (stale trigger case), stale sweep of ``test=expiry`` (DR-22)
   * - DR-20
     - serious
     - The event-path reset, and BIST with it, did not reset ``west_rx`` and the west FIFO, so eight words taken in during the reset were processed afterwards, with hits up to 44 us old.
     - The link reset follows the event-path reset. The core side of the FIFO is released first, then ``west_rx``, which waits for the next frame strobe.
     - ``test=resets``, ``test=bist``
   * - DR-21
     - moderate
     - Columns that take a trigger as new when its number differs from their last end marker miss a trigger whose number repeats, which happens after exactly 255 drops in a row. The queue then retires it with no event.
     - A serve phase that flips with every retired head is compared instead of the number.
     - model runs ``aliasing_number`` and ``aliasing_parity``, ``test=queue_full``
   * - DR-22
     - moderate
     - A trigger that went stale while a column served it came out with its hits written and the end marker flagged. The queue's stale bit reaches the column one cycle after the crossing count, and the column took the new bit during the service.
     - The column takes the stale bit only outside a service, so an event is served whole or comes out empty and flagged.
     - stale sweep of ``test=expiry`` (every offset from -5 to +2 crossings, three passes)
