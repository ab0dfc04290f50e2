release_1_0
===========

Release 1.0 is the layout of the ``closure`` run, built by ``make signoff`` at commit ``64e7efe``.
Nothing that the build reads changed after that run: the later commits touch only ``doc/``,
``runs/`` and the README, and ``runs/signoff.csv`` is the record that run wrote. So the release runs
read the same database, GDS and netlist, and no second ``make signoff`` was made.

Release runs
------------

``signoff run signoff/bluffton.toml --release`` for each variant, with its own ``--out``
(``build/signoff/release-func`` at six jobs, ``build/signoff/release-shift`` at four), with nothing on
the pending list:

.. code-block:: text

   SIGNOFF PASS bluffton-func: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bluffton-shift: 30 passed; not applicable: frozen, rebuilt, levels, faults
   note: the kit's extra rules were not run: this is a release of over 10,000 cells

Each run took about 45 minutes beside the other. Their figures equal those of the ``closure`` run and
the README's targets table, and the record check passed against ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-func``
     - ``release-shift``
   * - Worst setup slack, every mode and corner
     - +0.537 ns
     - +0.537 ns
   * - Worst hold slack, every mode and corner
     - +0.028 ns
     - +0.028 ns
   * - Power of the variant's workload
     - 54.3 mW
     - 34.3 mW
   * - Static IR drop
     - 0.687 %
     - 0.331 %
   * - Logic cells, placed cells
     - 33,277, 44,086
     - 33,277, 44,086

Decks not run at sign-off
-------------------------

The sign-off configuration leaves out the kit's extra DRC rules, as a release of a design of this
size does. They were run once on the final GDS in the deck variant ``-D decks=extra``, with
``--only drc -j 2 --out build/signoff/extra-drc``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3985 s
   note: not counted: 915 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

.. list-table::
   :header-rows: 1

   * - Deck
     - Rules
     - Markers
   * - front end
     - 41
     - 0
   * - back end
     - 541
     - 915, all Pad.fR inside the kit's pad cells (519 on Metal2, 72 on each of Metal3 to TopMetal1, 108 on TopMetal2)
   * - extra rules
     - 272
     - 0
   * - density
     - 7
     - 0
   * - wells
     - 9
     - 0

The Pad.fR markers are the kit's bond pad against its own I/O cell, which sign-off notes and does
not count. Nothing had to be fixed. The same variant ran on the GDS of ``signoff_final`` earlier
(31 minutes at four jobs) and passed as well.

The kit ships one antenna deck, ``antenna.drc``, and no stricter one. ``make antenna-strict`` runs a
copy of it, written at run time into ``build/decks``, that gives no credit for diodes, so every long
net into a gate is counted. On the final GDS it found no marker in its 31 rules (16 minutes, one
thread).

Hand-off views
--------------

``make view-files`` wrote the views of the same database into ``build/views`` (77 seconds): the GDS,
the final netlist, SPEF at maximum, typical and minimum RC, the SDC of every mode, the abstract LEF
and Liberty of the slow, typical and fast corners, each timed in its own session on its own corner's
SPEF. The views check found the 48 signal ports and four supplies of the 72 pads in the LEF and in
each Liberty file, and ``make views-check-faults`` caught both planted faults.

What was not run
----------------

* Power and IR drop were computed at the typical corner only, with the kit's typical SRAM view.
* The SRAM macros and the pad cells are black boxes in DRC and LVS, as the kit delivers them.
* No ATPG pattern set or fault coverage figure exists.
* Nothing was measured on silicon.
