Floorplan
=========

The block is a rectangle 1.3 times as wide as it is tall. Its ten SRAM macros
(``sky130_sram_2kbyte_1rw1r_32x512_8``, 683.10 x 416.54 um) take about 60% of
the core, so they set the floorplan. Three stand in a row below a strip of
cell rows along the north edge, three in a row against the south edge at its
east end, and four in a 2 x 2 block at the east end of the band between the
rows. The strip holds the register block behind the attitude and AXI pins. The
matcher fills the band west of the east block and the free corner south of
it, and the other cells fill the channels. The floorplan script
(``flow/floorplan.tcl``) derives every position from the outline and finds each
macro and the register block by query, and its numbers come from
``flow/settings.tcl``.

The figures below come from these runs of the flow. Each run that decided
something has a record in ``runs/``.

==================  ===========================================================
Run                 What it is
==================  ===========================================================
place-strip         the first placement, with the south row at the west end and
                    a strip sized at the synthesized density, before timing
                    repair (803,368 um\ :sup:`2`)
place-repair        the same floorplan with the reset and scan-enable trees,
                    setup repair and drivers only on the limited SRAM pins
                    (810,363 um\ :sup:`2`)
congestion-trial    floorplan and placement variants on the netlist of
                    place-repair and on one of 822,740 um\ :sup:`2`, each
                    judged at global route with up to five placement seeds
place-channels      ``make synth place check-floorplan picture`` on the RTL of
                    commit 624a953 (823,694 um\ :sup:`2`)
halo-trial          the netlist of 805,192 um\ :sup:`2`, seed 1, with a register
                    fence, legalized with soft and with hard macro halos
strip-density       ``make place`` on the netlist of commit c6b43b7
                    (834,324 um\ :sup:`2`) with the strip sized at densities
                    of 0.70, 0.60 and 0.50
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

For the netlist of run place-channels:

================================  ==========================
Quantity                          Value
================================  ==========================
Standard-cell area                823,694 um\ :sup:`2`
Die                               2528.24 x 1944.80 um
Core                              2507.92 x 1923.04 um
Placeable area                    1,548,554 um\ :sup:`2`
Utilization                       53.2%
================================  ==========================

The group-energy revision adds about 8% of logic in the same outline, which is
about 57.5% by the same definition. The outline is frozen at RTL freeze by
writing the base netlist's cell area into ``frozen_cell_area`` in
``flow/settings.tcl`` (823,818 um\ :sup:`2`). Until then you can size the core
for another area with ``make floorplan FLOORPLAN_CELL_AREA=...``, which the
floorplan check will then hold against the netlist.

The RTL changed after the freeze for timing closure (commits ff78a20 and
c6b43b7), and the netlist grew to 834,324 um\ :sup:`2`. The floorplan stage
still sizes the same outline from the frozen area and reports 53.9% for that
netlist. doc/sizing.rst gives the deviation.

North strip
-----------

The 129 attitude and AXI pins must lie on the north edge, and the keep-out
takes the east 300 um of it. With the north row one edge channel below the
north edge, the pins would have only the corridor between the row and the
keep-out, less its halo, 52.5 um in this outline, against 119 um at one pin
each 0.92 um. So the row
stands lower, below a strip of cell rows ``S`` high that runs along the north
edge from the west edge to the keep-out. The pins spread over the north edge
from the middle of the row's first macro to the keep-out, 1836 um for 129
pins, and the register block stands in the strip behind them. With the pins
starting at the middle of the second macro (1123 um), the block crowded the
strip's east end and the pocket below the keep-out, and the nets between the
two overflowed the corridor (run north-pins).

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

The strip holds the block at a density ``d`` of 0.50 (``strip_density``).
Over the three macros the strip loses the 15 um halo along the row, ``L_h``
long from the west end of the first halo to the east end of the last:

.. math::

   S = \frac{A_r / d + 15\ \mathrm{um} \cdot L_h}{L_s}

``L_s`` is the length of the strip from the west core edge to the keep-out.
``S`` is rounded up to whole rows and is at least one edge channel, so that the
tied port-1 pins on the row's top edge face a channel. Placing the north row
with its port-0 edge on a row boundary then adds up to one row more.

