Protocol models
===============

Two Murphi models check the event-building rules of the specification with
Rumur. ``model/event_protocol.m`` works at the level of messages between the
trigger queue, the columns, the builder and the east receiver.
``model/builder_pipeline.m`` follows one column FIFO's read side and the
builder cycle by cycle. ``make model`` runs every case below in its own
verifier, with a limit of 300 s each, and writes the logs and counterexample
traces to ``build/model``. The runs of the rules as the design has them must
find no error. The runs of the rules that the design does not use must each
give a counterexample, which shows that the checks see the fault. A time-out
fails either kind, and ``make -C model summary`` lists the outcomes.

Results
-------

All runs finished. The largest took 80 s and at most 0.6 GB with two threads.
Every other run used one thread, so that its counterexample is a shortest one.
The message-level runs use two columns, one region with one entry, a queue of
two, FIFOs of three words and 2-bit trigger numbers.

.. list-table::
   :header-rows: 1
   :widths: 22 16 26 12 8 16

   * - Run
     - Model
     - Sizes
     - States
     - Time
     - Verdict
   * - ``aliasing_number``
     - event_protocol
     - 1 hit, 1 tag, 3 triggers, no aging, columns compare numbers
     - 14,239
     - 1 s
     - FAIL, counterexample
   * - ``aliasing_parity``
     - event_protocol
     - as above, columns compare a serve parity
     - 133,497
     - 1 s
     - PASS
   * - ``idle_header_open``
     - event_protocol
     - 1 hit, 1 tag, 2 triggers, no aging, idle header path unguarded
     - 3,158
     - 0 s
     - FAIL, counterexample
   * - ``idle_header_guarded``
     - event_protocol
     - as above, idle header path guarded
     - 10,873
     - 0 s
     - PASS
   * - ``stale_queue_only``
     - event_protocol
     - 1 hit, 1 tag, 2 triggers, one tag passes, stale bit from the queue only
     - 936
     - 0 s
     - FAIL, counterexample
   * - ``stale_at_column``
     - event_protocol
     - as above, column also applies its own view of the age
     - 250,198
     - 3 s
     - PASS
   * - ``protocol_two_hits``
     - event_protocol
     - 2 hits, 2 tags, 2 triggers, one tag passes, all three fixes
     - 7,152,078
     - 80 s
     - PASS
   * - ``pipeline``
     - builder_pipeline
     - FIFO of 3, 3 words
     - 80
     - 0 s
     - PASS
   * - ``pipeline_six_words``
     - builder_pipeline
     - FIFO of 3, 6 words
     - 290
     - 0 s
     - PASS
   * - ``pipeline_read_limit_three``
     - builder_pipeline
     - FIFO of 3, 6 words, read issued with two of four stages occupied
     - 163
     - 0 s
     - FAIL, counterexample
   * - ``pipeline_back_to_back``
     - builder_pipeline
     - FIFO of 3, 3 words, builder may pop a column in consecutive cycles
     - 43
     - 0 s
     - FAIL, counterexample

Five runs give counterexamples, as they should. Three of them
(``aliasing_number``, ``idle_header_open`` and ``stale_queue_only``) model a
rule that an earlier wording of the specification allowed, and the design
now uses the rule of the matching passing run. The two failing pipeline runs relax a rule of
``column_fifo`` or ``builder`` on purpose and show that the checks catch the
loss or duplication that follows. Passing runs check every assertion, the
invariants and the liveness property that the system can always drain.

Properties
----------

The message-level model checks each event at the receiver: header and trailer
in trigger order with the right number and tag, each written hit received once
in its own event and in column order, the hit count and the truncation flags.
It also checks that an end marker without truncation follows every hit owed
to its trigger, that the queue retires a head only after every column wrote
its end marker, and that every state can still drain to an empty system with
all events received.

The pipeline model checks that the builder takes the words in order with none
lost or repeated, that a pop always finds a head word, that the capture
register is never overwritten while it holds a word, that an empty FIFO holds
nothing of the event, and that the builder can always take every word.

Findings
--------

Trigger number aliasing
~~~~~~~~~~~~~~~~~~~~~~~

With columns that compare the head's number with the number of their last end
marker, as in section "Trigger queue and broadcast" of the specification, a
head whose number equals that of the last end marker is taken as served. This
happens when exactly ``2^bits - 1`` triggers are dropped between two accepted
ones. The queue then retires the head with no end marker and no event. The
shortest trace with 2-bit numbers has 17 steps.

.. list-table::
   :header-rows: 1

   * - Step
     - Rule
     - State after it
   * - 1, 2
     - two triggers accepted
     - numbers 0 and 1 queued, queue full
   * - 3 to 5
     - three triggers dropped
     - numbers 2, 3 and 0 used up, next number 1
   * - 6 to 10
     - both columns serve number 0, head retired
     - last end marker number 0
   * - 11
     - trigger accepted
     - number 1 queued behind the head
   * - 12 to 16
     - both columns serve number 1, head retired
     - last end marker number 1, head is number 1
   * - 17
     - head retired
     - no column wrote an end marker for it

