===============
Protocol models
===============

1 Design
========

The slot, buffer and ordering protocol of the scan engine is checked by two
Murphi models, explored in full by rumur. The message model
(``model/slot_protocol.m``) holds the units as processes that exchange
messages in any interleaving. The pipeline model
(``model/scheduler_pipeline.m``) advances the scheduler, one lane and the merge
by one clock edge per step, with the inputs of each cycle chosen freely. Both
models hold sizes at which requests collide: two reorder slots for three row
groups, two page buffers, two columns.

In both models a message or input that a state does not expect stops the run
with an assertion, as does a deadlock. Page contents are not modelled. Every
page, half-word and descriptor instead carries the identity of the row group
and column that it belongs to, and the checks compare that identity with the
owner of the slot or buffer that it reaches.

2 Message model
===============

2.1 Contents
------------

The message model holds the following units and messages.

========================  ====================================================
Unit                      Messages and state
========================  ====================================================
Fabric side               START, CLOSE, ``req``, ``close_req``, ``ack_sync``
Clock crossing            ``req_sync``, ``close_sync``, ``ack``, configuration
                          load
Header source             header (row group, column, pass or fail), missing
                          header, next query's headers
Scheduler                 ring pointer, slot credits, busy flags, open row
                          group with seen and live columns, ROW_GROUPS count
Buffer manager            fetch, page beats in any order between tags, tlast,
                          one surplus beat or one early tlast per run
Lane                      buffer FREE, FILLING, ENDED, unpacker copy,
                          page-done, link half-words with ``link_last`` and
                          ``link_error``, link credits
Merge                     descriptor, tracker per slot, free pointer, output,
                          slot free
Core reset                abort, stale page data, quiet time
========================  ====================================================

2.2 Configurations
------------------

The model holding every feature at once passed 257 million states in 30
minutes without finishing, so it is run in three configurations, as listed in
the following table. The constants at the top of the file set the first one.

=========  =====  =========  =======  ==========  =======  ======  ======
Name       Slots  Lanes x    Columns  Row groups  Queries  Page    Core
                  buffers             per query            faults  resets
=========  =====  =========  =======  ==========  =======  ======  ======
slots      2      2 x 1      2        3           1        0       0
pages      2      1 x 2      2        2           2        1       0
resets     2      1 x 2      2        2           2        0       1
=========  =====  =========  =======  ==========  =======  ======  ======

A page is two beats (a 1-bit page) and sends two half-words on its link. Each
link buffer holds two entries.

2.3 Left out
------------

The following are not in the message model:

* page data, combine table, population counts and skip records (a row group
  with no live column is output like any other),
* column order inside a row group (always ascending, because the scheduler
  treats the columns alike),
* rejected headers (repeated column, disabled column, lower row group),
* header FIFO, pipeline timing and output credits (see section 3),
* AHB registers, START refusal, hresetn and the counters,
* a fault page together with a core reset, and a second query together with
  two lanes.

3 Pipeline model
================

3.1 Contents
------------

The pipeline model holds the registers in the following table. Each clock
step computes every register from the values before the edge.

===================  =========================================================
Group                Registers
===================  =========================================================
Header path          ``hdr_tready``, port register, FIFO (one entry), test
                     stage, bypass around the empty FIFO, port-side row-group
                     count and seen columns
Scheduler tables     ring pointer, slot credits, two busy flags, open row
                     group, seen and live columns, ROW_GROUPS count, input
                     state, pending CLOSE
Fetch and dispatch   fetch register, dispatch pipeline (one stage)
Page path            page port register, lane input register
Lane                 two buffers, unpacker (two words a page), page-done
                     pipeline (two stages), link register
Merge                descriptor register, tracker per slot, head slot, two
                     output words a row group, slot free register
===================  =========================================================

The inputs of a cycle are the header source's action, ``fetch_tready``, the
buffer that the buffer manager answers for, a decode stall, the output credit
and CLOSE. The buffer manager answers one cycle after a fetch at the
earliest. The model holds the only stalls and bypasses that the specification
states: a header waits for a slot credit, for a free buffer and for the
fetch register, the FIFO is bypassed when it is empty, and the scheduler
reads and writes its tables in the allocation stage alone.

