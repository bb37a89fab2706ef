Floorplan
=========

The block is a rectangle 1.3 times as wide as it is tall. Its ten SRAM macros
(``sky130_sram_2kbyte_1rw1r_32x512_8``, 683.10 x 416.54 um) take about 60% of
the core, so they set the floorplan. Three stand in a row below a strip of
cell rows along the north edge, three in a row against the south edge, and
four in a 2 x 2 block at the east end of the band between the rows. The strip
holds the register block behind the attitude and AXI pins, and the standard
cells fill the band and the channels. The floorplan script
(``flow/floorplan.tcl``) derives every position from the outline and finds each
macro and the register block by query, and its numbers come from
``flow/settings.tcl``.

The figures below come from these runs of the flow, all on the RTL at
``WINDOW_DEPTH`` 32:

==================  ===========================================================
Run                 What it is
==================  ===========================================================
place-strip         ``make synth place check-floorplan picture``, outline sized
                    from the synthesized area (803,368 um\ :sup:`2`)
strip-trial         the same netlist placed with placement seeds 1 and 2, with
                    the strip as derived and with the strip cut to one edge
                    channel
fence-trial         the netlist of 802,844 um\ :sup:`2` placed with seeds 1 and
                    2, without a fence, with a fence round the whole register
                    block, and with one that leaves the threshold banks out
halo-trial          the netlist of 805,192 um\ :sup:`2`, seed 1, with a register
                    fence, legalized with soft and with hard macro halos
==================  ===========================================================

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

For the netlist of run place-strip:

================================  ==========================
Quantity                          Value
================================  ==========================
Standard-cell area                803,368 um\ :sup:`2`
Die                               2517.63 x 1936.64 um
Core                              2497.34 x 1914.88 um
Placeable area                    1,507,830 um\ :sup:`2`
Utilization                       53.3%
================================  ==========================

The group-energy revision adds about 8% of logic in the same outline, which is
about 57.5% by the same definition. The outline is frozen at RTL freeze by
writing the base netlist's cell area into ``frozen_cell_area`` in
``flow/settings.tcl``. Until then you can size the core for another area with
``make floorplan FLOORPLAN_CELL_AREA=...``, which the floorplan check will then
hold against the netlist.

North strip
-----------

The 129 attitude and AXI pins must lie on the north edge, and the keep-out
takes the east 300 um of it. With the north row one edge channel below the
north edge, as first planned, the pins would have only the edge between the
row's halo and the keep-out, which is the corridor beside the keep-out less
the halo: 42.0 um for this netlist, against 119 um at one pin each
0.92 um. So the row stands lower, below a strip of cell rows ``S`` high that
runs along the north edge from the west edge to the keep-out. The pins spread
over the north edge from the middle of the row's second macro to the
keep-out, 1112 um for 129 pins, at a pitch of 8.28 um, and the
register block stands in the strip behind them.

The register block is the AXI slave with its reset synchronizer, the read
path and the 36 drop and pass counters. The netlist is flat, so only its
registers and clock gates keep the names ``u_regs.*`` and
``u_axi_reset_sync.*``. The script adds every cell whose inputs all come from
the block, from an AXI port, from a static test control or from a reset, and
then drops the cells that drive nothing in the block. The threshold banks
(``u_neighbour_min``, ``u_hit_mult``, ``u_jitter_frac``) are left out, because
the lanes' multipliers read them in the same cycle, so they stand with the
lanes. Each flip-flop is counted at the size of the scan flop that placement
swaps in.

The strip holds the block at the core's density ``u`` (0.53). Over the three
macros the strip loses the 15 um halo along the row, ``L_h`` long from the
west end of the first halo to the east end of the last:

.. math::

   S = \frac{A_r / u + 15\ \mathrm{um} \cdot L_h}{L_s}

