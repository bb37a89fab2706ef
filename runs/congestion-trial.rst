congestion-trial
================

Floorplan and placement variants, each run from the floorplan (or from the
power grid where only placement changed) through global routing, on the
netlist of place-repair (810,363 um\ :sup:`2`) and then on a later one
(822,740 um\ :sup:`2`). The variants were built in copies of ``flow/`` and
judged at global route, most over several placement seeds.

Diagnosis
---------

The router's congestion report lists each crowded gcell with its nets. Sorted
by region, the overflow of place-repair lay over the macros, where the router
has no tracks, and in the east block's channels (the report's 20,000 worst
gcells, 35,875 of the 39,384 tracks):

================================  =========  =========
Region (place-repair)             H tracks   V tracks
================================  =========  =========
Over the macros                   8,900      20,810
East block's channels             2,935      295
Corridor and north-row channels   95         1,264
East edge channel                 0          1,428
Band west of the east block       0          29
================================  =========  =========

The cells of the flat netlist were assigned to units from the names of the
registers they connect to. The window of lane 1 (111,000 um\ :sup:`2`) stood
in the free corner east of the south row, and lane logic (33,000 um\ :sup:`2`)
and part of the window of lane 0 stood in the strip above the north row. Their
nets to the band crossed the output buffer's lower macro, the south row and the
north row.

Variants
--------

Overflow is in tracks, measured with the router kept to the tracks where a
list of seeds is given, and in the router's default mode, which may route the
upper layers off their tracks, where one figure is given.

=====================================================  ==================================
Variant (810,363 um2)                                  Overflow
=====================================================  ==================================
place-repair: south row west, strip at 0.53,           39,384
density 0.60
South row at the east end                              14,123
Then strip of one edge channel (32.64 um)              7,349; 14,051 / 12,744 / 16,636
Or strip at 0.70 (67.62 um)                            6,574; 12,107 / 11,688 / 16,740
Strip at 0.70, register fence in strip and corridor    42,018
Strip at 0.70, placement without timing                27,268
Strip at 0.70, lane pins also along the corner         13,146; 19,587
Strip at 0.70, density 0.72                            38,899
Strip at 0.70, density 0.80                            1,571 / 2,463 / 43,337 /
                                                       10,058 / 2,519
Strip at 0.70, density 0.88                            19,630
Density 0.80, fence also round the pocket below        13,887 / 23,360 / 13,398
the keep-out
Density 0.80, east channels at 40%                     3,547 / 3,106 / 2,305 (seeds 1, 3, 4)
The same with the strip at 0.53                        4,322 / 24,675 / 23,419
The same with the pocket below the keep-out at 30%     11,935 / 25,348 / 33,296
=====================================================  ==================================

=====================================================  ==================================
Variant (822,740 um2)                                  Overflow, kept to tracks
=====================================================  ==================================
Density 0.80, east channels at 40%                     1,816 / 4,910 / 10,626
Then strip west of the north pins at 20%               2,278 / 120 / 1,732 / 1,166 / 1,601
=====================================================  ==================================

The bad seeds each had a unit in the wrong place: the register block partly in
the band (24,000 um\ :sup:`2`), or lane 0 and matcher logic in the strip and
the east block's middle channel. The channel limits and the limit on the strip
west of the north pins keep the placer from that, and with both five seeds
stayed under 2,300 tracks. They became the flow's settings in place-channels.
A lower price of area for speed (``set_opt_config -area_per_period 0.3``) left
the 18,700 repair buffers of timing-driven placement as they were and gave
7,029 tracks against 6,574.

What was not checked
--------------------

Each variant was judged by overflow and the router's share of the die over
what detailed routing fills. None was routed in detail. Narrower or softer
macro halos and a narrower middle channel were not tried, because they change
the plan's figures. Settings were not swept beyond the values in the tables.
