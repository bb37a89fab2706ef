Sizing
======

The window depth ``WINDOW_DEPTH`` sets most of the block's size, because each
entry of the four windows feeds up to three compare arrays. The plan sizes the
block at about 86,000 placed standard cells (taps, fill and decap excluded)
and lets the depth lie between 12 and 40. This page gives the counts that set
the depth and the reason for the value chosen.

Counts
------

================ ================= ================ =============================
WINDOW_DEPTH      Matcher cells     Block cells      Source
================ ================= ================ =============================
12                30,931            about 57,700     matcher synthesized alone
24                47,508            about 74,300     matcher synthesized alone
32                61,767            88,534           first whole synthesis
32                                  88,088           synthesis of commit 624a953
40                73,067            99,059           trial synthesis of the block
================ ================= ================ =============================

The block figures at 12 and 24 add the other units (about 26,800 cells) to
the matcher's own synthesis and are estimates. One entry of depth costs about
1,500 cells.

At depth 32, run place-channels (commit 340ec95) places 100,050 standard
cells, of which 23,068 are buffers and inverters from repair, the fanout limit
and the SRAM pin drivers. That is 16% over the planned 86,000. Run
place-review-fixes (commit 1f9783f, with the review's RTL fixes) places
101,936, 19% over. After the clock trees, hold repair at three corners, port
buffers, antenna repair and the routed repair, the routed layout of run
route-pass11 holds 107,595 standard cells, 25.1% over (``make check-cells``,
which sign-off's count of run signoff-second matches).

Choice
------

``WINDOW_DEPTH`` stays at 32, although the placed count at that depth is
100,050 cells, 16% over the planned figure. The outline is set so that the
synthesized cell area sits at 53% of the placeable area, so a smaller netlist
gives a smaller outline. The floorplan stops below about 750,000 um2 of cell
area, where the corridor beside the keep-out gets too narrow
(doc/floorplan.rst), which allows a depth of 28 at the least. Run
trial-depth28 placed that depth:

============================  ================  ================
Figure                        depth 32          depth 28
============================  ================  ================
Placed standard cells         100,050           96,262
Global-route overflow         1,149 tracks      14,466 tracks
Setup WNS, func, ss           +0.466 ns         +0.344 ns
============================  ================  ================

So the smallest depth that the floorplan holds is still 12% over 86,000, and
it routes far worse. The count can't come near 86,000 at any depth that fits,
and depth 32 is the one that routes.

The window's depth is also what keeps dense flashes judged. The testbench
shows 32 entries refusing copies on dense flashes already (specification,
"Refusal ranges").