3.2 Left out
------------

The pipeline model holds one query, one lane with two buffers and no page
faults. The next query appears only as headers that must not be accepted.
Core reset, the clock crossing and the CLOSE race are left to the message
model. There are no link credits and no bank arbitration, and the merge
writes a half-word in the cycle after it leaves the lane.

4 Properties
============

The properties in the following table are checked as assertions at the step
where they can break.

=====================================  =======  ========  =====================
Property                               Message  Pipeline  Check
=====================================  =======  ========  =====================
Slot ownership                         yes      yes       a slot is allocated
                                                          only when its old row
                                                          group has left and
                                                          every page write is
                                                          done
Buffer ownership                       yes      yes       a dispatch finds its
                                                          buffer FREE, a beat
                                                          finds its buffer
                                                          FILLING for the same
                                                          page
Data to the right slot                 yes      yes       every half-word
                                                          reaches the slot and
                                                          column of its own row
                                                          group
Output order                           yes      yes       no row group leaves
                                                          after a later one
Closed row group output exactly once   yes      yes       at output and at
                                                          query end
Row-group error flag                   yes      no        equals descriptor
                                                          error or any page
                                                          error of the group
Header of another query                yes      yes       never accepted
Page buffer read and written together  no       yes       never in one cycle
Deadlock                               stuck    stutter   every query ends
=====================================  =======  ========  =====================

Termination is checked by rumur's deadlock detection. The message model is
run with the stuck mode, so any state with no enabled rule fails, except the
end state, which keeps a rule that changes nothing. Its rules only advance
counts or follow a signal that changes a bounded number of times, so the
state graph has no cycle and every run reaches a checked end. The pipeline
model is run with the stuttering mode, which fails a state in which no input
changes anything. The end state toggles a spare bit to pass. rumur's own
liveness check did not finish the 742,039 states of the pipeline model in
290 s, so a livelock in the pipeline model is not checked.

5 Results
=========

The figures in the following table come from one run of
``make -f model/model.mk model`` from the repository root, with four threads
and rumur 2025.02.02. The whole target took 6 min 10 s, compile included.

====================  ===========  ============  =======  ======
Run                   States       Rules fired   Time     Result
====================  ===========  ============  =======  ======
slot_protocol_slots   6,297,484    33,939,235    34 s     pass
slot_protocol_pages   30,169,626   158,812,333   144 s    pass
slot_protocol_resets  12,340,434   69,695,856    81 s     pass
scheduler_pipeline    742,039      9,180,212     29 s     pass
====================  ===========  ============  =======  ======

The target fails when rumur is missing, a constant setting matches nothing,
a run reaches its 300 s limit, or the verifier does not end with "No error
found". A scratch copy of the message model with slots freed out of ring
order (the guard ``s = free_pointer`` of the slot output replaced by
``true``) was run through the target's ``model-slot-slots`` step, which
failed with "output out of row-group order" after 22 s. The same step failed
with "rumur not found" when pointed at a missing rumur.

6 Counterexamples
=================

Each counterexample below was met in a run and fixed by the rule that
follows it. The constant or edit that brings it back is given for each, and
every one is a bench scenario. Before the fixes, the specification as drafted
held none of these rules.

6.1 CLOSE lost before the query loads
-------------------------------------

With CLOSE taken on the rising edge of ``close_sync`` (constant
``CLOSE_BY_LEVEL`` false), START was followed by CLOSE for a query with no
headers. ``close_sync`` rose while the core was still loading the
configuration, the edge was not seen, and the query never ended (deadlock in
the pages configuration without page faults, 57,898 states).

Rule: the core acts on ``close_sync`` as a level while its header input is
open. ``close_req`` is cleared while BUSY is 0, and the configuration
broadcast of 34 words outlasts the close synchronizer, so the CLOSE of one
query never reaches the next.

6.2 Overlong page error after its row group left
------------------------------------------------

