Sizing
======

The window depth ``WINDOW_DEPTH`` sets most of the block's size, because each
entry of the four windows feeds up to three compare arrays. The depth is 32.
The planned size is the synthesized netlist at that depth as it was frozen
with the RTL: 88,520 standard cells and 823,818 um\ :sup:`2` of cell area.
That area sizes the outline at 53% utilization (doc/floorplan.rst). The
layout adds clock trees, repair, port buffers and the SRAM pin drivers to
the netlist, so the placed count is larger and is reported by class. The
present netlist is 1.32% larger than the plan, which is a deviation (see
Deviation after RTL freeze).

The plan first aimed at about 86,000 placed standard cells (taps, fill and
decap excluded) and let the depth lie between 12 and 40. No depth that the
floorplan holds comes nearer that figure as placed, so the planned size was
corrected to the depth-32 netlist. The counts and the choice below give the
reason.

Counts
------

================ ================= ================ =============================
WINDOW_DEPTH      Matcher cells     Block cells      Source
================ ================= ================ =============================
12                30,931            about 57,700     matcher synthesized alone
24                47,508            about 74,300     matcher synthesized alone
32                61,767            88,534           first whole synthesis
32                                  88,088           synthesis of commit 624a953
32                                  88,520           synthesis at RTL freeze
                                                     (run route-pass11)
32                                  88,752           synthesis of commit ff78a20,
                                                     reset stage (run
                                                     place-stability)
32                                  89,687           synthesis of commit c6b43b7,
                                                     byte carries
32                                  90,713           synthesis of commit 54523df,
                                                     frame limit, built like
                                                     c6b43b7's netlist (run
                                                     signoff-limit)
32                                  90,751           synthesis of commit 88b9fec,
                                                     frame hold and the
                                                     counters' reset copies
                                                     (run signoff-hold)
40                73,067            99,059           trial synthesis of the block
================ ================= ================ =============================

The block figures at 12 and 24 add the other units (about 26,800 cells) to
the matcher's own synthesis and are estimates. One entry of depth costs about
1,500 cells. The RTL fixes at depth 32 moved the count by less than 500 until
the counters' byte carries, which took it 1,167 cells over the plan.

Choice
------

``WINDOW_DEPTH`` stays at 32. The outline is set so that the synthesized cell
area sits at 53% of the placeable area, so a smaller netlist gives a smaller
outline. With the north strip sized at a density of 0.70, the floorplan
stopped below about 750,000 um\ :sup:`2` of cell area, where the corridor
beside the keep-out got too narrow, which allowed a depth of 28 at the least.
Run trial-depth28 placed that depth beside run place-channels at depth 32:

============================  ================  ================
Figure                        depth 32          depth 28
============================  ================  ================
Placed standard cells         100,050           96,262
Global-route overflow         1,149 tracks      14,466 tracks
Setup WNS, func, ss           +0.466 ns         +0.344 ns
============================  ================  ================

The smallest depth that the floorplan holds still places 12% over 86,000 and
routes far worse, so depth 32 is the one to keep. The window's depth is also
what keeps dense flashes judged. The testbench shows 32 entries refusing
copies on dense flashes already (specification, "Refusal ranges"). With the
strip now sized at 0.50 for the larger register block, an outline sized for
less than about 819,800 um\ :sup:`2` no longer holds the east block
(doc/floorplan.rst).

Deviation after RTL freeze
--------------------------

The RTL's logic changed twice after the freeze to close timing, each time for a
setup miss that sign-off reported in the register block. The register block
took a registered copy of the core reset (commit ff78a20), and each counter
took registered carries between its bytes (commit c6b43b7). The outline
stays sized on the frozen 823,818 um\ :sup:`2` (``frozen_cell_area`` in
``flow/settings.tcl``), as the group-energy revision needs the same outline.
The synthesis summary of commit c6b43b7 gives these figures, with
utilization over the placeable 1,548,554 um\ :sup:`2` of that outline:

==============================  ====================  ====================  ======================
Figure                          Plan (RTL freeze)     Commit c6b43b7        Allowed by
                                                                            ``make check-cells``
==============================  ====================  ====================  ======================
Synthesized standard cells      88,520                89,687 (+1.32%)       within 1%
Synthesized cell area           823,818 um\ :sup:`2`  834,324 um\ :sup:`2`  no band of its own
                                                      (+1.28%)
Utilization                     53.20%                53.88%                53% within 0.5 points
==============================  ====================  ====================  ======================

The frame limit (commit 54523df) adds 1,026 cells and about 4,700 um\ :sup:`2`
to that netlist when synthesis builds its operators as that of commit
a1d8c93 did: 90,713 cells (+2.48%) and 54.18% by the floorplan check's count
in run signoff-limit, so both the cell count and the floorplan check's
utilization miss and stay listed. The hold of every port at the limit and a
reset copy for each lane's counters (commits 88b9fec and 4cf1cf1) add 38
cells and 2,437 um\ :sup:`2`: 90,751 cells (+2.52%) and 54.34% in run
signoff-hold.

