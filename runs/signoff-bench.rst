signoff-bench
=============

``make signoff`` in a clean clone of commit 1c3775f, beside the lock
folder, from an empty build folder, without ``-j``: both revisions' layouts
and views, sign-off of each, and the project checks. It took 2 h 34 min on 15
cores, and ended without error. Against run signoff-closure (commit bb8e6ca) the commit adds the two
testbench phases of runs own-frame-refusal and counter-carries-bench, the
engineering change's diode at antenna pins of cells held from change, and
CI's order, and removes ``make mutant-proofs``. Its figures stand in the
README for release 1.2.

Base
----

The base's final DEF and GDS are bit for bit those of run signoff-closure
(the same SHA-256 checksums), so the physical figures repeat. Sign-off ended
SIGNOFF PASS with 29 checks passed; frozen, rebuilt, levels, faults and
record had nothing to judge. The excerpt is
``runs/excerpts/signoff-bench.txt``.

=====================================  ====================  ====================
Figure (sign-off, base)                signoff-closure       signoff-bench
=====================================  ====================  ====================
Setup at ss, func                      +0.020 ns             +0.020 ns
Hold at ff                             +0.028 ns             +0.028 ns
Clock-pin slew at tt                   139.5 ps              139.5 ps
Port skew of ``core_clk`` at ss        0.353 ns              0.353 ns
Routing, DRC, LVS                      clean                 clean
IR drop (VGND)                         0.51%                 0.51%
Power, workload at tt                  172.1 mW              172.1 mW
Coverage                               99.49%, 98.67%        99.49%, 98.67%
Mutants                                30 of 30, 18 of 20    30 of 30, 20 of 20
Placed cells                           113,788               113,788
=====================================  ====================  ====================

Group-energy revision
---------------------

The revision was built again from the base's final layout with the base's
scripts, and its sign-off gives the figures of run signoff-closure on the
physical checks: setup -1.936 ns and recovery -1.391 ns at ss, hold -0.604
ns at ss and -0.354 ns at ff, 82 pins over the slew limit and 4 over their
load limit, 1,187 antenna nets, 38,130 DRC markers, and 2,408 LVS shorts.
Sign-off ended SIGNOFF OPEN with 24 checks passed: routing, antenna, DRC,
LVS, slack and electrical are open on their listed rows, and the clock check
passes (145.4 ps at tt). With the new testbench phases its coverage is
99.51% of lines and 98.74% of branches, and its mutant check catches 30 of
30 and 20 of 20.

Project checks
--------------

=========================  ==================================================
Check                      signoff-bench
=========================  ==================================================
``check-floorplan``        pass
``check-cells``            fails, listed (+1.32%, 53.88%); no cell unclassed
``scan-flush``             pass
``reset-x``                pass
``equiv``                  proven
``bench-quiet-gap``        fails, listed
``energy-check-cells``     fails, listed
``energy-scan-flush``      pass
``energy-reset-x``         pass
=========================  ==================================================

``make signoff`` exited with status 0: every failure was on a row of
``signoff/pending``, and no listed check passed. Not run in this record: the
hand-off views were built by the run but not compared with those of run
signoff-closure, and CI was not part of it.