The floorplan stage reports the block's cells, its area with scan flops and
its signals to the rest. For the netlist of commit c6b43b7 with the settings
of commit e50d643:

==========================================  =================================
Quantity                                    Value
==========================================  =================================
Register block ``A_r``                      86,204 um\ :sup:`2`, 8,546 cells
Density ``d``                               0.50
Strip length ``L_s``                        2207.92 um
Halo length ``L_h``                         2140.02 um
``S`` from the formula                      92.62 um
``S`` in whole rows                         95.20 um
``S`` with the north row snapped            97.54 um
==========================================  =================================

The density of 0.50 comes from run strip-density, in which each step of room
behind the pins lowered the placed overflow. At 0.70, the density used until
the counters' byte carries grew the block from 75,233 to
86,204 um\ :sup:`2`, the strip came to 73.06 um and the placer put the block
into the corridor and the band, with 5,042 tracks of overflow. At
0.60 the overflow was 3,625 tracks, and at 0.50 it was 943, with 784 of the
block's 1,502 registers behind the pins. Other logic stays out of the roomier
strip because of the limit on the strip west of the pins (see Placement).

Band and corridor
-----------------

The strip comes out of the band between the rows, which must still hold the
east block: two macro heights, the 60 um write channel and two outer channels
of at least 30 um. The north row's east end must also stand at least a channel
from the keep-out, because signals between the strip and the band pass there
and the tied ``csb1`` of the row's east macro faces it.

The floorplan stage gives these figures for the present netlist, and run
strip-density placed the same floorplan:

==========================================  ==========================
Quantity                                    Value
==========================================  ==========================
Band between the rows                       960.16 um
East block with its channels                953.08 um
Slack                                       7.08 um
Outer channels after row snapping           32.64 um each (34.98 um
                                            beside the output buffer)
Middle channel, west and east column        61.80 and 57.12 um
Corridor beside the keep-out                67.54 um
==========================================  ==========================

With the strip at 0.70 the band was 990.08 um and the outer channels
46.24 um (run place-channels).

The script stops with a message when the corridor is under 30 um, or when
the band cannot hold the east block. Both margins shrink with the cell area
that sizes the outline, while the register block and so the strip keep their
size. The table applies the script's formulas to a register block of
86,204 um\ :sup:`2` at 0.50. It is computed from the formulas, not by a run of
the flow.

=========================  ==============  ========  ================
Cell area (um\ :sup:`2`)   Outer channels  Corridor  Floorplan
=========================  ==============  ========  ================
823,818 (frozen)           32.6 um         67.5 um   holds
820,000                    32.6 um         67.5 um   holds
815,000                    29.9 um         63.9 um   stops (band)
800,000                    27.2 um         57.0 um   stops (band)
760,000                    19.0 um         35.8 um   stops (band)
740,000                                    24.8 um   stops (corridor)
=========================  ==============  ========  ================

So the present plan holds down to a sizing area of about 819,800 um\ :sup:`2`,
one row of core height below the frozen outline, and the band now binds first. With the strip
at 0.70 and the smaller block, the corridor bound first, at about
750,000 um\ :sup:`2`. A larger register block takes the band's slack in the
same way, because every row of strip is a row taken from the band. In the
frozen outline a block above about 89,050 um\ :sup:`2` adds a row to the strip
and leaves 29.92 um outer channels, so the floorplan stops.

South row
---------

The south row stands at the east end of the south edge, in line with the east
block's columns, so that its east macro is one edge channel from the east core
edge. The core is about 340 um wider than the row with its channels, and that
free corner, about 350 x 450 um with the south edge channel, now lies at the
west end, beside the band, where the matcher and lane 3 continue into it. With the row at the west
end, as first planned, the corner lay behind the east block and the south row,
and the placer filled it with the window of lane 1 (111,000 um\ :sup:`2`),
whose nets then crossed the output buffer's lower macro and the south row. On
the netlist of place-repair the move cut the global-route overflow from 39,384
to 14,123 tracks (run congestion-trial).

Signals through the channels
----------------------------

The macros block met1 to met4, so every signal between the strip and the band
passes one of four vertical passages: the edge channel west of the row, the two
30.36 um channels between the row's macros, and the corridor beside the
keep-out. By connection 121 signals join the register block and the attitude
port to the rest (floorplan stage, netlist of commit c6b43b7). In the placed
design of run place-channels, 59 nets had pins both above and below the row.

