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

The worst setup endpoint at ss is a counter's clock gate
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

(see below)

Project checks
--------------

(see below)
