signoff-hold
============

``make signoff`` in a clean clone of commit 29b2b6b, beside the locked
limits' folder, from an empty build folder, without ``-j``: both revisions'
layouts and views, sign-off of each, and the project checks. The base's
layout and views were built, and then the revision's engineering change
stopped in its second incremental global route (GRT-0232, routing
congestion too high), which ended ``make signoff`` before any sign-off ran.
Commit 87a66a9 lets a layout built for planning only end those routes with
overflow. The clone was brought forward to it, and the rest of the recipe
was run by hand with its own commands: the base's sign-off, the revision's
layout from its engineering change on (``make energy-views`` with the
base's final DEF held), the revision's sign-off, and the project checks.

The change of ``flow/eco.tcl`` touches only a layout built with
``VIEWS_ALLOW_FAULTS``. The base's engineering and final stages were run
again from the run's routed database with commit 87a66a9's script in a
scratch folder, and gave the same DEF (md5 4e2f301d...), so the base's
layout is that of commit 87a66a9. The same DEF came from the main working
copy's build of the same netlist (run counter-reset), which had passed
sign-off's slack, electrical and clocks checks before this run.

The sign-off lines of both revisions stand in runs/excerpts/signoff-hold.txt.

Base
----

Sign-off ended SIGNOFF PASS with 29 checks passed. Every check that the
release before left failed or open now passes: setup at ss on the register
block (each lane's counters now have a reset copy of their own, commit
4cf1cf1) and the clock-pin slew at tt.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 651 s
   PASS  clocks       16 of 16 items passed, 1262 s
   PASS  lvs          10 of 10 items passed, 1829 s
   PASS  drc          3 of 3 items passed, 3193 s
   SIGNOFF PASS fef: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=========================================  ==================================  ==================================
Figure (sign-off, base)                    signoff-hold                        signoff-limit
=========================================  ==================================  ==================================
Setup, func, at ss / tt / ff               +0.112 / +2.185 / +3.024 ns         -0.622 / +2.150 / +2.875 ns
Hold, func, at ss / tt / ff                +0.373 / +0.086 / +0.030 ns         +0.408 / +0.134 / +0.053 ns
Setup, shift, at ss                        +4.538 ns                           +8.682 ns
Recovery at ss                             +0.393 ns                           passed
Clock-pin slew at tt, port skew            138.2 ps, 0.477 ns                  158.1 ps, 0.482 ns
Clock insertion at ss, skew                5.469 ns, 0.745 ns                  5.713 ns, 1.040 ns
Routing                                    0 violations, 1,214,809 vias        0, 1,207,486 vias
Wire                                       6,103,037 um                        6,102,277 um
DRC, LVS                                   clean, clean                        clean, clean
Power at tt (workload), IR drop            169.7 mW, 0.51% (9.10 mV)           170.9 mW, 0.51%
Synthesized cells, placed cells            90,751; 115,312                     90,713; 115,536
Coverage, lines and branches               99.54%, 98.87%                      99.53%, 98.85%
Mutants, all and control                   96.7%, 85% (survivors below)        100%, 80%
Bench time (sign-off's figure)             38.7 s                              47 s
=========================================  ==================================  ==================================

Commit 4cf1cf1's message gives +0.393 ns as the setup slack at ss of the
partial run counter-reset; that figure is the recovery slack, and setup was
+0.112 ns there as here. The worst setup endpoint at ss is a counter's clock gate
(``u_regs.request_low`` into ``u_regs.g_lane[3].g_cause[5].u_counter``'s
gate), and the worst recovery the block's own reset copy into ``u_regs.ack``.
Hold at ff (+0.030 ns, ``out_ready`` into the output buffer's skid entries
at tt and ff) is thinner than before. The worst clock pin at tt is a
counter's, at 138.2 ps. The engineering change delayed the clocks of 29
clock gates by one buffer each, 13 of them the counters', and left no clock
pin over its own 140 ps target on the flow's extraction.

The survivors of sign-off's mutants are 95 and 98 (``extra_ahead`` of the
refusal ranges) and 101 (``share_left`` of the queue), as before, and 16,
new: the select of lane 0's counter reset copy inverted. In functional use
that mutant releases lane 0's counters with the core, a cycle before the
block's own copy releases the count strobes, so no count can differ; in
scan test it releases them a cycle after ``rst_n`` instead of with it. No
bench input reaches a difference, and no better test was written. Mutant
100 (``settled`` of the frame limit), a survivor of run signoff-limit, is
caught.

Group-energy revision
---------------------

The revision is built with the base's scripts and placed from the base's
register guide. Its global route ended with 47,513 tracks of overflow, and
its router rested at 446,528 violations (543,073 after the engineering
change), against 946,092 and 1,105,016 in run signoff-limit. Its
engineering change first stopped on GRT-0232 in its second incremental
global route; with commit 87a66a9 it ran through, left 1,270 pins over the
antenna ratio as sign-off reads them, and the views were written with the
faults let through. Its sign-off ended SIGNOFF OPEN fef_energy with 23
checks passed, every miss on a listed row:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 692 s
   OPEN  electrical   9 of 19 items passed, 952 s
   OPEN  slack        37 of 45 items passed, 962 s
   OPEN  clocks       13 of 16 items passed, 1711 s
   OPEN  lvs          8 of 10 items passed, 2589 s
   OPEN  routing      4 of 20 items passed, 2732 s
   OPEN  drc          3 of 16 items passed, 4209 s
   SIGNOFF OPEN fef_energy (not signed off): 23 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: rebuilt, levels, faults, record

Setup at ss is -1.939 ns (480 endpoints), recovery -0.678 ns (a lane's
counter reset copy), hold -0.218 ns at ss and -0.191 ns at ff, 60 pins over
the slew limit at ss, 1,177 antenna nets, port skew 0.751 ns, 89 clock pins
over 150 ps at tt (178.4 ps), 105,933 DRC markers and 1,755 shorts. Its
bench, coverage (99.56%, 98.92%), mutants (96.7%, 85%, the same survivors as
the base), equivalence, gatesim, power (171.6 mW), drop (0.51%) and frozen
outline pass. Its bench took 68 s by sign-off's figure. The pending rows
now give these figures.

Project checks
--------------

The project checks were run after the revision's layout, with the loop of
``make signoff`` copied into a script, while the revision's sign-off ran.
The base's engineering stage was first run again by make in the clone, since
its key had changed with ``flow/eco.tcl``, and gave the same DEF.

=============================  ==========================================================
Check                          signoff-hold
=============================  ==========================================================
check-floorplan                fails on utilization alone, 54.34% (listed)
check-cells                    fails: 90,751 cells, +2.52%, 54.34% (listed)
check-capture-skew             pass: +0.525 ns at ss, +0.316 ns at tt, +0.211 ns at ff
scan-flush, reset-x            pass: 16 chains, 16,140 flops; 11 outputs
equiv                          proven, 38 s
bench-quiet-gap                pass (its pending row went with commit 29b2b6b)
energy-check-cells             fails: 97,515 cells, +3.34%, 58.17% (listed)
energy-check-capture-skew      pass: +0.831 ns at ss, +0.430 ns at tt, +0.264 ns at ff
energy-scan-flush, reset-x     pass
=============================  ==========================================================

``energy-check-capture-skew`` passed while ``signoff/pending`` still listed
it, so the loop ended with a failure; the row is removed by commit d8f319e.
``make scan-en-window`` on the base's hand-off views gave the window in
doc/integration.rst. ``.ci/run`` in a fresh clone of commit 5bf8bbf with
an empty HOME passed all seven steps (``ci: 7 passed, 0 failed``) in
39 min 37 s, and its final DEF is bit for bit that of this run.