The netlist with the reset copy had 823,353 um\ :sup:`2` (run
place-stability). The byte carries added 10,971 um\ :sup:`2` to it, and the
register block, measured with scan flops, grew by the same amount (run
strip-density). ``make check-cells`` therefore fails on both the cell count
and the utilization, and the miss stays listed. The check and its bands stay
as they are, so that the deviation stays visible.

Run synth-draws measured how much of the deviation is the byte carries. On
their own, the 36 counters' carries cost about 6,840 um\ :sup:`2` (0.44
points), and the rest of the 10,971 um\ :sup:`2` is the draw of synthesis.
Draws of one RTL at other seeds differ by up to 1.8% in area and 3.7% in
cell count, more than the check's bands. A form of the carries that loads
them from the loaded word gives 88,524 cells and 53.45%, which passes, but
its layout did not reach a closed engineering change in two runs (runs
synth-draws and carry-form-eco): setup stayed at -0.43 ns in the change's
rounds, and its routes stuck in the channel beside a macro. The RTL stays as
signed off.
``make check-floorplan`` allows 52 to 54%, which 53.88% meets.

Placed cells by class
---------------------

The routed layout of run route-pass11 holds 107,595 placed standard cells,
21.5% more than its netlist. The count grew from 100,050 at the first
placement with repair (run place-channels) mostly as the clock trees, hold
repair at three corners, port buffers and antenna repair were added. Sign-off's own
count on this layout (run signoff-second) gives the same total. The classes
are those of ``make check-cells`` on that layout:

==============================  ========  =======  ==============================
Class                           Cells     Share    What it holds
==============================  ========  =======  ==============================
Synthesized logic               83,094    77.2%    netlist cells under their own
                                                   names, scan flops and clock
                                                   gates included
Clock trees                     2,538     2.4%     tree buffers of both clocks
                                                   and of the gated branches,
                                                   and the 3 cells that balance
                                                   the two trees
Hold repair                     2,374     2.2%     delay cells and buffers
Fanout and slew repair          15,835    14.7%    buffers and inverters of the
                                                   fanout, slew and capacitance
                                                   repair and of setup repair's
                                                   rebuffering
Logic rebuilt by setup repair   2,036     1.9%     gates that replace netlist
                                                   logic on critical paths
Port buffers                    753       0.7%     buffers at the switching
                                                   ports, and the ``test_mode``
                                                   buffer
SRAM pin drivers                324       0.3%     three stages for each of the
                                                   108 slew-limited pins
Tie cells                       397       0.4%     one for each tied pin
Antenna diodes                  166       0.2%
Antenna buffers and loads       78        0.1%     36 buffers that split long
                                                   routed nets, and 42 cells
                                                   whose input only adds gate
                                                   area to a net
Total                           107,595   100.0%
==============================  ========  =======  ==============================

Repair removed or rebuilt 5,426 of the 88,520 synthesized cells, so the
synthesized logic class holds 83,094. Taps (24,970), fill (128,643) and the
ten macros are not counted.

The signed-off layout of run signoff-closure, on the netlist of 89,687 cells
with the counters' byte carries, holds 113,788 placed standard cells, 26.9%
more than its netlist:

==============================  ========  =======
Class                           Cells     Share
==============================  ========  =======
Synthesized logic               86,032    75.6%
Clock trees                     2,687     2.4%
Hold repair                     2,752     2.4%
Fanout and slew repair          15,760    13.9%
Logic rebuilt by setup repair   3,762     3.3%
Port buffers                    776       0.7%
SRAM pin drivers                512       0.4%
Tie cells                       384       0.3%
Antenna diodes                  841       0.7%
Antenna buffers and loads       282       0.2%
Total                           113,788   100.0%
==============================  ========  =======

The clock trees now include the buffers that delay 21 clock gates, the SRAM
pin drivers the 188 buffers at SRAM inputs driven from far away, and the
antenna buffers those that end a long run that sign-off reads over the
ratio (doc/clock_tree.rst, runs/eco-skew-balance.rst). These classes are
counted by the script as extended after that run (runs/signoff-closure.rst).

Checking the size
-----------------

``make check-cells`` reads the final DEF, the synthesized netlist and the
synthesis summary, prints the classes and fails when one of these holds:

* A placed cell fits no class. A stage that names its cells in a new way is
  then seen, and the script's patterns must be extended.
* The synthesized count lies more than 1% from 88,520. A change of depth
  fails, and so does the present netlist (see Deviation after RTL freeze).
* The netlist and the summary give different counts.
* The placed count exceeds the locked cell limit of ``signoff/fef.limits.toml``.
* Utilization lies outside 53% by more than 0.5 points.

To count another layout of the same netlist, set ``CELLS_DEF``, for example
``make check-cells CELLS_DEF=build/flow/place.def``.
