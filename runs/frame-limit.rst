frame-limit
===========

``test=frames_apart`` (commit 5604b50) on the RTL before and after the frame
limit (commit 2b5b55b), with ``scripts/run_bench.sh`` in scratch copies,
base and group-energy revision. The test has three phases, one for each way
in which legal input let frame tags be compared four or more frames apart:
two frames passed over while lane 1's frame-``f`` candidates wait
(``skipped``), ``out_ready`` held low while sixteen frames go on
(``stalled``), and every lane offered an event in every cycle
(``overload``).

Before the mend
---------------

Each phase alone, seed 3, on commit a1d8c93's RTL:

.. code-block:: text

   ERROR cycle 6955: event 21 lane 1 frame 4 row 10 column 300 never left, expected cause 0 count 0
   ERROR cycle 6955: event 23 lane 1 frame 4 row 30 column 420 never left, expected cause 0 count 0
   ERROR cycle 7313: lane 1 counters add up to 365, but the lane accepted 367 events
   ERROR cycle 7673: two frames passed over: lane 1 put out 22 of 24 records as coherent

``stalled`` left 730 events unresolved, and ``overload`` lost 2,058. The
revision failed the same way. Its compare-array assertions
``matched_entry_kept`` and ``aligned_matches_window`` did not fire on any
input tried: case A's events are isolated, so no candidate there has a
match for them to check, and the random and stalled variants did not
produce one either.

Cause and mend
--------------

Frame tags compare modulo 8, read from -4 to +3, and nothing kept the
compared frames within three of each other. In ``skipped`` the vector of
``f + 4`` moved lane 0's frontier to ``f + 4`` while lane 1's stood at
``f``, so ``earliest3`` in the matcher returned a limit four frames ahead,
and the window marked two unjudged candidates evictable.

The block now holds its inputs at a frame limit two frames after the
earliest open frame of the lanes (specification, "Frame limit"). An
accepted event beyond it waits in its lane's input register with the
lane's ready low, a vector beyond it is written into the table at once but
moves the newest position only when the limit reaches it, with
``att_ready`` low meanwhile, and while either waits the newest position
goes to the last row of the limit frame.

Two faults of the first form of the mend were found by the bench before it
was committed. A lane that parked by its own, one cycle older, copy of the
limit reported its position at the end of the current limit frame, so
events of that frame came out as late (40 errors in ``skipped``, seed 3). Its
position now stands at the end of its own copy's frame. And the first form
compared each event's frame with the attitude port in the cycle of its
handshake, a path from the north pins to every lane; the vector is now
noted in the event's first cycle in the input register.

After the mend
--------------

==========================================  ==========  ==========  ==========
Run (commit 2b5b55b)                        Base        Revision    Seeds
==========================================  ==========  ==========  ==========
``test=frames_apart``                       pass        pass        1 to 7
                                                                    (revision 3)
The twelve other plusargs of design.json    pass        pass        as listed
==========================================  ==========  ==========  ==========

Not run: the revision on seeds other than 3, and the test in sign-off's
own bench run, which comes with the next ``make signoff``.
