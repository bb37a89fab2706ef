function-remnants
=================

``signoff run signoff/fef.toml --only lock,design,bench,coverage,mutants``
and the same with signoff/fef_energy.toml (run function-remnants-energy), on
the testbench of the commit that added this record, with the revision's
patches applied by ``make energy-src``. The testbench gained a check at the
AXI ports after each core reset and a two-phase reset case in
``test=resets`` (for mutant 12), and a phase in ``test=refusals`` that holds
lane 0 four frames back (for mutant 100). The revision's three patches still
applied without fuzz.

======================  ===========================  ===========================
Figure                  Base                         Group-energy revision
======================  ===========================  ===========================
Bench runs              12 of 12 pass                12 of 12 pass
Coverage                99.49% lines, 98.67%         99.51% lines, 98.74%
                        branches                     branches
Mutants, whole draw     30 of 30 (3 equivalent)      30 of 30 (2 equivalent)
Mutants, control        18 of 20                     18 of 20
Survivors               95, 98                       95, 98
======================  ===========================  ===========================

Before, in run signoff-fourth, the base caught 29 of 30 and 17 of 20, with
mutants 12, 95, 98 and 100 surviving. The new reset check was seen to fail on
mutant 12 by hand (both ``test=resets`` runs, "AXI ready high 9 cycles of clk
after rst_n rose") and to pass on the design; the held-lane phase gave 12 of
12 records as queue full on the design and 0 of 12 on mutant 100.

Mutants 95 and 98 stay undecided (doc/design_review.rst, C6). Gate-level
runs, equivalence and the layout checks were not part of these runs.
