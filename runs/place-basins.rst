place-basins
============

``make groute`` in scratch copies of the flow, each with one change to the
pins or the netlist, to see how far the placement of this outline moves on
small changes (design review K3) and why. The first set ran on the netlist of
the signed-off base (commit bb8e6ca), the second on the netlist with the
counters' new carries (the first form of run synth-draws). Each case was judged at
placement and after the clock tree at global route. None of the changes to
the placement plan below was kept.

Cases
-----

The pin moves are those of earlier runs: the lane pins placed from a start
on a met3 track, which moves each by up to half a track (run north-pins),
and ``lane3_data[47]`` alone one met3 track up (run place-stability). The
same placement also ran at 6 and 4 threads.

==============================================  ==========  ============  ==============
Netlist and pins                                Wire (um)   Placed        After the tree
                                                            overflow      (tracks)
==============================================  ==========  ============  ==============
base, nominal pins (8, 6 and 4 threads)         5,006,653   1             393
base, lane pins from a track start              5,125,454   675           3,383
base, ``lane3_data[47]`` one track up           5,088,535   1,784         5,292
new carries, nominal pins                       -           0             194
new carries, lane pins from a track start       -           0             287
new carries, ``lane3_data[47]`` one track up    -           9             4,191
new carries, same logic written with functions  -           880           6,487
==============================================  ==========  ============  ==============

The thread count changes nothing. A move of one pin by a track, or another
netlist of the same function, still changes the overflow after the tree by
a factor of 10 to 30.

Cause
-----

The runs part at the placer's first timing-driven step, whose repair adds
5.16% of area in the nominal case and 5.38% and 5.43% in the two moved cases.
From there the placement settles in one of a few arrangements of the band.
The mean position of the 36 counters tells them apart best:

==============================================  ==================  ==============
Case                                            Counters' centre    After the tree
                                                x, y (um)           (tracks)
==============================================  ==================  ==============
base, nominal                                   1,455, 1,832        393
new carries, lane pins from a track start       1,462, 1,853        287
new carries, nominal                            1,556, 1,821        194
base, lane pins from a track start              1,643, 1,788        3,383
base, ``lane3_data[47]`` one track up           1,659, 1,785        5,292
new carries, ``lane3_data[47]`` one track up    1,755, 1,781        4,191
new carries, written with functions             1,799, 1,776        6,487
==============================================  ==================  ==============

When the counters lie east of about 1,650 um, the overflow after the tree
gathers in the corridor beside the keep-out
(about 1,100 tracks in the 200 um by 300 um round it), in the north row's
first channel at 740 um, and at the south row's channel by the clock pin. The
congestion maps of the nominal and the moved-pin case of the base show the
same: the band's blocks take other places (the windows' centres move by up
to 400 um), and logic spreads into the channels beside the east block and
under the south row.

Fixes tried
-----------

1. The edge under the south row held to 10% while placing globally, so that
   the band's logic would not spill there. Placed overflow rose to 18,480,
   3,717 and 18,220 tracks on the three base cases (at 4 threads). The 1,300
   to 1,800 cells there relieve the band, which has no room for them.
2. The windows' registers held in regions at the nominal case's places
   (500 um by 400 um each). The placer gives a region's area to its own
   group and packed the rest to a density of 0.98: 208,374 and 214,564
   tracks placed.
3. The AXI read channel's pins moved from the east end of the north edge to
   just after the attitude pins, to draw the read multiplexer and the
   counters west. On the new carries' netlist, the overflow after the tree
   became 443, 442 and 1,250 tracks for the nominal, track-start and
   moved-pin cases, against 194, 287 and 4,191. The counters still went
   east (1,744 um) in the moved-pin case. The spread narrowed, but the
   nominal case doubled, and the timing of that floorplan was not looked
   at, so it was not kept.

Outcome
-------

K3 is not closed. The placement of this outline has at least two
arrangements, and a pin move of up to one track or a new draw of the netlist
can switch between them. The floorplan leaves too little room in the strip's
east part and the corridor for the arrangement with the counters in the
east. The signed-off layout rests on the arrangement that routes.

Not checked: other pins, placement seeds, and the timing of the moved-pin
cases past global route.
