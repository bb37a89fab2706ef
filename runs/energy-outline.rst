energy-outline
==============

The group-energy revision's RTL (the base's RTL of commit 0c4de17 with
``eco/energy/rtl.patch`` applied) through the base's own flow, in a scratch
clone, with the outline sized for the revision's synthesized area
(``FLOORPLAN_CELL_AREA=899714``) in place of the frozen 823,818 um\ :sup:`2`.
The run was to find how far the revision is from fitting, since design
review finding C3 and runs energy-place and energy-attempts showed only
that it does not fit the frozen outline. The outline is locked, so nothing
of this run changes the revision's layout. It ran at 8 threads.

The floorplan script derived everything from the one figure, as it does for
the base:

.. code-block:: text

   flow: standard-cell area 899714 um2, core sized for 899714 um2
   flow: die 2563.60 x 1972.00 um, core 2543.34 x 1950.24 um, placeable 1685847 um2, utilization 53.4%
   flow: register block 9476 cells, 95906 um2 with scan flops, 144 signals to the rest
   flow: north strip 102.98 um, corridor 102.96 um, band 981.92 um for 953.08 um of east block, channels 43.52 and 43.52 um

The die is 35.36 um wider and 27.20 um taller than the frozen one,
5,055,419 um\ :sup:`2` against 4,916,921 (+2.8%), and the placeable area is
8.9% larger. The north strip gains a row of height (102.98 um against
73.06 um), so the revision's larger register block fits it.

=====================================  ===================  ==================  ==================
Figure                                 Base, frozen         Revision, frozen    Revision, this
                                       outline              outline             outline
                                       (signoff-rounds)     (energy-place,
                                                            signoff-closure)
=====================================  ===================  ==================  ==================
Utilization (plan's definition)        53.88%               58.10%              53.4%
Placed overflow (tracks)               1                    42,442              114
After the tree (tracks)                393                  53,869 / 52,212     1,176
Setup at global route, ss              -0.946 ns            -3.576 ns           -0.816 ns
Router violations after routing        0                    280,950             44
Routed setup (flow's extraction, ss)   -0.289 ns            -                   -0.881 ns
Routed hold                            +0.100 ns            -                   -0.079 ns
Vias                                   1,238,267            -                   1,318,384
=====================================  ===================  ==================  ==================

The tightest area after the tree was the 30 um channel between the west core
edge and lane 0's queue macro (200% of what detailed routing can fill), the
same place that stopped the engineering change of run carry-form-eco.

Detailed routing
----------------

The first route ended at 74 violations. After each of the three antenna
rounds (929, 18 and 14 nets over the ratio) the router ended at 45, and
after the routed repair at 44. Of the last 44,
35 are met3 spacing faults between lane pins one track apart on the west
edge: the pin placement rounds some neighbouring pins to adjacent tracks
when the first pin falls half way between two tracks. The engineering change
moves such pins (on the base it moves 45), and here it moved 56. The other 9
lie at the north-west corner of ``u_lane2.u_queue.u_sram_hi`` (1,098 to
1,126 um, 459 to 502 um), and one at the north row's first channel (726,
1,441 um). Routing took 40 minutes, against 16 for the base, most of it in
the antenna rounds.

The routed setup of -0.881 ns is on the class that the engineering change's
clock-gate rule mends on the base: the register block's reset copy into the
counters' clock-gate enables, with the gates clocked 2.1 ns before the
reset register. The first miss of another kind is lane 0's jitter
arithmetic at -0.308 ns.

The engineering change moved the 56 crowded pins, buffered two inputs and
192 far SRAM inputs, as it does on the base, and started its antenna rounds
(17, 14 and 14 nets over the ratio). Its incremental route
after the third round went from 7 violations to 23 and 21 over 35 minutes,
against about 5 minutes for the base's whole change, and the run was
stopped there, before the change's setup rounds. So the routed layout with
its 9 violations away from the pins is the best this run reached.

Outcome
-------

The revision needs no new floorplan idea to place and route: with 2.8% more
die area, derived by the base's floorplan script from its own synthesized
area, its overflow after the tree is 1,176 tracks against 53,869, and its
routes come within a few dozen violations of closing. The frozen outline,
sized for the base at 53%, leaves the revision at 58.1%, which the band does
not hold. This was one run. Its timing was not closed, sign-off was not
run on it, and the pin-placement rounding that it exposed was left to the
engineering change, as on the base, because a change of the floorplan's pins
would move the signed-off base's placement (design review K3).
