rev13_dev
=========

Two development layouts of the mended RTL, both from an empty build folder with ``make final gds``: the first
at commit ``2146448`` (eight threads, 1 h 48 min), the second at ``41ac0ae``, which adds the reset value of
``copy_phase`` (twelve threads, about 1 h 50 min beside the bench runs). Neither went to sign-off, because the
RTL changed again after each. They decided two things.

Utilization
-----------

The floorplan check failed on the second layout:

.. code-block:: text

   first_utilization_pct        54.5
   FAIL utilization at the first floorplan is 54.5 %, not 53 %

Synthesis gave 45,656 cells, against 41,727 for release 1.2. The window rule of that RTL took the difference of
the two signed distances from ``now`` in nine bits, one nine-bit subtractor behind the age subtractor in each of
the 128 entries, and that alone was 2,563 cells. Commit ``5da22ac`` gives the rule from the 8-bit distance to the
current tag, as before the mend, and keeps an entry that lies ahead of ``now`` unless the current tag is ahead of
``now`` as well (specification, "Crossing counter and expiry"). The two forms differ only where the current tag
lies more than 127 crossings ahead of an entry that ``now`` has passed, and that entry is then left to the age
rule. A synthesis and placement of that commit in the scratch variant ``area`` gave:

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells at synthesis
     - Utilization at the first floorplan
   * - release 1.2
     - 41,727
     - 52.5 %
   * - ``41ac0ae`` (nine-bit window distance)
     - 45,656
     - 54.5 % (fails, 53 % within 1.5)
   * - ``5da22ac``
     - 43,093
     - 53.3 % (passes)

The same scratch variant went on through the clock tree, the hold repair of each mode and global routing, at four
threads beside the bench: overflow 0 on every layer (Metal2 36.8 %, Metal3 32.4 % used), quadrant tree means
3.338 to 3.373 ns, and at global route ``setup worst slack 0.397 ns`` and ``hold worst slack 0.133 ns`` from the
flow's estimated parasitics. It did not route in detail.

Setup after the hold rounds
---------------------------

The timing ECO of the second layout read, session by session (the flow's own extraction):

.. code-block:: text

   before the ECO, func at slow: setup 0.640 ns, hold 0.094 ns      (design: 18 buffers, 23 diodes)
   before the ECO, func at slow: setup 0.620 ns, hold 0.086 ns      (setup: no change)
   before the ECO, func at fast: setup 2.769 ns, hold -0.017 ns     (hold round 1: 2 hold buffers, 6 diodes)
   before the ECO, shift at fast: setup 1.292 ns, hold 0.015 ns     (7 hold buffers)
   before the ECO, capture at fast: setup 2.104 ns, hold -0.001 ns  (5 hold buffers)
   before the ECO, func at fast: setup 2.782 ns, hold 0.070 ns      (hold round 2: no change)
   before the ECO, func at slow: setup -0.496 ns, hold 0.202 ns     (last setup: 11 cells resized, 3 pin swaps)

The hold rounds took func setup at the slow corner from +0.620 to -0.496 ns, on four endpoints, all in the write
register of column 1's FIFO (``write_register[3]``, ``[14]``, ``[15]``), the end of the one-cycle compare, grant
and write path. The last setup session brought it back to +0.370 ns and stopped there (``RSZ-0062 Unable to repair
all setup violations`` against its margin of 0.5 ns). Which hold buffer sits on that path was not traced. Shift
setup at the fast corner went from +4.1 ns at release 1.1 to +1.3 ns, since the constraints now take the tester
inputs as settled 2.5 ns later.

Not done
--------

No sign-off ran on either layout, nor on the scratch variant. The paths behind the setup loss, the drop maps and the DRC of the routed
design were not read.
