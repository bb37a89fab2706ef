place-guide
===========

``make groute`` in scratch copies, on the RTL with the frame limit, to find a
placement of the mended netlist that routes like the signed-off one. The
reference is commit a1d8c93 (release 1.3's inputs) built on this machine. Each
case was judged after global routing: the overflow of the first route after
the clock tree, the overflow and timing after the stage's repair and second
route, and the tracks that the router reports above 115% of what detailed
routing can fill.

==========================================  ==========  =======  =======  =======  =========================  ========
Case (RTL, synthesis, placement)            Cells       Placed   After    After    Setup WNS / TNS (ns),       Tracks
                                                                 tree     repair   hold (ns)                   >115%
==========================================  ==========  =======  =======  =======  =========================  ========
a1d8c93, reference                          89,697      1        501      397      -0.946 / -2.98, -0.082      31,513
limit, first form (input path to ready)     93,605      2        251      3,106    -3.521 / -209, -0.343       81,075
limit, ready path split, pocket limit       90,650      755      1,169    2,389    -2.984 / -96.1, -0.251      80,758
the same, no pocket limit                   90,650      3,191    9,737    11,403   -2.329 / -39.5, -0.154      -
limit as committed in 2b5b55b, pocket       91,144      60       5,056    6,358    -4.699 / -1,693, +0.015     79,396
the same, no pocket limit                   91,144      791      3,550    7,097    -1.051 / -34.1, -0.165      44,787
2b5b55b, synthesis effort high, pocket      91,327      745      2,545    5,566    -2.839 / -184, -0.546       75,745
the same, no pocket limit                   91,327      3,342    8,247    10,722   -4.155 / -68.7, -0.795      -
2b5b55b, another synthesis draw, pocket     90,492      1,325    3,329    6,591    -1.773 / -36.0, -0.372      77,566
2b5b55b, synthesis like a1d8c93, pocket     90,969      4        515      574      -1.106 / -46.8, -0.100      74,757
the same, no pocket limit                   90,969      3,820    8,869    11,959   -8.941 / -201, -0.393      -
8b14379, synthesis like a1d8c93, pocket     90,747      1,049    6,663    7,143    -2.100 / -118, -0.205      -
the same, no pocket limit                   90,747      2,337    7,209    -        stopped                     -
8b14379, like a1d8c93, guide, pocket        90,747      1        117      351      -0.988 / -4.09, -0.036      28,675
the same, no pocket limit                   90,747      2        996      -        stopped                     -
==========================================  ==========  =======  =======  =======  =========================  ========

The case marked as committed in 2b5b55b had 54 more registers than the
reference and 1,447 more cells, of which a few hundred are the limit's
logic. The rest was a new draw of the whole netlist: 474 ``fa_1`` became
``fa_2`` and 2,420 ``inv_1`` were added. Each draw placed the band in another
arrangement (design review K3). The first form of the ready prediction ran
the lane's valid input through a multiplexer of the frame field to the ready
flop (-0.558 ns at global route), and the repair that chased it grew the
design by 1.1% and its congestion threefold. Later forms take the case
apart, register the limit in each lane, and, from 8b14379, register the
lanes' parked flags and the limit in the position block, whose newest
position had been the repair's worst endpoint.

Two changes then held the arrangement. Synthesis builds its operators as
the reference's synthesis did (with the reference's
recorded choices, tools/README.rst): with it the mended netlist has 1,050
more cells than the reference, not 1,447. And the placement starts the
16,525 flip-flops and clock gates where they stood in the reference's placed
DEF (``flow/place_guide.txt``) and goes on incrementally from there. With
both, and with the pocket below the keep-out held to 20% while placing,
global routing ends at 351 tracks of overflow against 397 for the reference,
with setup at -0.988 ns and hold at -0.036 ns before the routed repair.
Without the pocket limit the same start gave 996 tracks after the tree.

Not run: other placement seeds, the guide without the synthesis choices,
and the guide on the group-energy revision before its full flow.
