energy-place
============

``make energy-place`` on the group-energy revision (eco/energy patches on
the RTL of commit c6b43b7), with its floorplan read from the base's final
DEF of run north-pins: the same outline, pins, macros, rows and grid, and
every standard cell placed anew by the base's placement script.

========================================  ===========  ===========
Figure                                    Revision     Base
========================================  ===========  ===========
Synthesized cells                         96,856       89,687
Synthesized cell area (um2)               899,714      834,324
Utilization by the plan's definition      58.10%       53.88%
Register-block registers in the strip     801 of 1667  1,221 of 1,502
Nets between the strip and the band       498          71
Placed overflow (tracks)                  42,442       1
Share of the die over 100%                44.0%        20.4%
Placed setup WNS (layout mode)            +0.807 ns    +0.618 ns
========================================  ===========  ===========

.. code-block:: text

   Total          1827646       1070492           58.57%            10 / 11 / 42442
   tightest gcells (1062.6, 1421.4) to (1090.2, 1449.0) um at 461% of capacity, 44.0% of the die above 100%

The revision's adder trees stand in each lane's compare arrays in the band,
which the base already fills to the router's limit, and its energy counters
join the register block, of which only half now fits the strip. The tightest
area is the channel between the north row's first two macros, where the
strip's nets reach the band. An earlier placement on the base's placed DEF
with the pins as they stood before run north-pins gave 19,038 tracks.

The revision was not taken further: with this overflow the router would not
converge, and the outline is locked. Design review finding C3 (room for the
revision in the band) is thereby confirmed as open. A revision that fits
would need one of: a larger outline, fewer compare points of the sum, or the
sum moved out of the band; none was tried.

The revision's function was judged by
``signoff run signoff/fef_energy.toml --only bench,coverage`` on the patched
sources of commit 94e69e5: the twelve bench runs passed, among them
``+energy=examples`` on the flash run and ``+energy=traffic`` on the light run
with late AXI accesses, with the workload at 500 lane events and 1,000 output
records per 1,000 cycles; coverage was 99.5% of lines and 98.7% of branches.
Mutants were not run on the revision.