=========================  ==========  ===============================
Passage                    Width (um)  Vertical tracks (met2 and met4)
=========================  ==========  ===============================
West edge channel          30.36       99
Channel, macros 1 and 2    30.36       99
Channel, macros 2 and 3    30.36       99
Corridor                   67.54       219
All                                    516
=========================  ==========  ===============================

A passage of width ``w`` has ``w / 0.46`` met2 and ``w / 0.92`` met4 tracks.
A met4 strap, 1.6 um wide, stands every 55 um and takes at most two tracks
from a channel, and the macros' own west-edge pins take about ten tracks in
each. The crossing nets need well under half of the tracks. The corridor also
carries the nets between the part of the register block in the strip and the
part in the pocket below the keep-out, and that is where the remaining
overflow lies (see Congestion).

Register block placement
------------------------

The placer is left free to split the register block between the strip and
the pocket below the keep-out. Every attempt to hold it somewhere cost more
than it gained. A fence round the strip and the corridor, with no other cell
allowed in, raised the overflow from 6,574 to 42,018 tracks, and one that also
took in the pocket gave 13,398 to 23,360 tracks over three seeds (run
congestion-trial). An inclusive region, which other cells may enter, over the
strip, the corridor and the pocket packed about 800 of the block's 1,393
registers into the strip and gave 4,374 tracks placed and 12,220 after the
clock tree, and with the strip part cut to the span of the north pins 5,713
and 12,600 (run route-corridor). A fenced strip spreads each counter's 32
flip-flops along its length, and the buffers of the reset and scan-enable
trees join no fence or region. The limit on the strip west of the pins and
the one on the corridor (see Placement) keep the other logic out, which is
what the fence was meant to do. Placement boxes or gathering for each of the 36
counters gave 19,570 to 87,766 tracks (run counter-placement), so the
counters' timing was fixed in the RTL instead, with registered carries
between their bytes.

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
lane 3 ``u_sram_hi``       south row 2  MX      lower east channel (north)
lane 2 ``u_sram_lo``       south row 3  MX      lower east channel (north)
lane 1 ``u_sram_hi``       block, NW    MX      upper east channel (north)
lane 2 ``u_sram_hi``       block, SW    R0      lower east channel (south)
output ``u_sram_lo``       block, NE    R0      middle channel (south)
output ``u_sram_hi``       block, SE    MX      middle channel (north)
=========================  ===========  ======  =====================================

The lane-1 pair faces each other across the upper outer channel of the east
block, where its queue logic sits. The lane-2 pair stands side by side along
the lower outer channel, and lane 3's second macro faces the same channel from
the south. The output buffer writes on port 0 across the middle channel, which
is open to the merge in the west, and reads on port 1 into the outer channels,
next to the output pins.

The rows and the block are placed as follows, with every channel rounded up to
whole sites:

* The north row's west end stands one edge channel (30.36 um) from the west
  edge, and the macros of a row are 30.36 um apart.
* The south row's east end stands one edge channel from the east edge, so its
  macros stand below the east block's two columns and one column further west.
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

In run place-channels the legalizer left 246 tie cells, 717 buffers and
inverters and 563 other cells in the halos. The tie cells serve the
tied port-1 pins, and most of the buffers are repeaters on nets through the
channels, which have no other room. A hard halo was tried with the taps and the
pin drivers fixed inside it, since the drivers must stand within a few microns
of their pins (run halo-trial, whose figures are recorded only here). The legalizer refuses fixed cells under a hard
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

The kit's Liberty view of the macro
(``sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib``) sets
``max_transition : 0.04`` in exactly three groups: ``bus(addr0)``,
``bus(wmask0)`` and ``bus(addr1)``. The groups of ``din0``, ``csb0``, ``web0``,
``clk0``, ``csb1`` and ``clk1`` set none, so these pins take the file's
``default_max_transition`` of 0.5 ns. The design review's fix for the 0.04 ns
limit is a dedicated strong driver at each pin that carries it, so only the
address and mask pins get one. The placement script reads the names of the
limited buses from the kit's view, and a pin gets a driver exactly when the
view limits it. Pins on tied nets carry no transition and get none. In run
place-channels that is 108 pins: ``addr0`` on all ten macros and ``addr1`` on
the two output-buffer macros. ``wmask0`` is tied on every macro and ``addr1`` on
the eight queue macros.

