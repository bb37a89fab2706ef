own-frame-refusal
=================

``signoff run signoff/fef.toml --only bench,coverage,mutants`` on the RTL of
commit 5df5c0f with the testbench that gained the last phase of
``test=refusals`` (doc/design_review.rst, C6), in a clean copy. The phase
builds a window refusal in the lane position's own frame in the cycle of a
queue refusal of a later frame, and checks a probe in each lane that only
the widened refusal range of frame 2 refuses.

======================  ===========================  ===========================
Figure                  Run function-remnants        This run
======================  ===========================  ===========================
Bench runs              12 of 12 pass                12 of 12 pass
Coverage                99.49% lines, 98.67%         99.49% lines, 98.67%
                        branches                     branches
Mutants, whole draw     30 of 30 (3 equivalent)      30 of 30 (3 equivalent)
Mutants, control        18 of 20                     20 of 20
Survivors               95, 98                       none
======================  ===========================  ===========================

Mutants 95 (lane 2) and 98 (lane 0) are caught by ``test=refusals,seed=4``.
Made by hand in a copy of the RTL, each fails with "probe of lane N never
left", and the RTL passes with the probes leaving at cycles 82,361 and
82,362. The test workload still gives 500 lane events and 1,000 output
records per 1,000 cycles.

The revision's bench patch still applies without fuzz, and the revision's
``test=refusals`` passes with the new phase in the simulator. The revision's
whole mutant run was not repeated here. The phase builds only the own-frame
half of mutant 98, and rests on the arbitration's timing, which a later RTL
change can shift without failing the RTL.
