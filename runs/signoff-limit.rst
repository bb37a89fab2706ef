signoff-limit
=============

``make signoff`` in a clean clone of commit ca1c1e6, beside the locked
limits' folder, from an empty build folder, without ``-j``: both revisions'
layouts and views, sign-off of each, and the project checks. While it ran,
the clone was brought forward three times, before any step that reads the
changed files had run: to commit 6a6f558, which folds the frames-apart
phases into the wrap run (sign-off takes twelve bench runs, and the
thirteenth line failed its design check), to commit 5059acd, which lists the
base's setup miss, and to commit 17b3bc1, which lists the floorplan check's
utilization. None of them changes a layout input, so the run's layouts are
those of commit 17b3bc1.

An earlier run on commit ebc6c65 stopped in the base's final stage: the new
check of the SRAM pin slew found four of the output buffer's read-address
pins at up to 0.2695 ns, because hold repair had put a buffer between the
pin driver's last inverter and the pin. Commit ca1c1e6 holds those nets
from repair; in this run the worst such pin is 0.0373 ns.

The run also stopped once in the revision's final stage, where the same
check found three address pins at 0.0414 ns on routes that do not close.
Commit 2ef3d64 lets a layout whose views are written with faults report the
overrun and go on, and the run was started again in the same clone; the
stage keys reran the base's final stage (the same DEF) and the revision's
final, GDS and views, and everything after.

Base
----

Sign-off ended SIGNOFF FAIL with 27 checks passed: clocks failed and slack
was open on its listed row. The clock-pin rows were added to
``signoff/pending`` after sign-off had read it, so this run counts them as
failed; the next run reports them as open.

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1181 s
           fail slew/func/tt_025C_1v80: 158.14 ps (at most 150), u_matcher.u_compare3_0.row_span_q[17]$_DFF_P_/CLK; 4 of 16126 pins over
           fail slew/shift/tt_025C_1v80: 158.14 ps (at most 150), u_matcher.u_compare3_0.row_span_q[17]$_DFF_P_/CLK; 4 of 16126 pins over
   OPEN  slack        44 of 45 items passed, 412 s
   SIGNOFF FAIL fef (not signed off): 27 passed; failed: clocks; open: slack; not applicable: frozen, rebuilt, levels, faults, record

=========================================  ==================================  ==========================
Figure (sign-off, base)                    signoff-limit                       signoff-rounds
=========================================  ==================================  ==========================
Setup, func, at ss / tt / ff               -0.622 / +2.150 / +2.875 ns         +0.020 / +2.289 / +3.027 ns
Hold, func, at ss / tt / ff                +0.408 / +0.134 / +0.053 ns         +0.246 / +0.065 / +0.028 ns
Setup, shift, at ss                        +8.682 ns                           +8.977 ns
Clock-pin slew at tt, port skew            158.1 ps, 0.482 ns                  139.5 ps, 0.353 ns
Clock insertion at ss, skew                5.713 ns, 1.040 ns                  6.479 ns, 0.801 ns
Routing                                    0 violations, 1,207,486 vias        0, 1,256,296 vias
Synthesized cells, registers               90,713, 16,126                      89,687, 16,065
IR drop, power at tt                       0.51% (9.14 mV), 170.9 mW           0.51% (9.26 mV), 172.1 mW
Coverage, lines and branches               99.53%, 98.85%                      99.49%, 98.67%
Mutants, all and control                   100%, 80% (4 survivors)             100%, 100%
Bench time (sign-off's note)               47 s                                24.8 s
=========================================  ==================================  ==========================

The setup miss lies in the register block: its reset copy stands beside the
core reset synchronizer in the south-west, at (177, 566) um, and drives the
counters' clock gates in the north strip through 13 buffers, 6.6 ns of path.
The engineering change delayed the clocks of 33 clock gates, 21 of them the
counters', by 0.175 to 0.524 ns, three buffers at most because of their
hold, which left four gates and three counters' top-byte carries short. The release's layout passed the
same class by +0.020 ns. The four slow clock pins were left over the
change's own 140 ps target. The four surviving control mutants are 95 and
98 in ``extra_ahead`` of the refusal ranges, 100 (``settled`` of the frame
limit inverted) and 101 (the sign of the frame compare in the queue's
``share_left``).

Bench time: sign-off notes that the bench runs took 47 s in all, over the
40 s past which gatesim and mutants run slowly. The base's bench took
24.8 s in run signoff-rounds, on another machine and without the
frames-apart phases. The function checks of commit 6a6f558, run by
themselves on this machine, passed design, bench, coverage and mutants.

Group-energy revision
---------------------

The revision is built with the base's scripts, so it is now placed from the
base's register guide too. Its router rests at 946,092 violations after
routing and 1,105,016 after the engineering change, against 280,950 and
355,965 from the release's placement (run signoff-closure). Its final stage
found three SRAM address pins at 0.0414 ns and went on, as a layout with
faults may. Its sign-off failed on clocks, whose row was added after the
run, and was open on antenna (1,083 nets), slack (recovery -2.447 ns, setup
-2.038 ns, hold -0.550 ns at ss), electrical (28 pins over slew), LVS
(at least 1,000 shorts, 2,198 wires on the macros' inner met4) and routing
(15 of 19 rule items). Its design, bench, coverage, mutants (the same four
control survivors), equivalence and gatesim passed, and its DRC with the
kit's deck found 179,427 markers (open). Sign-off ended SIGNOFF FAIL
fef_energy with 23 checks passed. Its bench took 70 s in all by sign-off's
note. The project checks that follow in ``make signoff`` were run by hand
before (below).

.. code-block:: text

   FAIL  clocks       12 of 16 items passed, 1815 s
           fail port_skew/func/ss_100C_1v60/core_clk: 1.0376 ns (at most 0.5), u_out_buffer.out_valid$_DFF_PN0_/CLK at 5.417, mean 6.455; 175 of 1063 port registers over
           fail slew/func/tt_025C_1v80: 157.38 ps (at most 150), u_matcher.u_window3.g_entry[26].stored[30]$_DFF_P_/CLK; 8 of 16686 pins over

Project checks
--------------

The project checks were run by hand on the run's final layouts, with the
commands of their make targets, while the revision's sign-off ran:

=============================  ==========================================================
Check                          signoff-limit
=============================  ==========================================================
check-floorplan                fails on utilization alone, 54.18% (listed)
check-cells                    fails: 90,713 cells, +2.48%, 54.18% (listed)
check-capture-skew             pass: +0.541 ns at ss, +0.318 ns at tt, +0.211 ns at ff
scan-flush, reset-x            pass: 16 chains; 11 outputs
equiv                          proven, 41 s
bench-quiet-gap                fails with 16 errors (listed)
energy-check-cells             fails: 97,352 cells, +3.17%, 58.22% (listed)
energy-check-capture-skew      fails at ss, +0.997 ns (listed); passes at tt and ff
energy-scan-flush, reset-x     pass
=============================  ==========================================================

The early sign-off of the placed base (``--early``, as in CI) passed. The
routed checks that CI runs, less routing (sdc, constrained, macros, grid,
slack), ended SIGNOFF PARTIAL on the base with the pending list of commit
3837846: four passed and slack was open on its listed row. The whole ``make
ci`` was not run by hand on this release.