The view's slews are measured from 10 to 90%, and those of the cell library
from 20 to 80%, so the timer scales a driver's slew by 4/3 at the macro pin:
0.040 ns there is 0.030 ns at the driver. Each limited pin gets its own chain of
a ``buf_12``, a ``clkinv_16`` and a second ``clkinv_16``, fixed in the rows
beside the pin before global placement. The two inverters keep the polarity,
and the buffer shields them from a slow net upstream. A chain takes
80.1 um\ :sup:`2`, so the 108 chains take 8,650 um\ :sup:`2`. The 196 chains
that the data-input pins had before took 15,700 um\ :sup:`2` and 588 fixed
cells in the halos beside the port-0 pins.

The first chain, a ``buf_4``, a ``clkinv_8`` and a ``clkinv_16`` up to 10 um
from the pin, gave 0.0413 ns. The ``clkinv_8`` turned the buffer's 0.126 ns
into 0.083 ns on the 38 to 41 fF input of the ``clkinv_16``, and the
``clkinv_16`` gave 0.031 ns into the pin's 6.9 fF and 2.9 fF of wire. A
``clkinv_16`` is the only cell of the library that comes under 0.030 ns into
that load at the slow corner, and only from a sharp input, so its pre-driver is
a second ``clkinv_16``. The last stage stands within 14 um of its pin, centre
to centre. It cannot stand closer, because every other row has a tap cell near
the pin.

================================  ===========  ===========
Worst slew at the pin (ss)        First chain  Present chain
================================  ===========  ===========
``addr0``, ``addr1``, ``wmask0``  0.0413 ns    0.0368 ns
================================  ===========  ===========

The figures are from the placement estimate at ss_100C_1v60. A ``clkinv_16``
moved right against the pin gave 0.036 ns in the same estimate, so little
more can be won. The data inputs are driven by ordinary cells. In run
place-channels 21 of the macros' unlimited inputs (``din0``, ``csb0`` and
``web0``) read 0.50 to 0.60 ns in the same estimate. The timer holds them to the
constraints' 1.0 ns and does not apply the view's default of 0.5 ns, so repair
leaves them.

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
``att_*``, ``axi_*``, ``s_axi_*``      north   from the middle of the north row's first macro
(129 ports)                                    to the keep-out
``clk``                                south   in the south-row channel nearest the middle
``rst_n``, ``test_mode``, ``scan_*``   south   west of the south row
(35 ports)
=====================================  ======  ===============================================

Each group is spread evenly over its span at a whole number of tracks. The
lanes need at least two tracks (1.36 um) a pin and the north group one pin
each 0.92 um, and the script stops when a span gives less. Spreading the lane
pins down the west edge of the free corner as well moved lane logic next to the
north row and raised the overflow from 12,107 to 19,587 tracks (run
congestion-trial), so the lanes keep the band's edge.

Placement
---------

The placement script (``flow/place.tcl``) swaps every flip-flop for its scan
twin, fixes the SRAM pin drivers and the tie cells, places globally with timing,
builds the buffer trees, legalizes and repairs setup. Hold waits for the clock
tree. The flip-flops and clock gates start where they stood in the placement of
release 1.3's inputs (``flow/place_guide.txt``, written from that placed DEF by
``scripts/write_place_guide.py``), and the placer goes on from there with the
other cells put among them. A small change of the netlist then keeps the
arrangement of the band that routes (design review K3). A register that the
guide does not name starts among the others. These settings steer it:

=====================================  =======  ==========================================
Setting                                Value    Reason
=====================================  =======  ==========================================
Target density (``place_density``)     0.80     the band keeps its own logic
East block channels, while placing     40%      room for the queue and output logic only
(``channel_density``)
Strip west of the north pins, while    20%      no logic of its own there
placing (``strip_west_density``)
Corridor beside the keep-out, while    15%      its cells stood in a column whose nets
placing (``corridor_density``)                  overflowed its vertical tracks
Corridor's two ends, 60 um deep,       30%      the router's last violations lay where
while placing (``mouth_density``)               the strip and the pocket meet the corridor
Pocket below the keep-out, east of     20%      logic pushed there from the strip turns
the corridor, while placing                     back through the corridor
(``pocket_density``)
Fanout limit (constraints)             20       trees for the resets, ``scan_en`` and the
                                                clock-gate enables
