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
and the SRAM pin drivers. That is 16% over the planned 86,000.

Choice
------

``WINDOW_DEPTH`` stays at 32, although the placed count at that depth is
100,050 cells, 16% over the planned figure. A depth of about 24 would place
near 86,000 cells, but the floorplan can't hold it. The outline is set so that
the synthesized cell area sits at 53% of the placeable area, so a smaller
netlist gives a smaller outline. Below about 795,000 um2 of cell area the band
between the macro rows no longer holds the 2 x 2 east block with its channels
(doc/floorplan.rst, "Core size"). An edge row holds at most three macros
beside the keep-out and the band at most two in height, so no other
arrangement of the ten macros fits this outline either. Depth 32 gives
823,694 um2, which the floorplan holds.

The window's depth is also what keeps dense flashes judged. The testbench
shows 32 entries refusing copies on dense flashes already (specification,
"Refusal ranges").
