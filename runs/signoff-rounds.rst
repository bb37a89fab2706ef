signoff-rounds
==============

``make signoff`` in a clean clone of commit 43fb15b, beside the locked
limits' folder, from an empty build folder, without ``-j``: both revisions'
layouts and views, sign-off of each, and the project checks. It took
2 h 44 min on 15 cores and exited with status 0. Against run signoff-bench
(commit 1c3775f) the commit adds the fifth round of the counter-carries
phase (run counter-carries-rounds) and documents. Its figures stand in the
README for release 1.3. The excerpt is ``runs/excerpts/signoff-rounds.txt``.

Both revisions' final DEF and GDS are bit for bit those of runs
signoff-bench and signoff-closure (the same MD5 checksums), and every figure
that sign-off recorded in ``runs/signoff.csv`` is unchanged, so the file
did not change.

Base
----

Sign-off ended SIGNOFF PASS with 29 checks passed; frozen, rebuilt, levels,
faults and record had nothing to judge. These are the figures of the
README's targets table, all from this run's ``report.json``:

=========================================  ==========================================
Figure (sign-off, base)                    signoff-rounds
=========================================  ==========================================
Setup, func, at ss / tt / ff               +0.020 / +2.289 / +3.027 ns
Hold, func, at ss / tt / ff                +0.246 / +0.065 / +0.028 ns
Setup, shift, at ss                        +8.977 ns
Worst slew, func at ss                     ``u_lane0.u_queue.u_sram_hi.u_macro/addr0[1]``
                                           at 0.0379 ns against 0.04 ns
Clock-pin slew at tt, port skew            139.5 ps, 0.353 ns
Routing                                    0 violations, 1,256,296 vias
LVS                                        261,701 instances, 115,916 nets and 849
                                           ports compared, clean
Equivalence                                111 of 111 outputs, 16,065 registers
IR drop, power at tt                       0.51% (9.26 mV), 172.1 mW
Coverage, mutants                          99.49% and 98.67%; 30 of 30 and 20 of 20
Bench time (sign-off's figure)             24.8 s against 40 s
=========================================  ==========================================

Group-energy revision
---------------------

Sign-off ended SIGNOFF OPEN with 24 checks passed: routing, antenna, DRC,
LVS, slack and electrical are open on their listed rows with the figures of
run signoff-closure. Setup at ss is -1.936 ns, hold -0.604 ns at ss and
-0.354 ns at ff, shift setup +8.069 ns, the clock-pin slew 145.4 ps at tt
and the port skew 0.450 ns. Its bench passes 16 of 16 with the fifth round
(the counters' phase meets the same 288 byte-0 positions), coverage is
99.51% and 98.74%, and its mutant check catches 30 of 30 and 20 of 20.
Its bench time is 37.4 s against the 40 s bar (37.0 s in run
signoff-bench), so the revision's bench has little room left.

Project checks
--------------

=========================  ==================================================
Check                      signoff-rounds
=========================  ==================================================
``check-floorplan``        pass
``check-cells``            fails, listed (+1.32%, 53.88%)
``scan-flush``             pass
``reset-x``                pass
``equiv``                  proven
``bench-quiet-gap``        fails, listed
``energy-check-cells``     fails, listed
``energy-scan-flush``      pass
``energy-reset-x``         pass
=========================  ==================================================

``make signoff`` exited with status 0: every failure was on a row of
``signoff/pending``, and no listed check passed. Not run in this record:
the hand-off views were rebuilt but not compared with earlier ones, and CI
was run separately (README, Building and testing).
