carry-form-eco
==============

The first cheaper form of the counters' carries (run synth-draws), taken
through the flow a second time, now with the engineering change of commit
1c3775f, in a scratch clone of commit 928d83e with ``rtl/fef_axi_regs.sv``
and the revision's RTL patch replaced, at 8 threads. The run was to show
whether that form, which meets the cell plan, can reach a closed layout.
It did not, and it was stopped in the engineering change.

Synthesis and placement repeat run synth-draws exactly: 88,524 synthesized
cells and 827,744 um\ :sup:`2` (``make check-cells`` on the placed layout:
+0.00% against 88,520, 53.45%, all bands held), 102,878 placed cells, 194
tracks of overflow after the tree, and 0 violations after detailed routing.

=====================================  ====================  ====================
Stage (flow's extraction, ss)          Signed-off base       This run
=====================================  ====================  ====================
Global route, setup WNS / TNS          -0.946 / -2.98 ns     -1.163 / -13.10 ns
Routed, setup WNS / TNS                -0.289 / -6.99 ns     -0.470 / -9.00 ns
Routed, recovery                       met                   -0.125 ns
Engineering change, setup rounds       -0.273 to -0.257 ns   -0.474 to -0.430 ns
Change, last round's TNS / hold        -3.69 ns / +0.058 ns  -2.636 ns / +0.052 ns
Detailed routes in the change          13 calls, 162 s       18 calls, 1,542 s
                                                             (stopped)
=====================================  ====================  ====================

Cause
-----

Two things stop this layout, and neither is the carries themselves.

The setup rounds end at -0.430 ns. The base's rounds ended at -0.257 ns,
which sign-off read as +0.020 ns, so this layout would miss by about
0.15 ns at sign-off. The worst paths are the jitter test's products, as on
the base, but with more clock skew against them:

::

   u_lane3.u_jitter_test.gradient_x_q -> product_x_q   -0.470 ns  skew -0.427 ns (base -0.208 ns)
   u_lane0.u_jitter_test.gradient_x_q -> product_x_q   -0.434 ns  skew -0.206 ns
   u_regs.request_low -> g_lane[1].g_cause[7] carry    -0.145 ns

Lane 3's product registers are clocked 0.43 ns before the gradient
registers that feed them, and the paths out of them into ``u_stage3`` miss
too (-0.143 ns), so the stage's clock-gate rule can't give them a later
clock. The counters' carry flops now take an AND of the loaded bits behind
the write decode, as run synth-draws foresaw, and miss by up to 0.145 ns
before repair.

Every detailed route of the change after the first setup round left 2 to
21 violations in one pocket, the 30 um channel between the west core edge
and the south-west corner of ``u_lane0.u_queue.u_sram_lo``. The router's
report put 11 of 21 at (35.50, 1423.43) to (40.63, 1427.56) um and 4 more
at (39.64, 1427.51) to (40.78, 1431.89) um, each with more nets than
tracks, and two small groups near (1,061, 460) and (1,090, 494) um.
Lane 0's first stage and jitter logic are packed there against the macro,
and the repeaters of the setup rounds filled what was left. Each call then
ran up to 11 minutes. The first antenna round left 7 nets, the second 4,
and the run was stopped 33 minutes into the change, against about 5
minutes for the base's whole change.

Outcome
-------

Not kept. The RTL stays as signed off, and ``make check-cells`` stays a
listed miss. With run synth-draws this is the third well-founded attempt
at the cell plan that failed: other synthesis draws and options of the
signed-off RTL, the first form through the layout twice, and the second
form, which placed with 884 tracks of overflow and 5,148 after the tree
(run synth-draws). Closing this form would need its own closure work on the
jitter products' skew and room in the west channel, and then the whole
sign-off again.

The counter-carries phase of ``test=axi`` gained a fifth round at the same
commit as this record (run counter-carries-bench, "Every byte-0 position").
On this form, sign-off's mutant check with that bench caught 30 of 30 and
20 of 20. The surviving mutant of run synth-draws (an input of
``&next[7:0]`` stuck at 1) was already caught by the bench of commit
7a9a224. Not run on this layout: sign-off, the tree and hold figures after
the change, and the revision.
