trial-depth28
=============

``make place WINDOW_DEPTH=28`` on commit 86e171f, in a clean checkout, with
the flow and settings of run place-channels. The run asks whether a smaller
window brings the placed count nearer the planned 86,000 cells while the
floorplan still holds (the floorplan stops below about 750,000 um2 of cell
area, doc/floorplan.rst).

.. code-block:: text

   standard cells 82452
   flow: standard-cell area 772857 um2, core sized for 772857 um2
   flow: die 2503.49 x 1925.76 um, core 2483.08 x 1904.00 um, placeable 1453508 um2, utilization 53.2%
   Total          1752699        789160           45.03%             6 /  7 / 14466
   flow: placed setup WNS 0.344 ns, TNS 0.000 ns, hold worst -0.296 ns (func mode)

==============================  ================  ================
Figure                          place-channels    trial-depth28
==============================  ================  ================
WINDOW_DEPTH                    32                28
Synthesized cells               88,088            82,452
Synthesized cell area           823,694 um2       772,857 um2
Placed standard cells           100,050           96,262
Setup WNS, func, ss             +0.466 ns         +0.344 ns
Global-route overflow           1,149             14,466
Die over routing capacity       11.7%             23.6%
==============================  ================  ================

Four entries less save 3,788 placed cells, which still leaves the count 12%
over the planned figure, and the overflow grows twelvefold. The smaller
outline narrows the corridor beside the keep-out and the band, and the
tightest spot moves to the west edge beside the lane pins of lane 0, where
the router read (41.4, 1435.2) to (69.0, 1462.8) um at 350% of what detailed
routing can fill, with 23.6% of the die above 100%. The
depth stays at 32. Only global routing was run; no detailed routing was tried
at either depth.
