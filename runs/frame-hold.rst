frame-hold
==========

Three new parts of ``test=frames_apart`` (commit 29b2b6b) on the RTL before
and after the frame hold (commit 88b9fec), with ``scripts/run_bench.sh`` in
scratch copies: a vector six frames after the frame limit
(``vector_ahead``), lanes' events up to eight frames after it with the output
held (``events_ahead``), and a lane's second event offered right after one
that parks in the cycle in which the limit first counts (``parked_event``).

Before the mend
---------------

Each part alone, seed 1, on commit d9ddefe's RTL with the new bench:

.. code-block:: text

   vector_ahead: 40 records checked, 40 errors
   ERROR cycle 214: record 00000110bb4380a1 names event 12 lane 1 frame 9 row 20 column 270, which failed the lane tests (result 3)
   events_ahead: 603 records checked, 6 errors
   ERROR cycle 3905: record 000000c5c83d4055: event 602 lane 0 frame 13 row 10 column 245 passed late with count 0, sent in time
   ERROR cycle 4362: event 601 lane 2 frame 10 row 10 column 745 dropped as incoherent with 0 neighbours, N 0, result 1, late 0, share 0
   parked_event: 3 records checked, 4 errors
   ERROR cycle 653: counter lane 0 cause 1 reads 0, expected 1
   ERROR cycle 1355: second event over a parked one: lane 0 took a second event at cycle 91, the cycle after one beyond the frame limit

Seeds 1 to 6, the group-energy revision and a copy at ``WINDOW_DEPTH`` 12
failed the same way. In ``events_ahead`` lane 2's event of ``f + 5`` was
lost and counted nowhere, and the events of ``f + 8`` on lanes 0 and 3 left
as late.

Cause and mend
--------------

The limit's own compares read a frame by its 3-bit difference from the
limit, -4 to +3. In frames without a vector, an input may lie three frames
after the latest input offered on any port, a parked one included, so while
the limit stood an input could come six or more frames after it and read as
before it. The vector of ``f + 8`` was applied at once, the newest position
did not move to it, and its tag was cleared when the position entered
``f + 4``; the events of ``f + 8`` took the open frame's tag.

No compare of a 3-bit tag can place an input that lies eight frames from
every frame that the block knows, and with ports held the source's rule on
offered inputs chains without bound. The interface therefore gains a rule:
no input is offered more than three frames after the newest frame accepted
on any port. The block holds every port from the cycle after any port takes
an input beyond the limit until the limit reaches it. An input that was
already waiting at its port while nothing waited, and lies within the limit,
is still taken, so that no lane that the open frame waits for is held. With
both rules, every input that the block takes lies within three frames of the
limit. An input offered during a hold bounds its lane's position at row 1038
of the previous limit frame, which the rules put at or before it.

In ``parked_event``, the lane's park predictions paired this cycle's limit
valid with the lane's copy of the limit frame, a cycle late. In the cycle in
which the limit first counted, the copy still held its reset value, ready
stayed high, and the second event was written over the parked one. Both
predictions now read this cycle's limit, which is what the copy holds when
the input register's park reads it.

The bench's model also invalidated only the vector four frames before the
frame that the newest position enters, not those of the frames it passes
over, which the specification asks for. ``events_ahead`` needs the rule, and
``make bench-quiet-gap`` (three quiet frames, outside the interface), which
had failed with 16 errors on that gap, passes on the RTL before and after
the mend.

After the mend
--------------

=====================  ====================  ==================
Part                   Commit d9ddefe RTL    Commit 88b9fec RTL
=====================  ====================  ==================
``vector_ahead``       40 errors             pass, seeds 1 to 4
``events_ahead``       6 errors              pass, seeds 1 to 4
``parked_event``       4 errors              pass, seeds 1 to 4
twelve sign-off runs   11 pass, wrap fails   pass
``+quiet_gap``         pass (model mended)   pass
=====================  ====================  ==================

In ``events_ahead`` the output was released after 3,000 cycles in which no
input was taken, before lane 0's event of ``f + 8``, which the new rule holds
back until the block has moved on. All four single events left with cause 4.
In ``parked_event`` lane 0 took its second event eight cycles after the
first. The wrap run, which carries the frames-apart parts, grew from 100,473
to 108,461 cycles.

The events-ahead case offers four single events after the 600 of frame
``f``, and the part checks those four. At
``WINDOW_DEPTH`` 12 the three parts pass, and the whole wrap run fails with
88 exact-outcome errors in older phases, as it does with the bench and RTL
before this change. The revision's bench passes the three parts and wrap.