=====================================  =======  ==========================================

The matcher takes about 680,000 um\ :sup:`2` of the placed cells. With the
lanes' tests and queues and the merge, about 900,000 um\ :sup:`2` belong in
the band west of the east block and the free corner, which have about
1,180,000 um\ :sup:`2` of rows. At a target density of 0.60 the placer spread
the matcher into every pocket behind the macros, in the strip, the east block's
channels and the south edge channel, and its nets crossed the macros. At 0.80
the band keeps it. The overflow over three seeds was 11,688 to 16,740 tracks at
0.60, and at 0.80 three of five seeds gave 1,571 to 2,519 while two still
spilled (10,058 and 43,337). The two density limits are partial placement
blockages that stand only while the global placer runs, because the taps and
pin drivers stand fixed under them. With them five seeds on the netlist of
822,740 um\ :sup:`2` gave 120 to 2,278 tracks.

The corridor limit came from the first detailed route, which stopped at 9,127
violations, 8,000 of them within 250 um of the corridor. The corridor's
overflowing gcells held 711 nets, and 245 of them had every pin inside the
corridor. With the limit the placed overflow fell from 2,182 to 122 tracks
and detailed routing converged to two violations (run route-corridor). The
limit on the corridor's two ends then took the placed overflow from 1,486 to
13 tracks, and detailed routing ended with one violation, which the
engineering change removed (run route-mouths).

Every switching port gets a ``buf_4`` at its pin after the global placement,
so that sign-off finds a buffer at each port, and the global placement itself
does not change. The global placement is sensitive to small changes of its
inputs. A one-track change of the west pins' rounding, with everything else
the same, gave 17,400 tracks of overflow where the flow before had 15, because
a lane's counters went to the band below the north row. So the rounding stays
as it was, and the 45 lane pins that it leaves one track from a neighbour are
moved one track after routing (see Routing). The runs that ended far from the others had a late
second repair pass or registers spread along late paths in the placer's log.
The placer now repairs once and spreads no registers, and the two pin cases
then differ by 0.2% in wire (run place-stability).

The fanout limit of 20 in the constraints makes repair build the trees. The
core reset from the synchronizer reaches about 3,300 reset pins and the
enables of the 460 clock gates across the die, and ``scan_en`` reaches all
16,065 scan flops (run signoff-closure) and the gates. After repair no data net has more than 20
loads. Case analysis holds ``test_mode``, and repair then leaves its net alone
although sign-off checks its slew, so the port gets a buffer and the case is
lifted while repairing.

Placed result
-------------

Run place-channels placed the design as follows. The timing is the placement
estimate at ss_100C_1v60 in func mode, with ideal clocks, 5% OCV and 0.3 ns of
setup uncertainty. ``make place`` writes one report for each group of paths to
``build/flow/reports/``:

====================================  ============================  ==========
Report                                Paths                         Worst (ns)
====================================  ============================  ==========
``placed_core_internal.rpt``          ``core_clk`` registers and    +0.473
                                      SRAMs to registers, SRAMs
                                      and clock gates (30)
``placed_core_to_axi.rpt``            core registers to AXI ones    +6.957
``placed_axi_to_core.rpt``            AXI registers to core ones    +0.466
``placed_inputs.rpt``                 data and AXI inputs           +0.904
``placed_outputs.rpt``                to every output               +2.827
``placed_recovery.rpt``               resets, recovery and the      +2.092
                                      reset bound
``placed_removal.rpt``                resets, removal               +0.653
``placed_hold.rpt``                   hold, every group             -0.269
====================================  ============================  ==========

==========================================  ==============================
Figure                                      Value
==========================================  ==============================
Cells placed, with scan flops and buffers   100,050 (993,463 um\ :sup:`2`)
Utilization at placement                    64.2%
Setup WNS / TNS, func                       +0.466 ns / 0
Hold, worst before the clock tree           -0.269 ns (10 endpoints)
Global-route overflow, met1                 30 tracks
Global-route overflow, met2                 575 tracks
Global-route overflow, met3                 41 tracks
Global-route overflow, met4                 503 tracks
Share of the die over what routing fills    11.7%
Layout picture                              ``build/flow/reports/placed.png``
Congestion estimate                         ``build/flow/reports/placed_congestion.png``
==========================================  ==============================