With 8-bit numbers the same happens after exactly 255 drops. A serve parity
that toggles with each retired head closes the gap (``aliasing_parity``). The
design now compares such a serve phase (section "Trigger queue and broadcast"
of the specification), and ``test=queue_full`` drops exactly 255 triggers in a
row, so that the first trigger after the drain reuses the last accepted number
and must still get its own event.

Duplicate header on the idle path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Section "Builder and event format" lets the builder form a header from the
queue head whenever it is idle, every FIFO is empty and the queue holds a
trigger. If the builder finishes an event before its trigger leaves the
queue, the same head starts a second event. In the 13-step trace both columns
write end markers for an empty event, the builder sends its header and
trailer, and the still-queued head gives a second header, which the receiver
rejects as out of trigger order. Whether the RTL can reach this depends on how
soon the head leaves the queue after the last end marker is written, and the
specification does not rule it out. A guard that allows the idle path only
when the builder has not yet built the head's event passes
(``idle_header_guarded``). ``rtl/builder.sv`` guards the path by comparing the
last built number with the head's number, which aliases in the same way as
above, but then blocks a valid header only until column 0 supplies it. The
bench case belongs in ``test=latency``. Send empty events into idle queues and
check that each trigger number appears in exactly one header.

Stale bit skew
~~~~~~~~~~~~~~

The queue and each column see the crossing counter at different times. If a
column sees a tag pass before the queue marks the trigger stale, the age rule
drops the column's hits, the column then serves the trigger as fresh, matches
nothing and writes an end marker without the truncation flag. The 6-step trace
is a hit, its trigger accepted, the column seeing the tag pass, the entry
expiring, the column starting the trigger and writing a clean end marker. The
event loses a hit with no flag. Letting the column also truncate when its own
copy of the counter has passed the tag passes (``stale_at_column``).

The design has no such column check and relies on the order in which the stale
bit and the counter reach a column. A bench sweep in ``test=expiry`` checks
that order. With the free run off, a hit 24 crossings ahead moves ``now`` one
crossing a cycle, and the trigger right behind it in the stream is decoded
from five cycles before to two cycles after ``now`` passes its tag by 121.
The trigger goes into an empty queue, every column holds one hit of its tag,
and the sweep runs three times. Two link words are decoded four or five cycles
apart, so each step is known to within one cycle. Every event must be whole
with no flag, or empty with all eight columns flagged. The sweep does not cover
a trigger that goes stale while it waits behind others, a column that is part
way through a long service when the stale bit arrives, or the free run.

The sweep failed on the first design. A trigger decoded one cycle before the
pass, with ``now`` 120 crossings past its tag, came out with all eight hits
and all eight truncation flags. The queue registers the stale bit once before
the two ``trig_bcast`` stages, so the bit reaches the column copy four cycles
after ``now`` passes the tag, while the regions see the pass after three. In
the cycle between, the column started the trigger as a fresh one, its hit was
written, and the end marker of the next cycle carried the flag. Aligning the
stale bit with ``now`` in the queue moved the mix to two cycles before the pass,
because the column also took a new stale bit while a service ran. The column
now takes the stale bit only outside a service (DR-22 in ``design_review.rst``),
and every offset of the sweep gives a whole or an empty, flagged event.

Builder pipeline
~~~~~~~~~~~~~~~~

The read side as built passes. A read is issued only when at most one of the
head, the spare, the capture register and the read in flight holds a word.
Allowing two gives a 9-cycle trace in which the capture register lands on a
full head and spare and its word is lost. A builder that pops the same column
in the cycle after a pop takes the head word twice, because the registered pop
has not yet taken effect. The 7-cycle trace writes one word and pops it in two
consecutive cycles. Both rules should stay. The bench case belongs in
``test=fifo_full``, where ``east_busy`` raised during the drain stops and
restarts the pops at every phase of the read pipeline.

What the models leave out
-------------------------

The message-level model has no cycle timing. Any unit may act at any step, so
it also covers orders that the RTL timing excludes, such as a head that stays
in the queue after its event was built. It has no ToT, no region order within
a column, no window rule, no refused-hit count and no east link timing. The
east register may hold a word for any number of steps, which stands for every
pattern of ``east_busy``. Tags are abstract, so a tag either has passed the age
limit or has not. The crossing counter, the west link, SPI and the resets are
not modelled.

The pipeline model follows one column with words numbered in write order. The
column may write whenever a word is free, which is looser than the two-free
rule of the token. The builder may decline any pop, which stands for a busy
east register. Other columns and the event boundaries between events are not
modelled.

Decisions
---------

The sizes were cut until each run took seconds, and a separate run answers
each question. A run that changes a rule keeps every other rule at its passing
choice. Fields that hold nothing, such as an empty FIFO word or the number of
a column that serves no trigger, are left undefined so that equal states
merge. The serve parity and the idle header guard are only kept in the state
when a run uses them. A head retired without every end marker is an assertion
failure rather than only a liveness failure, so that the aliasing trace is
short. The stale runs allow the queue and the column to see a tag pass in
either order, because the model does not fix the relative delays of the stale
bit and the column's copy of the counter.
