Clock trees
===========

The block has two clock trees. ``core_clk`` enters at ``clk`` on the south
edge (x = 1075.7 um) and reaches 15,971 registers (run signoff-closure), the 20 SRAM clock pins and
about 460 clock gates over the whole die. ``axi_clk`` enters at ``axi_aclk``
on the north edge and reaches the 94 registers of the AXI slave behind the
pins. The flow builds both trees after placement (``flow/cts.tcl``) and then
delays the root of the earlier one with delay cells until their mean arrivals
at the slow corner agree within 0.1 ns, so that the crossings see only the
0 to 1.0 ns window of the integration (interface, "Ports").

Insertion delay that the outline needs
--------------------------------------

A register of ``core_clk`` can lie up to 3.07 mm from the clock pin along the
routes (the north-east end of the strip: 1.14 mm east and 1.93 mm north). At
the slow corner a ``clkbuf_16`` stage with its wire takes 0.25 to 0.5 ns, and
the routed trunks of the trees so far covered about 0.65 ns per mm. The
figures below give the latest register its budget:

=============================================  ==========
Part of the path (ss_100C_1v60)                Delay (ns)
=============================================  ==========
port and root buffer                           0.5
trunk, 3.07 mm at 0.65 ns per mm               2.0
levels down to a clock gate                    1.0
clock gate                                     0.4
levels behind the gate and the leaf buffer     1.0
=============================================  ==========

So about 4.9 ns is the least mean insertion that this outline, with its clock
pin on the south edge and its gated banks, can have at ss, since a balanced
tree brings every register to its latest one. The ``axi_clk`` tree needs about
2 ns and is padded to the core tree's mean.

Skew that the design can take
-----------------------------

Sign-off holds every register on a port path within 0.5 ns of its clock's
mean arrival at every corner (3% of the period or 0.5 ns, with macros), which
caps the spread of the port registers at 1.0 ns and asks for margin against
routing. Inside the core the skew moves setup and hold slack one for one, so
the tree is built with a skew bound of 0.2 ns, and the builder adds its own
reserve for routing.

What the tree costs
-------------------

* Setup. The 5% OCV derate applies to the parts of the launch and capture
  clock paths that are not shared. For two registers whose paths part near the
  root of a 5.9 ns tree, that is about 0.55 ns, and about 0.45 ns in a 4.9 ns
  tree. Every nanosecond of insertion above the need costs up to 0.1 ns of
  setup on such paths.
* Port skew. The deeper tree of run route-mouths (17 to 19 cells, mean arrival
  6.63 ns at sign-off) left 144 of 1,053 port registers more than 0.5 ns from
  the mean (0.56 ns), so sign-off's clock check failed.
* Hold. The tree's skew is repaired by hold buffers at ss, tt and ff; the cell
  count by class (``make check-cells``) gives their number for each layout.

Rebuilding to the budget
------------------------

The builder pads near sinks with chains of buffers to the latency of the far
ones. Bounding its sink clusters to 60 um kept the leaf nets short and cut
the latency on one placement from 5.73 to 5.97 ns down to 4.39 to 4.76 ns
(run clock-trees). On the placement with the strip at half density the same
bound took 4,935 clock buffers against 3,052 without it, and 100 um gave a
later tree (5.08 ns mean at ss against 4.61 ns), with no less overflow either
way (run north-pins). The clusters are now left unbounded, and the skew bound
of 0.2 ns stays. With the register block spread along the whole strip
(run north-pins) the flow's estimate after the tree was 5.36 ns at ss. On
the routed layouts of runs signoff-third, signoff-fourth (the second with
the SRAM capture registers at their pins), release and signoff-closure (the
signed-off layout), ``make timing-report`` gives:

===============  ==========  =======================  =======  =====  =====  =====  =====
Run              Clock       Pins                     Count    Min    Mean   Max    Skew
===============  ==========  =======================  =======  =====  =====  =====  =====
signoff-third    core_clk    registers                15,971   6.077  6.347  6.694  0.617
signoff-third    core_clk    SRAM clock pins, rising  20       6.227  6.520  6.766  0.539
signoff-third    axi_clk     registers                94       5.720  5.765  5.832  0.112
signoff-fourth   core_clk    registers                15,971   6.071  6.463  6.672  0.601
signoff-fourth   core_clk    SRAM clock pins, rising  20       6.282  6.454  6.726  0.443
signoff-fourth   axi_clk     registers                94       5.728  5.779  5.910  0.182
release          core_clk    registers                15,971   6.070  6.470  6.728  0.658
release          core_clk    SRAM clock pins, rising  20       6.325  6.497  6.790  0.464
release          axi_clk     registers                94       5.726  5.776  5.907  0.180
signoff-closure  core_clk    registers                15,971   6.071  6.479  6.872  0.801
signoff-closure  core_clk    SRAM clock pins, rising  20       6.285  6.456  6.725  0.440
signoff-closure  axi_clk     registers                94       5.728  5.780  5.911  0.183
===============  ==========  =======================  =======  =====  =====  =====  =====

On the layout of run signoff-limit, with the frame limit, sign-off reads the
mean arrival of ``core_clk`` at ss as 5.713 ns and its skew as 1.040 ns, by
its own measure, and on that of run signoff-hold, with the frame hold, as
5.469 ns and 0.745 ns; ``make timing-report`` was not run on either layout.

In the runs of the table the mean insertion of ``core_clk`` was
1.4 to 1.6 ns above the need derived above and its skew 0.6 to 0.8 ns; in
run signoff-hold it is 0.6 ns above it, with 0.75 ns of skew. The farthest register is no farther than before
(about 3.0 mm along the routes from the clock pin). Run tree-slew took the
latest clock path apart: five ``clkbuf_8`` cells of its trunk drive 0.12 to
0.27 pF of wire with slews up to 0.71 ns and take 3.6 ns of its 7.5 ns, and
the near branches are padded to match with chains of small buffers. With the
builder aiming at 0.25 ns of slew at the register clock pins, the routed
mean fell to 5.08 ns with 400 fewer clock buffers, and the flow's setup after
routing improved slightly, but the skew rose from 0.80 to 1.35 ns and 928 register
clock pins were over 140 ps at tt before the engineering change. That tree
has not been through sign-off, so the flow keeps the tree described above. The
port registers stay within sign-off's 0.5 ns of their clock's mean. The clock
check passed in run signoff-third; in run signoff-fourth 41 counter
registers behind their clock gates in the strip had a clock-pin slew of up
to 155.7 ps at tt against 150 ps. The mean arrivals of the two trees at ss
differ by 0.58 to 0.70 ns, which the crossings see on top of the integration
window.

The engineering change sizes the clock cells that drive register clock pins
over 140 ps at tt, after the routed setup repair, which may move clocks
itself (runs eco-antload to eco-near-gates). On the release layout 7
registers of one counter stayed at 153 ps, 300 um from a leaf ``clkbuf_16``.
A leaf already at the largest size is now split: a copy fed from the same net
stands among the slow registers and drives them, and ahead of a clock gate at
its largest size the buffer that clocks it grows. Two leaves were split in
run eco-antenna-read, and the clock check passed at 139.5 ps in run
eco-skew-balance.

Clock gates and useful skew
---------------------------

The builder balances the registers behind each clock gate, not the gates, so
a gate's own clock pin comes earlier than the registers around it, by up to
2.9 ns for the counters' gates in the strip. A gate's enable, and the inputs
of its registers, are then checked against an early edge. In run release this
cost setup on the register block's reset copy into two counters' clock gates
(-0.107 ns) and on lane 3's jitter product registers (-0.023 ns), whose gate
is clocked 0.7 ns before the lookup registers that feed them. An earlier clock
at the reset copy itself took the removal slack of its near loads, and the
hold repair then delayed the whole reset (run eco-reset-clock).

The engineering change now gives such gates a later clock after the setup
repair. A gate whose enable or registers' inputs have under 0.2 ns of setup
slack, and whose registers' outputs have 0.2 ns more, gets one to three
``clkbuf_2`` ahead of its clock pin (about 0.22 ns each at ss), for half the
difference between the two, and the hold repair that follows restores hold.
The rule evens out slack rather than aiming at a figure, because the flow's
extraction reads clocks about 0.3 ns earlier and data paths about 0.2 ns
later than sign-off's (run eco-skew-wider). In run eco-skew-balance 21 gates
were delayed, by 0.17 to 0.30 ns, and setup passed at +0.020 ns.

``make timing-report`` gives, for the final layout, the insertion and spread
of each clock at ss at the registers and at the SRAM clock pins.