The ten hold misses are the core-to-AXI paths into the AXI domain's
synchronizers, which carry the 1.0 ns offset window of the clock pins as hold
uncertainty. The reset paths end well inside the 4.0 ns bound, because the
reset now has a tree.

Congestion
----------

The global router works on gcells of 6.9 um and keeps to the routing tracks.
Its capacity already leaves out the met1 rails (about a third of the met1
tracks), the met4 straps (7% of met4) and the vias under them (5% of met2 and
met3), and the macros and the keep-out. So no layer adjustment is set for the
straps, since it would count them twice. Without ``-keep_to_tracks`` the router
routes met3 and met4 between their tracks when it runs short, which adds 11%
and 50% to their capacity, and detailed routing has no such tracks. The earlier
figures of this document came from that mode.

=========================  ==============  ===============  ===========
Run                        Overflow        Die over fill    Mode
=========================  ==============  ===============  ===========
place-strip                98,781          54.7%            off tracks
place-repair               39,384          27.8%            off tracks
place-channels             7               7.1%             off tracks
place-channels             1,149           11.7%            on tracks
place-channels, 0.2 on     6,395           11.0%            on tracks
every layer
=========================  ==============  ===============  ===========

In place-strip and place-repair the overflow lay over the macros, where the
router has no tracks at all: nets between the band and cells that the placer
had put behind a macro crossed it. The placer had put the window of lane 1 in
the corner east of the south row, lane 0 and part of the window of lane 1 in
the strip, and matcher logic in the east block's channels and the south edge
channel. The fixes follow from that: the south row moved east so that the free
corner lies beside the band, the strip shrank to the register block, the band
was packed to 0.80, and the east channels and the strip west of the pins were
limited while placing.

What remains in place-channels lies in the corridor beside the keep-out and
over the east end of the north row's third macro (x 2000 to 2300 um, y 1600 to
1900 um), 750 tracks on met2 and met4 there. The register block stands partly
in the strip and partly in the pocket below the keep-out, and their nets, with
those of the north pins, all pass the 67.54 um corridor. Placement seeds 2 and
3 of the same flow gave 1,029 and 1,165 tracks. The corridor limit of
Placement took the cells out of the corridor and converged the detailed route
(run route-corridor).

Routing
-------

The clock trees, global routing, detailed routing, an engineering-change
stage and the final views follow placement, each a script in ``flow/``:

=================  ==============================================================
Stage              What it does
=================  ==============================================================
``cts.tcl``        builds both trees with the SRAM clock pins on the register
                   tree, adds delay cells at the earlier root until the two
                   trees' mean arrivals at the slow corner are within half a
                   cell's delay, reads the constraints again and repairs setup
                   and hold at ss and ff
``groute.tcl``     routes globally on met1 to met4, repairs antennas, setup and
                   hold on the global routes and routes the repaired cells
``route.tcl``      routes in detail, repairs antennas in up to three rounds,
                   repairs timing on extracted wires and fills the rows
``eco.tcl``        moves the lane pins that stand one track from a neighbour,
                   buffers ports and far SRAM inputs at their pins, repairs
                   antennas, setup, limits and hold on extracted wires, gives
                   clock gates whose inputs lack slack a later clock, sizes or
                   splits slow clock leaves, mends the antenna faults that
                   sign-off's abstract shows, and routes each change
``final.tcl``      writes the database, the DEF and the netlists for sign-off
=================  ==============================================================

The core's met4 straps stop one row short of every macro's top and bottom
edge. A strap that ended at the edge stood beside the met4 pin ``din0[21]`` of
a south-row macro, which the router could not reach without breaking met4
spacing. The floorplan's pin rounding left ``lane3_data[47]`` one met3 track
(0.68 um) from ``lane3_data[48]``, and sign-off's DRC found the pins 0.08 um
apart (m3.2). Changing the rounding moved the global placement far (see
Placement), so the engineering-change stage moves each of the 45 lane pins
that stand one track from a neighbour one track north after routing and
routes their nets again (doc/integration.rst).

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
