energy-attempts
===============

Three placements of the group-energy revision after run energy-place, each
aimed at the cause that the one before showed, all in the frozen outline with
the floorplan and netlist of run energy-place. Each was judged after the
clock tree at global route, since the tree and its repairs add cells where
the placement is already full. The attempts ran in scratch copies of
``flow/place.tcl`` at four threads, and none of their changes was kept.

Attempt 1 is run energy-place itself, the base's placement script unchanged.
Half of the revision's register block (801 of 1,667 registers) stood outside
the strip, and 498 nets ran between the strip and the band through the
north row's channels, where the placed overflow was worst.

Attempt 2 fenced the register block into the strip: the 9,441 cells that the
floorplan's rule counts into the block (registers, their adders and the read
multiplexer, without the threshold banks and ``u_energy_min``) went into an
inclusive region over the rows above the north row. The nets between the
strip and the band fell to 63, and the placed overflow to 37,455 tracks. The
tree and the repairs then added their buffers in the fenced strip, and after
the tree the overflow rose to 77,410 tracks, the strip itself the tightest
area (1,009% of what detailed routing can fill).

Attempt 3 added the placer's routability mode, which swells cells in
congested places, to attempt 2. It placed with 33,571 tracks, but gave
81,030 after the tree. It was routed once to see the router's answer: 330,308
violations after two rounds, at which the router stops (133,512 nets meet in
more places than its rounds can part).

Attempt 4 kept the fence of attempt 2 and lifted the 20% density limit of
the strip west of the north pins, so that the block could spread over the
whole strip. It placed with 33,957 tracks and gave 66,846 after the tree.

========  ================  =======================  ==============  ==================
Attempt   Strip to band     Placed overflow          After the tree  Setup at global
          nets              (tracks, routed usage)   (tracks)        route (ss)
========  ================  =======================  ==============  ==================
1         498               42,442 (58.6%)           53,869          -3.576 ns
2         63                37,455 (53.6%)           77,410          -8.720 ns
3         47                33,571 (54.1%)           81,030          -7.283 ns
4         64                33,957 (52.9%)           66,846          -7.942 ns
========  ================  =======================  ==============  ==================

.. code-block:: text

   attempt 1  Total  1827178  1252935  68.57%   8 / 38 / 53869   (global route after the tree)
   attempt 2  tightest gcells (1407.6, 1794.0) to (1435.2, 1821.6) um at 1009% of capacity, 42.1% of the die above 100%
   attempt 3  detailed routing stopped with 330,308 violations after 2 rounds

None of the four comes near a layout that routes: the base itself fills the
band to the router's limit, and the revision adds 65,390 um2 of adder trees
and counters there and in the strip. Attempt 1, the placement of the
unchanged script, gave the least overflow after the tree, so the revision's
layout is built with the base's scripts as they stand, and its routing is
recorded in the release run. Design review finding C3 stays open. What would
close it is outside this revision's frame: a larger outline, fewer compare
points of the sum, or the sum moved out of the band.
