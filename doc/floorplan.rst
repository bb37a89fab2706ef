Floorplan
=========

The block is a rectangle 1.3 times as wide as it is tall. Its ten SRAM macros
(``sky130_sram_2kbyte_1rw1r_32x512_8``, 683.10 x 416.54 um) take about 60% of
the core, so they set the floorplan. Three stand in a row against the north
edge, three in a row against the south edge, and four in a 2 x 2 block at the
east end of the band between the rows. The standard cells fill the band and the
channels. The floorplan script (``flow/floorplan.tcl``) derives every position
from the outline and finds each macro by its hierarchical name, and its numbers
come from ``flow/settings.tcl``.

Core size
---------

Utilization is the synthesized netlist's standard-cell area ``A`` over the
placeable area. The placeable area is the core less each macro with its 15 um
halo and less the 300 x 300 um keep-out:

.. math::

   P = W_c H_c - 10 \, (683.10 + 2 \cdot 15)(416.54 + 2 \cdot 15) - 300^2
     = W_c H_c - 3\,274\,277\ \mathrm{um^2}

The core is sized so that ``A / P`` is 0.53. The die adds a margin of one row
(10.88 um) at the bottom and top and 22 sites (10.12 um) at the sides, and its
width is 1.3 times its height. The height is solved from the core area, rounded
to whole rows of 2.72 um, and the core width is the largest whole number of
0.46 um sites that fits. The rounding moves utilization by less than 0.2 points.

For the planned 1.0 mm\ :sup:`2` of cell area:

================================  ====================
Quantity                          Value
================================  ====================
Placeable area                    1.887 mm\ :sup:`2`
Core area (target)                5.161 mm\ :sup:`2`
Die                               2613.10 x 2010.08 um
Core                              2592.56 x 1988.32 um
Rows x sites                      731 x 5636
Placeable area (rounded)          1.881 mm\ :sup:`2`
Utilization                       53.2%
================================  ====================

The group-energy revision adds about 8% of logic in the same outline, which is
57.4% by the same definition. The outline is frozen at RTL freeze by writing
the base netlist's cell area into ``frozen_cell_area`` in ``flow/settings.tcl``.
Until then you can size the core for another area with
``make floorplan FLOORPLAN_CELL_AREA=...``, which the floorplan check will then
hold against the netlist.

The script stops when the outline cannot hold the plan: when the band between
the rows leaves less than 30 um above and below the east block, or when the
north edge between the row and the keep-out gives the 129 attitude and AXI pins
less than 0.92 um each. The second limit binds first. Below about 0.96 mm\
:sup:`2` of cell area the north span is too short at two met2 tracks a pin. At
one track a pin (``pin_least_pitch`` of 0.46 um) it holds down to about 0.83
mm\ :sup:`2`, and below that the plan must change before the outline is
frozen.

Macros
------

The port-0 pins of the macro (``din0``, ``dout0``, ``wmask0``, ``addr0[1:0]``)
lie on its bottom edge in R0, with ``addr0[8:2]``, ``csb0``, ``web0`` and
``clk0`` low on its west edge. The port-1 pins lie on the top edge
(``dout1``, ``addr1[1:0]``, ``clk1``), low on the east edge (``addr1[6:2]``)
and at the east end of the bottom edge (``addr1[8:7]``), with ``csb1`` high on
the east edge. Orientations are chosen so that each port-0 edge faces the logic
that uses it, and only R0 and MX are used, so the macros' met4 supply pins stay
vertical.