``L_s`` is the length of the strip from the west core edge to the keep-out.
``S`` is rounded up to whole rows and is at least one edge channel, so that the
tied port-1 pins on the row's top edge face a channel. Placing the row's port-0
edge on a row boundary then adds up to one row more.

==========================================  =================================
Quantity (run place-strip)                  Value
==========================================  =================================
Register block ``A_r``                      79,585 um\ :sup:`2`, 7,690 cells
Strip length ``L_s``                        2197.34 um
Halo length ``L_h``                         2140.02 um
``S`` from the formula                      82.95 um
``S`` in whole rows, row snapped            86.66 um
==========================================  =================================

Band and corridor
-----------------

The strip comes out of the band between the rows, which must still hold the
east block: two macro heights, the 60 um write channel and two outer channels
of at least 30 um. The north row's east end must also stand at least a channel
from the keep-out, because signals between the strip and the band pass there
and the tied ``csb1`` of the row's east macro faces it.

==========================================  ==========================
Quantity (run place-strip)                  Value
==========================================  ==========================
Band between the rows                       962.88 um
East block with its channels                953.08 um
Slack                                       9.80 um
Outer channels after row snapping           32.64 um each
Corridor beside the keep-out                56.96 um
==========================================  ==========================

The script stops with a message when the band cannot hold the east block, or
when the corridor is under 30 um. Both limits fall with the cell area, because
the register block keeps its size while the outline shrinks. With this
register block the band limit binds first:

=========================  ==============  ========  ================
Cell area (um\ :sup:`2`)   Outer channels  Corridor  Floorplan
=========================  ==============  ========  ================
803,368                    32.6 um         57.0 um   holds
795,000                    32.6 um         53.3 um   holds
786,000                    29.9 um         49.6 um   stops (band)
760,000                    24.5 um         35.8 um   stops (band)
700,000                    13.6 um         7.3 um    stops (corridor)
=========================  ==============  ========  ================

The outer channels take whole rows, because the macro edges beside them lie on
the row grid, so the band must give 32.64 um to each of them. So the present
plan holds only down to about 790,000 um\ :sup:`2`. At
700,000 um\ :sup:`2`, which a ``WINDOW_DEPTH`` near the size target would give,
the north row's east end comes within 7.3 um of the keep-out, and no strip
height mends that.

The strip costs the router. The outer channels of the east block fall from
59.8 um to 32.6 um, and both of them carry two facing rows of port-0 pins with
their drivers. On the same netlist (run strip-trial):

===================================  =================  =================
Strip                                Overflow, seed 1   Overflow, seed 2
===================================  =================  =================
``S`` as derived (86.66 um)          98,781 (54.7%)     58,737 (30.8%)
One edge channel (32.26 um)          81,199 (45.6%)     11,075 (17.7%)
===================================  =================  =================

The overflow is in tracks after global routing, with the share of the die that
asks for more than detailed routing can fill in brackets. The worst setup
slack of the core clock's data paths, without those from the resets and
``scan_en``, was -3.20 and -3.76 ns with the derived strip, against -2.03 and
-1.75 ns with the thin one.

Signals through the channels
----------------------------

The macros block met1 to met4, so every signal between the strip and the band
passes one of four vertical passages: the edge channel west of the row, the two
30.36 um channels between the row's macros, and the corridor beside the
keep-out. By connection 152 signals join the register block and the attitude
port to the rest: 36 counted pulses, the 29 attitude signals, the 31 threshold
bits and the write path of the thresholds. In the placed design of run
place-strip, 214 nets have pins both above and below the row.

=========================  ==========  ===============================
Passage                    Width (um)  Vertical tracks (met2 and met4)
=========================  ==========  ===============================
West edge channel          30.36       99
Channel, macros 1 and 2    30.36       99
Channel, macros 2 and 3    30.36       99
Corridor                   56.96       184
All                                    481
=========================  ==========  ===============================

