synth-draws
===========

Synthesis of the RTL of commit 6f02860 (the signed-off base) and of the RTL
before the counters' byte carries (commit c6b43b7's parent), each with the
synthesis script of ``tools/`` at its default draw and at three other seeds,
in scratch folders. The runs measure how far the cell count and area that
``make check-cells`` holds to the plan move between draws of one text, and
what the byte carries cost by themselves. Nothing of these runs was kept in
the flow.

Draws of one text
-----------------

Utilization is the synthesized cell area over the placeable 1,548,554
um\ :sup:`2` of the frozen outline.

===================================  ======  ==========  ==================  ===========
RTL                                  Seed    Cells       Area (um2)          Utilization
===================================  ======  ==========  ==================  ===========
signed-off base (byte carries)       0       89,687      834,324             53.88%
signed-off base                      1       90,709      840,680             54.29%
signed-off base                      2       89,888      835,127             53.93%
signed-off base                      3       90,509      840,406             54.27%
before the byte carries              0       88,752      823,353             53.17%
before the byte carries              1       91,411      838,240             54.13%
before the byte carries              2       88,503      826,808             53.39%
before the byte carries              3       88,158      824,742             53.26%
===================================  ======  ==========  ==================  ===========

Seed 0 is the flow's draw. Between the draws of one text the area moves by
up to 14,887 um\ :sup:`2` (1.8%) and the count by up to 3,253 cells (3.7%),
more than the 1% band of ``make check-cells``. The synthesis option that
builds several draws and keeps the best by its own timing estimate (four and
eight draws) kept seed 2 of the base, at 53.93%. A build at high effort kept
the default draw. A build aimed at area gave 89,764 cells and 834,250
um\ :sup:`2`.

The byte carries by themselves
------------------------------

Four counters with their bank and clock gate, synthesized alone under the
core clock, cost 1,644 um\ :sup:`2` each with the single 32-bit increment of
the frozen RTL and 1,834 um\ :sup:`2` each with the byte carries, that is
190 um\ :sup:`2` more (75 of it the three carry flops). Over the 36 counters
that is 6,840 um\ :sup:`2` (0.44 points). The rest of the 10,971
um\ :sup:`2` between the two netlists at seed 0 is the draw.

Cheaper forms
-------------

Two cheaper forms were measured the same way. The first takes the carry
flops' next value from the word that the bank loads, in place of the
compares of the incremented and written words (1,652 um\ :sup:`2` a
counter). The second keeps only the byte-0 carry as a flop and forms the
carries into bytes 2 and 3 from it and the all-ones of bytes 1 and 2 (1,563
um\ :sup:`2` a counter). In the whole netlist, and through the flow to
global route after the tree:

==================================  ======  ==================  ===========  ==========  ==============  ====================
RTL                                 Cells   Area (um2)          Utilization  Placed      After the tree  Setup at global
                                                                             overflow    (tracks)        route (ss, WNS/TNS)
==================================  ======  ==================  ===========  ==========  ==============  ====================
signed-off base                     89,687  834,324             53.88%       1           393             -0.946 / -2.98 ns
first form                          88,524  827,744             53.45%       0           194             -1.163 / -13.10 ns
first form, written with a          88,732  826,858             53.40%       880         6,487           -2.150 / -103.87 ns
function (same logic)
second form                         88,044  825,552             53.31%       884         5,148           -1.060 / -59.99 ns
==================================  ======  ==================  ===========  ==========  ==============  ====================

All three pass ``make check-cells``'s bands at synthesis. The two texts of
the first form differ only in how the logic is written, and give different
draws and placements (run place-basins). On the signed-off layout the
counters' worst setup slack at ss is +0.43 ns into a carry flop and +0.49 ns
into byte 3, both on paths from ``u_regs.request_low`` through the write
decode, which synthesis folds into the carries. The first form puts an AND
of the loaded bits behind those paths.

The first form was taken through routing and the engineering change stage
at 8 threads (scratch copy). Its function checks passed (design, bench,
coverage 99.48% and 98.68%, mutants 29 of 30 and 18 of 20). The surviving
mutant of the whole draw was new: ``&next[7:0]`` with one bit stuck at 1 in
one counter's carry, which no bench case reaches, because no counter passes
a low byte of 0xBF and is read after its next increment. Detailed routing
ended with 0 violations and setup at -0.470 ns, TNS -9.00 ns by the flow's
extraction, against -0.289 ns and -6.99 ns on the signed-off base. In the
engineering change, the first round of antenna repair left 7 nets over the
ratio, and the router's incremental route after it ground for about half
an hour at 2 to 9 violations before it gave up with 2 left, and the second
round started again with 4 nets. The run was stopped there. The base's
own change needed no such round.

Outcome
-------

The RTL was not changed. A netlist that meets the cell plan exists, but its
layout did not reach a closed engineering change within this run, and a new
layout would also need the whole sign-off again. ``make check-cells`` still
fails on the signed-off base (+1.32% cells, 53.88%), and the miss stays
listed. The check's bands are narrower than the spread between draws of the
same RTL, so the check can fail or pass on a draw alone. The check and its
bands were not changed.
