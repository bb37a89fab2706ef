tree-slew
=========

The signed-off flow (commit 689ddc3) in scratch copies with one change to
the clock tree builder's settings in the tools' hook file, to find out why
``core_clk`` arrives 1.4 to 1.6 ns later than the 4.9 ns that
doc/clock_tree.rst derives, and what a tree nearer that need gives. Judged
at global route after the tree, and for the first change also through
routing, the engineering change and ``make timing-report``. No sign-off
command ran on these layouts, and the change was not kept.

Cause
-----

The latest register clock pin of the signed-off layout
(``u_matcher.u_window1.moved_q[10]``, 7.50 ns at ss with the 5% late derate)
sits behind 15 tree cells. Five of them are ``clkbuf_8`` cells that drive
long trunk wires of 0.12 to 0.27 pF with slews of 0.34 to 0.71 ns, and take
0.59 to 0.89 ns each, 3.6 ns of the 7.5. The near branches are then padded
to that latency with chains of single ``clkbuf_4`` cells (about 0.19 ns
each) on wires of almost no load. The tree is late because its trunk runs
slow edges over long wires, not because of its depth.

Runs
----

1. The builder's slew aim at the register clock pins set to 0.25 ns at ss,
   so that it sizes and spaces the trunk for sharp edges throughout.
2. The builder's longest distance between two tree cells set to 250 um.

=============================================  ==============  ==============  ==============
Figure                                         Signed-off      Run 1           Run 2
                                               flow
=============================================  ==============  ==============  ==============
``core_clk`` mean arrival at ss, after the     5.496 ns        4.665 ns        7.831 ns
tree (the flow's estimate)
SRAM clock pins after the tree                 5.584 to        4.687 to        7.940 to
                                               5.992 ns        4.908 ns        8.211 ns
Clock buffers built                            2,661           2,260           -
Overflow after the tree (tracks)               393             406             428
Setup at global route, WNS / TNS               -0.946 /        -0.445 /        -
                                               -2.98 ns        -4.58 ns
Setup after detailed routing (flow)            -0.289 /        -0.230 /        -
                                               -6.99 ns        -2.64 ns
Register clock pins over 140 ps at tt, before  55              928             -
the engineering change
``core_clk`` registers, routed: min / mean /   6.071 / 6.479   4.470 / 5.075   -
max at ss (ns)                                 / 6.872         / 5.821
``core_clk`` skew at its registers, routed     0.801 ns        1.350 ns        -
Worst SRAM read path at ss                     +3.620 ns       +3.315 ns       -
=============================================  ==============  ==============  ==============

The signed-off column's routed figures come from the timing report's script
(``scripts/report_timing.tcl``, the recipe of ``make timing-report``) on the
final layout and slow-corner parasitics of run signoff-closure, run again
for this record. Run 2 made the tree later and was stopped after the tree.

Run 1 brings the routed mean insertion to 5.08 ns, 0.2 ns above the derived
need, with 400 fewer clock buffers, and the flow's setup after routing
improves by 0.06 ns in WNS and 4.4 ns in TNS. Its skew at the registers
rises from 0.80 to 1.35 ns, and after the tree 928 register clock pins are over the 140 ps
that the engineering change aims at under sign-off's 150 ps at tt, where the
signed-off flow had 55. The engineering change split 12 leaf buffers (2 on
the signed-off layout) and ended its antenna rounds clean, after the fix of
commit 1c3775f, which this run's first attempt needed (an antenna pin on an
SRAM input buffer).

Not checked: sign-off's slack and clock checks on the layout of run 1, the
clock-pin slew left after the engineering change, the hold repair's cell
count, and the reason for the larger skew. A slew aim between 0.25 ns and
the library's default was not tried.