A passage of width ``w`` has ``w / 0.46`` met2 and ``w / 0.92`` met4 tracks.
A met4 strap, 1.6 um wide, stands every 55 um and takes at most two tracks
from a channel, and the macros' own west-edge pins take about ten tracks in
each. The crossing nets need under half of the tracks.

Register fence
--------------

The script can fence the register block into the strip and the corridor
(``register_fence`` in ``flow/settings.tcl``), and then no other cell may enter
them. The fence is off, because it cost the router more than it saved on
timing (run fence-trial):

============================  ==================  ===============  ==================
Variant                       Overflow            Worst core path  Failing endpoints
============================  ==================  ===============  ==================
No fence                      39,101 / 45,512     -1.91 / -2.35    211 / 289
Fence, whole block            59,894 / 42,330     -2.47 / -1.48    183 / 220
Fence, threshold banks apart  57,070 / 41,904     -1.23 / -1.83    207 / 235
============================  ==================  ===============  ==================

The figures are for seeds 1 and 2. The core paths are the setup paths of
``core_clk`` at placement, before timing repair, without those from the resets
and ``scan_en``. With the fence the band must take the cells that the strip's
spare room holds without it. With a fence round the whole block the threshold
banks sat in the strip, and their paths into the lanes' multipliers were the
worst of the design. The placer's own buffers on nets that leave the fence
are pushed out of it, so a net from a register in the strip can run several
hundred microns before its first buffer. Without the fence, 958 of the
block's 1,392 registers are placed in the strip (run place-strip), and the
rest of the strip takes lane logic.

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

The lane-1 and lane-2 pairs face each other across the outer channels of the
east block, where their queue logic sits. The output buffer writes on port 0
across the middle channel, which is open to the merge in the west, and reads on
port 1 into the outer channels, next to the output pins.

The rows and the block are placed as follows, with every channel rounded up to
whole sites:

* The west ends of both rows stand one edge channel (30.36 um) from the west
  edge, and the macros of a row are 30.36 um apart.
* The north row stands ``S`` below the north edge and the south row at least
  30 um above the south edge. The queue macros' port 1 is tied off, and its
  pins on those edges face the strip or the edge channel.
* The east block stands 30.36 um from the east edge, with 30.36 um between its
  columns.
* The band between the rows is split into an upper channel, two macro heights,
  a 60 um middle channel and a lower channel, and the outer channels take what
  is left in equal parts.
* Every port-0 edge lands on a row boundary, so that the first row beside its
  pins is whole. This moves each macro by less than one row.

Macro halos
-----------

Every macro has a 15 um placement halo. The halos are soft blockages: the
global placer keeps out of them, and the legalizer may move cells in. The
rows stop one row short of each macro's top and bottom edges, where a rail
would otherwise lie half under the macro and miss its straps. The channels
between the row's macros are 30.36 um wide, so two halos fill them.

In run place-strip the legalizer left 247 tie cells, 1,393 buffers and
inverters and 270 other cells in the halos. The tie cells serve the
tied port-1 pins, and most of the buffers are repeaters on nets through the
channels, which have no other room. A hard halo was tried with the taps and the
pin drivers fixed inside it, since the drivers must stand within a few microns
of their pins (run halo-trial). The legalizer refuses fixed cells under a hard
blockage, so the halos were hard for the legalizer alone:

=====================  ============  ==================  =========
Halo                   Overflow      Max displacement    WNS
=====================  ============  ==================  =========
Soft                   33,606        529 um              -5.98 ns
Hard for legalizing    48,821        925 um              -8.76 ns
=====================  ============  ==================  =========

The hard halos moved cells by up to 925 um, because the channels between the
macros have no room outside the halos, so the halos stay soft. ``make check-floorplan`` reports the number of cells in them.

SRAM pin drivers
----------------