=========================  ===========  ======  =====================================
Instance (by name)         Place        Orient  Port-0 edge faces
=========================  ===========  ======  =====================================
lane 0 ``u_sram_lo``       north row 1  R0      band (south)
lane 0 ``u_sram_hi``       north row 2  R0      band (south)
lane 1 ``u_sram_lo``       north row 3  R0      upper east channel (south)
lane 3 ``u_sram_lo``       south row 1  MX      band (north)
lane 3 ``u_sram_hi``       south row 2  MX      band (north)
lane 2 ``u_sram_lo``       south row 3  MX      lower east channel (north)
lane 1 ``u_sram_hi``       block, NW    MX      upper east channel (north)
lane 2 ``u_sram_hi``       block, SW    R0      lower east channel (south)
output ``u_sram_lo``       block, NE    R0      middle channel (south)
output ``u_sram_hi``       block, SE    MX      middle channel (north)
=========================  ===========  ======  =====================================

The lane-1 and lane-2 pairs face each other across the upper and lower channels
of the east block, where their queue logic sits. The output buffer writes on
port 0 across the middle channel, which is open to the merge in the west, and
reads on port 1 into the upper and lower channels, next to the output pins.

The rows and the block are placed as follows, with every channel rounded up to
whole sites:

* The west ends of both rows stand one edge channel (30.36 um) from the west
  edge, and the macros of a row are 30.36 um apart.
* Each row stands at least 30 um from its core edge. The queue macros' port 1
  is tied off, and its pins on that edge need the channel.
* The east block stands 30.36 um from the east edge, with 30.36 um between its
  columns.
* The band between the rows is split into an upper channel, two macro heights,
  a 60 um middle channel and a lower channel; the upper and lower channels
  take what is left in equal parts (about 99 um for the planned area).
* Every port-0 edge lands on a row boundary, so that the first row beside its
  pins is whole. This moves each macro by less than one row away from the
  nearest channel limit.

Every macro has a 15 um placement halo, drawn as a soft blockage because the
taps and the SRAM pin drivers stand fixed inside it. The rows stop one row
short of each macro's top and bottom edges, where a rail would otherwise lie
half under the macro and miss its straps.

SRAM pin drivers
----------------

The kit limits the slew at the address and mask pins to 0.04 ns at every
corner. Each address, mask and data input pin gets its own chain of a
``buf_4``, a ``clkinv_8`` and a ``clkinv_16``, fixed in the rows beside the pin
before global placement. The ``clkinv_16`` lies within 10 um of the pin, and
the buffer shields the inverters from a slow net upstream. The two inverters
keep the polarity. Pins on tied nets have no driver.

Keep-out
--------

The keep-out is the 300 x 300 um square at the north-east corner of the core,
extended to the die edge. It has no rows, a hard placement blockage and a
routing blockage on met1 to met5, so no cell, signal wire or supply strap
enters it.

Pins
----

Signal pins lie on met2 on the north and south edges and on met3 on the west
and east edges, on routing tracks.

=====================================  ======  ===============================================
Ports                                  Edge    Span
=====================================  ======  ===============================================
``lane0_*`` to ``lane3_*`` (616)       west    between the rows, lane 0 northmost, each lane
                                               ``valid``, ``ready``, then data bit 0 down to 151
``out_*`` (66)                         east    beside the output buffer, ``out_data[31:0]``
                                               above and ``out_data[63:32]`` below
                                               ``out_valid`` and ``out_ready``
``att_*``, ``axi_*``, ``s_axi_*``      north   between the north row's halo and the keep-out
(129)
``clk``                                south   in the south-row channel nearest the middle
``rst_n``, ``test_mode``, ``scan_*``   south   east of the south row
(35)
=====================================  ======  ===============================================

Each group is spread evenly over its span at a whole number of tracks, two
tracks (1.36 um) for the lanes and 0.92 um for the north group.

Checks
------

``make check-floorplan`` reads the placed DEF and the synthesized netlist and
fails with one line for each of these violations:

* utilization by the definition above outside 52 to 54%,
* a cell, a signal wire or a supply wire in the keep-out,
* a pin off its edge or on a layer other than met2 and met3,
* a macro turned by 90 degrees, or closer than 30 um to another macro or to a
  core edge,
* a signal wire on met5,
* once the chains are stitched, fewer than 16 complete scan chains.
