signoff-closure
===============

``make signoff`` in a clean clone of commit bb8e6ca, from an empty build
folder, without ``-j``: both revisions' layouts and views, sign-off of each,
and the project checks. It took 2 h 41 min on 15 cores. Its
figures stand in the README for release 1.1.

Base
----

The base's route stage matched run eco-skew-balance bit for bit (the same
database checksum), and its engineering change line for line. Sign-off ended
SIGNOFF PASS with 29 checks passed; frozen, rebuilt, levels, faults and
record had nothing to judge. The lock check compared the project's limits
with the locked ones and passed. The excerpt is
``runs/excerpts/signoff-closure.txt``.

=====================================  ====================  ====================
Figure (sign-off, base)                release               signoff-closure
=====================================  ====================  ====================
Setup at ss, func                      -0.107 ns, 7 ends     +0.020 ns
Hold at ff                             -0.004 ns, 1 end      +0.028 ns
Slew over 1 ns at ss                   4 pins (1.010 ns)     none
Clock-pin slew at tt                   7 pins (153 ps)       139.5 ps at worst
Port skew of ``core_clk`` at ss        0.346 ns              0.353 ns
Antenna nets                           1                     0
Routing                                0 violations          0 violations,
                                                             6,271,378 um
DRC, LVS                               clean, clean          clean, clean
IR drop                                0.51% (VGND)          0.51% (VGND),
                                                             0.45% (VPWR)
Power, workload at tt                  171.9 mW              172.1 mW
Equivalence with the RTL               proven                proven (16,065
                                                             registers)
Coverage                               99.49%, 98.67%        99.49%, 98.67%
Mutants                                30 of 30, 18 of 20    30 of 30, 18 of 20
Placed cells                           113,250               113,788
=====================================  ====================  ====================

The margins are thin. The worst setup path is lane 1's jitter arithmetic at
ss (``gradient_y_q[1]`` to ``product_y_q[21]``), and the worst hold path runs
from the input ``lane3_data[15]`` into lane 3's input register at ff. The
reset copy's recovery into the counters has +0.213 ns.

Group-energy revision
---------------------

The revision was built with the base's scripts from the base's new final
layout: 42,607 tracks of placed overflow, 52,212 after the tree, and detailed
routes that stop where the router rests, at 280,950 violations after routing
and 355,965 after the engineering change. The engineering change's antenna
check as sign-off reads it found 1,314 pins and left them, since a layout
whose routes do not close has too many to mend that way.

Sign-off ended SIGNOFF FAIL: 23 checks passed, routing, antenna, DRC, LVS,
slack and electrical failed on their listed rows, and clocks failed only
because the row ``fef_energy:clocks`` had nothing left under it (the
revision's clock pins now reach 145.4 ps at tt against 150 ps). That row is
removed, and the other rows carry this run's figures. ``make signoff``
therefore ended with an error after running every step.

=====================================  ====================  ====================
Figure (sign-off, revision)            release               signoff-closure
=====================================  ====================  ====================
Setup at ss, func                      -2.161 ns             -1.936 ns, 240 ends
Hold at ss / ff                        -0.595 ns / -         -0.604 / -0.354 ns
Recovery at ss                         -1.511 ns             -1.391 ns
Slew over 1 ns at ss                   97 pins               82 pins
Clock-pin slew at tt                   151.4 ps              145.4 ps
Antenna nets                           1,161                 1,187
Routing (sign-off)                     45,601, 106,622       49,006 violations,
                                       shorts                112,482 shorts
DRC markers                            37,952                38,130
LVS shorts                             2,403                 2,408
Power, workload at tt                  168.2 mW              168.7 mW
IR drop (VGND)                         0.52%                 0.53%
=====================================  ====================  ====================

The frozen outline, pins and grid, the bench, coverage, mutants,
equivalence, power and IR passed.

Project checks
--------------

=========================  ==================================================
Check                      signoff-closure
=========================  ==================================================
``check-floorplan``        pass
``check-cells``            fails, listed (+1.32%, 53.88%), and 210 cells of
                           the new engineering change fit no class
``scan-flush``             pass, 16 chains
``reset-x``                pass
``equiv``                  proven
``bench-quiet-gap``        fails, listed
``energy-check-cells``     fails, listed (+2.65%, 58.10%), and 282 cells fit
                           no class
``energy-scan-flush``      pass
``energy-reset-x``         pass
=========================  ==================================================

The cell-count script did not know the names of the engineering change's new
cells (``skew`` clock buffers, ``sram_in`` SRAM input buffers and
``antenna_end`` buffers). Its classes were extended after the run, and on
this run's layouts it then counts 0 unclassed cells and fails only on the
listed count and utilization (113,788 placed cells on the base: 2,687 in
the clock trees, 512 SRAM pin drivers and 282 antenna buffers and loads).