The kit's view of the macro limits the slew at ``addr0``, ``addr1`` and
``wmask0`` to 0.04 ns. Its slews are measured from 10 to 90%, and those of the
cell library from 20 to 80%, so the timer scales a driver's slew by 4/3 at the
macro pin: 0.040 ns there is 0.030 ns at the driver. Each address, mask and
data input pin gets its own chain of a ``buf_12``, a ``clkinv_16`` and a
second ``clkinv_16``, fixed in the rows beside the pin before global
placement. The two inverters keep the polarity, and the buffer shields them
from a slow net upstream. Pins on tied nets have no driver. ``din0`` has no
limit in the kit's view, and it is driven the same way, as the plan asks.

The first chain, a ``buf_4``, a ``clkinv_8`` and a ``clkinv_16`` up to 10 um
from the pin, gave 0.0413 ns. The ``clkinv_8`` turned the buffer's 0.126 ns
into 0.083 ns on the 38 to 41 fF input of the ``clkinv_16``, and the
``clkinv_16`` gave 0.031 ns into the pin's 6.9 fF and 2.9 fF of wire. A
``clkinv_16`` is the only cell of the library that comes under 0.030 ns into
that load at the slow corner, and only from a sharp input, so its pre-driver is
now a second ``clkinv_16``. The last stage stands within 14 um of its pin,
centre to centre. It cannot stand closer, because every other row has a tap
cell near the pin.

================================  ===========  ===========
Worst slew at the pin (ss)        Before       After
================================  ===========  ===========
``addr0``, ``addr1``, ``wmask0``  0.0413 ns    0.0367 ns
``din0``                          0.0413 ns    0.0371 ns
================================  ===========  ===========

The figures are from the placement estimate at ss_100C_1v60. A ``clkinv_16``
moved right against the pin gave 0.036 ns in the same estimate, so little
more can be won.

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
``att_*``, ``axi_*``, ``s_axi_*``      north   from the middle of the north row's second macro
(129 ports)                                    to the keep-out
``clk``                                south   in the south-row channel nearest the middle
``rst_n``, ``test_mode``, ``scan_*``   south   east of the south row
(35 ports)
=====================================  ======  ===============================================

Each group is spread evenly over its span at a whole number of tracks. The
lanes need at least two tracks (1.36 um) a pin and the north group one pin
each 0.92 um, and the script stops when a span gives less.

Placed result
-------------

Run place-strip placed the design as follows. The timing is the placement
estimate at ss_100C_1v60, before the clock tree and before timing repair. The
worst paths run from ``rst_n`` to the registers' reset pins, under the 4.0 ns
bound of the constraints, through a reset net that has no tree yet.

==========================================  ==============================
Figure                                      Value
==========================================  ==============================
Cells placed, with scan flops and buffers   110,303 (1,032,425 um\ :sup:`2`)
Utilization at placement                    68.5%
Setup WNS / TNS, all paths                  -5.79 ns / -11,898 ns
Setup WNS, core clock data paths            -3.20 ns
Hold, worst before the clock tree           -0.73 ns
Global-route overflow, met1                 25,851 tracks
Global-route overflow, met2                 24,942 tracks
Global-route overflow, met3                 25,905 tracks
Global-route overflow, met4                 22,083 tracks
Share of the die over 100%                  54.7%
Layout picture                              ``build/flow/reports/placed.png``
==========================================  ==============================

The design does not route at this density. The tightest area lies at the
lower edge of the output buffer's lower macro, where its read pins face the
lower outer channel, just above the north-east corner of the south row.

Checks
------

``make check-floorplan`` reads the placed DEF and the synthesized netlist and
fails with one line for each of these violations:

* utilization by the definition above outside 52 to 54%,
* a cell, a signal wire or a supply wire in the keep-out,
* a pin off its edge or on a layer other than met2 and met3,
* a macro turned by 90 degrees, or closer than 30 um to another macro, to a
  core edge or to the keep-out,
* a signal wire on met5,
* once the chains are stitched, fewer than 16 complete scan chains.

It also reports the number of movable cells in the macro halos.
