release
=======

``make -j2 signoff`` in a clean clone of the repository, from an empty build
folder: both revisions' layouts and views, sign-off of each, and the project
checks. Its figures stand in the README for release 1.0.

The first call, on commit f748944, built the base through its views and the
revision through its layout, and stopped at the revision's views: the
extraction kept no parasitics of a layout with 31,549 faults.
Commits 2b2dcbe and 9580764 let the extraction keep them for the revision
alone, and the second call, on those files, wrote both revisions' views
again (the base's came out the same) and ran the rest. The clone then stood
at commit ce1d3e5, whose layout and sign-off inputs the release keeps. The
rows of the revision in ``signoff/pending`` were written while its sign-off
ran, from a partial run of the same checks on its layout, so this run read
them after its start and reported the revision's misses as failures.

Base
----

The layout's stages matched run eco-near-gates line for line. Sign-off ended
OPEN: 24 checks passed, and antenna, slack, clocks and electrical failed only
on their listed rows. The excerpt is ``runs/excerpts/release.txt``.

=====================================  ================================
Figure (sign-off, base)                release
=====================================  ================================
Setup at ss, func                      -0.107 ns on 7 endpoints
Hold at ff                             -0.004 ns on 1 endpoint
Recovery at ss                         +0.189 ns
Slew over 1 ns at ss                   4 pins (1.010 ns)
Clock-pin slew at tt over 150 ps       7 pins (153 ps)
Port skew of ``core_clk`` at ss        0.346 ns
Antenna nets                           1
Routing                                0 violations, 6,251,984 um
DRC, LVS                               clean, clean
IR drop                                0.51% (VGND), 0.45% (VPWR)
Power, workload at tt                  171.9 mW
Equivalence with the RTL               proven (16,065 registers)
Coverage                               99.49% lines, 98.67% branches
Mutants                                30 of 30, 18 of 20
=====================================  ================================

Group-energy revision
---------------------

The revision was built with the base's scripts from the base's final layout
(attempt 1 of run energy-attempts): 41,420 tracks of placed overflow, and
detailed routes that stop where the router rests, at 303,515 violations.
Under ``make -j2`` the targets ``energy-gds`` and ``energy-views`` each ran
a make of their own on the revision's folder, so two makes built its stages
at the same time and their logs are interleaved. Sign-off's checks that the
GDS holds every shape and cell of the database passed, so the database and
the GDS agree, but the revision's flow figures are less certain than the
base's. The Makefile now builds those targets one after the other. The
revision's sign-off ran without ``--record``, so its record check found no
row; the Makefile now records it too.

=====================================  ================================
Figure (sign-off, revision)            release
=====================================  ================================
Verdict                                FAIL, 22 checks pass
Frozen outline, pins, order, met5      no change
Setup at ss, func                      -2.161 ns on 368 endpoints
Hold at ss                             -0.595 ns
Routing                                45,601 rule violations,
                                       106,622 shorts
DRC, LVS                               37,952 markers; 2,403 shorts
Antenna nets                           1,161
Slew and load                          97 and 4 pins over at ss
Clock-pin slew at tt over 150 ps       2 pins (151.4 ps)
IR drop                                0.52% (VGND), 0.46% (VPWR)
Power, workload at tt                  168.2 mW
Equivalence with the RTL               proven (16,625 registers)
Bench, coverage, mutants               12 runs pass; 99.51%, 98.74%;
                                       30 of 30, 18 of 20
=====================================  ================================

Project checks
--------------

Base: ``check-floorplan``, ``scan-flush`` (16 chains), ``reset-x`` (11
outputs) and ``equiv`` passed; ``check-cells`` and ``bench-quiet-gap`` failed
as listed. Revision: ``energy-scan-flush`` and ``energy-reset-x`` passed on
its final netlist, and ``energy-check-cells`` failed as listed. ``make
signoff`` then ended with an error, from the revision's sign-off.
