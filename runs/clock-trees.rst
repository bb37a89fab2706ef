clock-trees
===========

``make cts`` alone on two placements, with the tree builder's options changed
in a scratch copy of the tools' hook. The figures are the builder's own for
core_clk at ss before repair.

=========================  ==========================================  ===========  ==============  =========
Placement                  Tree options                                Depth        Latency (ns)    Skew (ps)
=========================  ==========================================  ===========  ==============  =========
route-pass11               skew bound 0.2 ns                           10 to 13     3.84 to 4.19    348
place-stability, nominal   skew bound 0.2 ns                           16 to 21     5.65 to 5.84    188
place-stability, nominal   skew bound 0.45 ns                          15 to 19     5.29 to 5.56    275
route-mouths               skew bound 0.2 ns                           17 to 19     5.73 to 5.97    242
route-mouths               no skew bound                               14 to 19     5.13 to 5.40    272
route-mouths               skew bound 0.2 ns, clusters of 60 um        11 to 15     4.39 to 4.76    363
=========================  ==========================================  ===========  ==============  =========

The latest register of the nominal placement, behind a clock gate in the
middle of the die, reached its gate through 13 buffers that wound within
300 um of each other: the tree pads near sinks to the latency of the far ones.
Bounding the sink clusters to 60 um kept the leaves short and took 1.2 ns off
the latency on the same placement; the skew bound alone moved it by 0.4 ns.
The 60 um bound was taken (commit 5b0b723). The skew after routing and at
sign-off was not measured in these runs.