A 1-bit page ended by count on its second beat, both half-words were sent
with ``link_error`` low, and the surplus beat with tlast came after them. The
page was then marked in error, but its row group left without the error flag
(constant ``LAST_WAITS_FOR_TLAST`` false, pages configuration, "row-group
error flag wrong", 763,350 states).

Rule: the lane holds a page's last half-word until the page's tlast has been
accepted, so ``link_error`` always carries a mismatch found from surplus
beats. The bitmap of an overlong page is correct and is flagged in error.

Release 1.4 changes that rule: an overlong page no longer sets its row group's error flag
(Interface specification, section 4.4), while the lane still holds the last half-word until
tlast. The slot_protocol model still models the rule of release 1.3, in which surplus beats
set the flag, and was not run again for release 1.4.

6.3 Error flag of the next page
-------------------------------

Row group 0's page on tag 0 ended, was read and released, and tag 0 was
dispatched again for row group 1. That page ended with an early tlast. The
unpacker, still sending row group 0's half-words, took the buffer's new error
flag, so row group 0 left in error (the unpacker's tlast test and page
assertion removed, pages configuration, "row-group error flag wrong", 510,509
states).

Rule: the unpacker copies the page's error flag together with width, column
and slot at the first word read, and follows the buffer's flag only until
that page's tlast. After page-done the buffer's flags belong to the next
page.

6.4 Next query's header taken by this query
-------------------------------------------

With the input closed at the allocation stage (constant
``PORT_CLOSES_INPUT`` false), ``hdr_tready`` stayed high while the last
header of the third row group passed the port and the test stage, and a
header of the next query was accepted (1,571 states).

Rule: the header input closes at the port. A copy of the row-group count and
seen columns at the FIFO input lowers ``hdr_tready`` on the edge that accepts
the last header of the ROW_GROUPS-th row group, and CLOSE lowers it at once.
Both copies apply the same rejection rules.

6.5 Description rewritten during decode
---------------------------------------

With the unpacker reading slot and column from the buffer when it sends
(constant ``COPY_AT_FIRST_READ`` false, buffer description kept after
release), a 1-bit page was read and released, the buffer was dispatched for
the next row group, and the stalled decode then wrote its half-word to the
new row group's slot ("half-word written to a slot of another row group",
67,783 states). This confirms the copy at the first word read.

6.6 Dispatch behind its own page
--------------------------------

With four dispatch stages the first beat of a page answered one cycle after
its fetch reached the lane before the dispatch, and was dropped as if stale
("page beat before its dispatch reached the lane", 3,026 states). Three
stages passed.

Rule: the registers from the allocation stage to a lane's buffer state must
not outnumber those from the allocation stage through ``fetch_``, one cycle
of answer and ``page_`` to that lane's buffer write.

7 Decisions
===========

The specification was silent on the points below, and the models take these
readings.

* A core reset before ``ack`` has crossed to the fabric loses the
  acknowledge. ``req`` stays high, BUSY does not fall, and the core starts the
  same query after the quiet time. A reset after the crossing aborts the
  query and BUSY falls. A first draft of the message model met this as a
  header of the aborted query taken by the next one.
* The quiet time ends only when no answer is in flight. The buffer manager
  must therefore never leave ``page_tvalid`` low for QUIET_CYCLES while an
  answer is outstanding, between beats of a page as well as before its first
  beat.
* The header source presents the next query's headers only after this
  query's last header or its CLOSE. Otherwise a query whose last row group
  misses a header takes them.
* START clears neither the busy flags nor the buffer states, and the ring and
  free pointers run on from the last query. A buffer waiting for the tlast of
  an overlong page stays busy into the next query.
* A query ends when its input is closed and every slot credit is back. A
  buffer still waiting for tlast does not hold it.
* The merge writes each link's half-words in arrival order, so a column is
  complete only after all of its half-words are written.
* The scheduler reads and writes the open row group, seen columns, ring
  pointer, credits and busy flags in the allocation stage only, so back to
  back headers need no bypass.
* The unpacker reads ended pages lowest buffer first.

8 Limits
========

The checks hold for the sizes above only. Widths other than 1 bit, the 16
half-words of a page, 32 slots, four lanes and four columns are argued from
the small sizes, not checked. Time is abstract in the message model, so the
latency bounds and the rates are left to the testbench. Livelock in the
pipeline model is not checked (section 4).
