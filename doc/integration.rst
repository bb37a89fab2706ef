Integration notes
=================

The false-event filter (``fef_top``) is delivered as a hard block of
2528.24 x 1944.80 um with 847 signal pins on its four edges, two supply nets,
ten SRAM macros and a 300 x 300 um keep-out at its north-east corner. It runs
on two clocks from one source, has one reset for each clock domain, and is
tested by full scan in 16 chains. It comes in two revisions with the same
outline, pins, pin order, macro placement and power grid. The base revision
is the one to build the chip with; its layout (commit 2b14395, run
base-closure) is not signed off: setup at ss misses by -0.245 ns and 43
register clock pins exceed the clock slew limit at tt, both listed (see below
and Open points). The group-energy revision adds one test, but
its layout does not route, so it is not signed off and only its boundary can
be used for planning (see Group-energy revision).

The base's figures come from run base-closure, ``signoff run
signoff/fef.toml --record`` on the layout of commit 2b14395, built by ``make
gds views`` from an empty build folder, and the project's own checks on it
(runs/base-closure.rst). The group-energy revision's figures come from run
signoff-hold, ``make signoff`` in a clone of commit 29b2b6b brought forward
to commit 87a66a9 (runs/signoff-hold.rst), on release 1.5's RTL. Where a
figure was not measured again on the base's layout, the text names the
earlier run that gave it.

The base's sign-off in run base-closure ended SIGNOFF FAIL with 27 checks
passed. Setup at ss
misses by -0.245 ns on 17 endpoints (1.727 ns in all), most in lanes 0 and
1's jitter and hit logic, whose rows are full, and the rest at two of lane
2's counters' clock gates, lanes 0 and 1's position clock gates and two
lanes' ``in_ready`` registers; it is listed in ``signoff/pending``. Hold passes at every corner, by +0.001 ns at ff, and
recovery by +0.061 ns at ss. No pin exceeds the 1 ns slew limit or its load
limit, and the macros' address and mask pins stay under 0.04 ns (0.0378 ns
at worst). Port skew passes at 0.314 ns, but 43 register clock pins reach up
to 411.3 ps at tt against 150 ps, behind the closure stage's clock buffers
(listed). DRC, LVS, routing, antennas, power and the static drop pass. The SRAM read paths are timed with the macro's typical view
alone, and circuit simulation of the macro's read estimates that it may not
finish in time at the slow corner (see SRAM read access).

Hand-off views
--------------

``make views`` writes the views of the routed layout to
``build/flow/views/handoff``, and ``make gds`` writes the layout to
``build/flow/final.gds``. Each corner is written in a session of its own,
with only that corner's libraries loaded, and the slow corner's session also
writes the views that have no corner. The views described here are those of
run signoff-closure, written from the same database that its sign-off read.
``make check-models`` compares each timing model with timing reports of the
netlist at the model's own corner (see Timing models). In run model-check
every compared arc of the func and shift models of all three corners agreed
with them within the check's tolerance.

=========================  ================================  =============================================
View                       File                              Content
=========================  ================================  =============================================
Layout                     ``build/flow/final.gds``          pin shapes on the drawing and pin datatypes
Abstract                   ``fef_top.lef``                   outline, pins with antenna data, blockages
                                                             open at the keep-out
Netlists                   ``fef_top.v``, ``fef_top.pg.v``   without supplies, taps and fill, and with
                                                             supplies
Timing models              ``fef_top_<corner>.lib``,         func and shift mode at each corner, without
                           ``fef_top_shift_<corner>.lib``    the driving cells and the 5% OCV derate
Parasitics                 ``fef_top_<corner>.spef``         max, nominal and min RC rules
Constraints                ``fef_top_func_<corner>.sdc``,    each mode at each corner, with the port
                           ``fef_top_shift_<corner>.sdc``    budgets as numbers, readable alone
Pin order                  ``fef_top.pins``                  every pin shape at the die edge
=========================  ================================  =============================================

The corners are ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``.
``make energy-gds`` and ``make energy-views`` write the same set for the
group-energy revision under ``build/energy/flow``. Its layout has shorts, so
its views serve for planning only (see Group-energy revision). The
sections Timing models and Pin order below give more on the models, the
constraints and the pin order file.

Ports
-----

The meaning of every port is given in the interface description
(doc/interface.rst). The table gives what you need to connect and time them.
The input load is the pin capacitance in the slow corner's func model of
run signoff-closure.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Pins
     - Edge, layer
     - Clock
     - Input and output delay (ns)
     - Input load (fF)
   * - Event lanes
     - ``lane0_*`` to ``lane3_*``
     - 616
     - west, met3
     - ``core_clk``
     - 4.0
     - 3.8 to 86.9
   * - Filtered stream
     - ``out_valid``, ``out_ready``, ``out_data[63:0]``
     - 66
     - east, met3
     - ``core_clk``
     - 5.0
     - 4.5
   * - Attitude
     - ``att_*``
     - 29
     - north, met2
     - ``core_clk``
     - 4.8
     - 4.2 to 45.7
   * - AXI4-Lite
     - ``s_axi_*``
     - 98
     - north, met2
     - ``axi_clk``
     - 8.5
     - 0.5 to 55.3
   * - AXI clock and reset
     - ``axi_aclk``, ``axi_aresetn``
     - 2
     - north, met2
     - clock, asynchronous
     -
     - 6.1, 9.6
   * - Core clock and reset
     - ``clk``, ``rst_n``
     - 2
     - south, met2
     - clock, asynchronous
     -
     - 17.0, 12.3
   * - Test controls
     - ``test_mode``, ``scan_en``
     - 2
     - south, met2
     - static
     -
     - 3.6, 3.1
   * - Scan
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 32
     - south, met2
     - the chain's clock
     - 4.8 in func, 10.0 in shift
     - 3.5 to 14.4

Every minimum delay is 0 ns. The delays count from the mean arrival of the
block's clock at its registers, not from the clock pin (see Clocks).
Sign-off assumed a ``sky130_fd_sc_hd__buf_2`` driving each input and 10 fF on
each output. The timing models take the slew and load that your netlist
gives.

Every ready of the block comes from a flop. A lane's ready and ``att_ready``
can go low in functional use, not only in reset: a lane's when its
direct-pass buffer is full (a full output buffer holds the lanes) and when
it has accepted an event of a frame beyond the frame limit, and
``att_ready`` when it has accepted a vector beyond it (specification, "Frame
limit"). While any port holds such an input, every other port's ready is low
as well, except for an input that was already waiting before and lies within
the limit, and your sources must keep to the interface's rules on how far
ahead of the accepted inputs an input may lie, and how far apart the inputs
offered before the first one after a reset is accepted may lie (interface
description, "Input record"). At 1,000 frames per second with the output
free and the stated load, the frame limit is not reached, so your sources
need to hold only when the formatter holds ``out_ready`` low or the lanes
are offered more than the stated load.

Bits 63 to 48 of ``out_data`` are constant zero, and bits 1 and 0 of
``s_axi_awaddr`` and ``s_axi_araddr`` are not read. ``scan_out`` follows the last
flop of each chain in functional use too and can be unknown after reset, so
leave it open or ignore it outside test.

Clocks
------

==========  ============  ===================================  =================  ============================
Clock       Port          func                                 shift              Mean arrival, ss / tt / ff
==========  ============  ===================================  =================  ============================
core_clk    ``clk``       9.615 ns (104 MHz)                   40 ns (25 MHz)     6.479 / 3.489 / 2.275 ns
axi_clk     ``axi_aclk``  ``clk`` divided by 2 (19.23 ns)      40 ns, with clk    5.778 / 3.161 / 2.076 ns
==========  ============  ===================================  =================  ============================

The mean arrivals are those of run signoff-closure, from the clock pin to a
register near each clock's mean, as the constraint files name them without
derates. ``make timing-report`` on the same layout gives 6.479 and 5.780 ns as
the mean over all registers at ss. The flow balances the two trees to the same
mean arrival at ss on its estimate after the clock tree (5.495 and 5.453 ns in
the same build), but on the routed layout ``core_clk`` arrives 0.70 ns later
than ``axi_clk`` at ss, 0.33 ns at tt and 0.20 ns at ff. On the layout of
run signoff-hold sign-off's mean arrivals of ``core_clk`` and ``axi_clk``
are 5.469 and 5.200 ns at ss, 0.27 ns apart (0.11 ns at tt, 0.07 ns at ff).
Sign-off times the crossings with these arrivals, on top of the window
below.

``axi_aclk`` must come from a divide-by-two of ``clk`` and rise on every other
rising edge of ``clk``. At the block's pins it must rise 0 to 1.0 ns after the
``clk`` edge that it follows, at every corner. The window must hold the
divider's clock-to-output and the difference between the two routes to the
block. Keep ``clk`` at a 50% duty cycle, because the SRAM reads use the whole
low phase (see SRAM read access).

The constraints describe ``axi_clk`` as a generated clock of ``core_clk`` on
the ``axi_aclk`` port, so every path between the domains is timed as a
synchronous path. The window is not given as a source latency on
``axi_clk``, because a source latency would replace the latency that sign-off
measures. The late end of the window is added instead to the uncertainty of
the two checks that it makes harder, and the early end is the plain case:

==================================  =========  =========
Check                               Setup      Hold
==================================  =========  =========
Within one clock                    0.3 ns     0.05 ns
``core_clk`` to ``axi_clk``         0.3 ns     1.05 ns
``axi_clk`` to ``core_clk``         1.3 ns     0.05 ns
==================================  =========  =========

Sign-off timed every crossing path with these at ss, tt and ff. In run
signoff-closure setup passed on all of them, by +2.622 ns at worst (ss,
``core_clk`` to ``axi_clk``), and hold passed at every corner, by +0.091 ns
at worst (ff, ``axi_clk`` to ``core_clk``, the held access from
``u_regs.u_hold_data`` into a threshold register, a two-cycle path).

The port budgets count from the mean arrival, so your clock tree must reach
the block's clock pins earlier than your registers at its boundary by that
arrival, for example 6.48 ns at ss for ``clk``. The timing models carry the
block's tree as clock-tree-path arcs, which your clock tree builder can use
as the pins' insertion delay. The block's registers at its ports lie within
0.353 ns (``core_clk``, 1,053 registers) and 0.127 ns (``axi_clk``, 87
registers) of the mean at ss, against 0.5 ns and 0.577 ns allowed (run
signoff-closure).

In shift the tester drives both clock pins at 40 ns. The shift constraints
take them in phase. No capture mode is timed of its own. A capture cycle uses
the functional paths, whose hold is timed with ``axi_aclk`` 0 to 1.0 ns after
``clk``, so keep the test clocks within that window as well.

Resets
------

``rst_n`` resets the core domain and ``axi_aresetn`` the AXI domain. Each is
asserted asynchronously and released through a two-flop synchronizer on its
own clock. The register block's core registers (the counters, the access
handshake and the source of the core-reset flag) take a registered copy of
the synchronized core reset. The copy is asserted together with the core
reset and released one ``clk`` cycle later. No event can be counted in that
cycle, and the minimum lengths do not change. The copy shortens the reset
net into the counters' clock gates. The register block runs along the whole
north strip, so the paths from the copy into the counters' clock gates stay
tight. In run signoff-closure they pass setup at ss by +0.046 ns. These paths
are internal to the block and set no requirement at its pins.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Released
     - Clears
     - The other domain meanwhile
   * - ``rst_n``
     - 8 cycles of ``clk``
     - at the second ``clk`` edge after it rises, the register block at the
       third
     - lanes, queues, windows, matcher, merge, output buffer pointers,
       vectors, thresholds (to their defaults) and counters
     - the AXI slave answers an access in flight with SLVERR and accepts none
       until the core is out of reset
   * - ``axi_aresetn``
     - 4 cycles of ``axi_aclk``
     - at the second ``axi_aclk`` edge after it rises
     - AXI handshake state and responses
     - the core keeps filtering, and an access that the core has taken
       completes there, all or nothing

Both clocks must run for the whole minimum length of either reset, because
the core reset reaches the AXI domain through a synchronizer on
``axi_aclk``. ``laneN_ready``, ``att_ready`` and ``out_valid`` are low while
``rst_n`` is low and for two cycles of ``clk`` after it rises. The AXI ready
signals are low while ``axi_aresetn`` is low, and from the fourth rising edge
of ``axi_aclk`` after ``rst_n`` falls until the AXI domain sees the core out of
reset. The four-state run on the routed netlist of run signoff-closure
(``make reset-x``) found none of the 11 control outputs unknown after reset.

The constraints bound the delay from each reset pin to its registers at
4.0 ns in func and 20 ns in shift, and check no hold on them. Drive both
resets free of glitches, because any low pulse asserts the reset.

At power-up:

#. Hold ``rst_n`` and ``axi_aresetn`` low, and ``test_mode`` and ``scan_en``
   at 0, from the moment the supply comes up.
#. Start ``clk`` and the divided ``axi_aclk``.
#. Once both clocks are stable, keep each reset low for at least its minimum
   length.
#. Release the two resets in either order. The AXI slave keeps its ready
   signals low until it sees the core out of reset, so an early AXI release
   is safe.
#. Program the registers and offer the first frame's attitude vector before
   its first event, as the interface description requires.

Test mode and scan chains
-------------------------

``test_mode`` is 1 in scan test and 0 in use, and it is static in both. Each
timed mode holds it by case analysis. It only switches the resets of the two
synchronizers and of the register block's copies from their flops to the
reset pins, so that the tester controls every reset. Change it only while both
resets are asserted, because it changes the reset source of every register.

Shift needs ``test_mode`` and ``scan_en`` at 1, ``rst_n`` and ``axi_aresetn``
high, and both clocks at 40 ns. The shift constraints give every port 10 ns
outside the block, a quarter of the period, against the clock of its chain.
Every clock gate takes ``scan_en`` as its test enable, so all gates are open
in shift. In test mode the resets reach every register directly, within the
20 ns bound, with 8.98 ns to spare at ss (``rst_n``, run signoff-closure).
Change them no later than 20 ns before a rising clock edge.

==================================  ============  ===========  =============
Chains                              Clock         Flops each   Polarity
==================================  ============  ===========  =============
0, 1, 3, 4, 6 to 8, 10, 12 to 14    ``clk``       1,070        non-inverting
2, 5, 9, 11                         ``clk``       1,069        non-inverting
15                                  ``axi_aclk``  94           non-inverting
==================================  ============  ===========  =============

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. The lengths come
from the chain trace of the routed netlist of run signoff-hold (``make
scan-flush``, which then flushed every chain with no wrong or unknown bit).
The chains hold all 16,140 flops. The longest needs 1,070 shift cycles, or
42.8 us at 25 MHz.

``scan_en`` is held by case analysis in each timed mode, at 0 in func and at 1
in shift, so sign-off gives it no budget. It has a buffer tree of its own to
the 16,525 scan-enable pins of the 16,065 flops and 460 clock gates.
``make scan-en-window`` times that tree at each corner in a session of its
own, from the hand-off netlist and that corner's parasitics. It reads the
shift constraints, keeps ``test_mode`` at 1, frees ``scan_en`` and times both
clocks at 40 ns in phase with their trees propagated, without derates or
uncertainty. Set ``SCAN_EN_VIEWS`` to time the views of another build.

The times are taken at the block's pins, after the ``sky130_fd_sc_hd__buf_2``
that the constraints place in front of every input, and an edge is the rising
edge at the clock's own pin. The earliest change after an edge is the largest,
over every scan-enable pin and both directions of ``scan_en``, of the clock's
delay from its pin plus the hold time less the delay of ``scan_en`` from its
pin. The latest change before the next edge is the largest, over the same, of
the delay of ``scan_en`` plus the setup time less the clock's delay, counted
back from that edge. A change of ``scan_en`` between the two meets hold and
setup at every scan-enable pin. The table gives ``make scan-en-window`` on
the hand-off views of run signoff-hold.

======  ==============  ==================  ===================  ====================  ===============
Corner  Clock           Scan-enable pins    Reached after the    Earliest change       Latest change
                                            port (ns)            after an edge (ns)    before the next
                                                                                       edge (ns)
======  ==============  ==================  ===================  ====================  ===============
ss      ``clk``         16,503              1.447 to 5.898       3.367                 2.241
ss      ``axi_aclk``    97                  3.434 to 5.879       1.244                 1.554
tt      ``clk``         16,503              0.776 to 3.186       1.861                 1.213
tt      ``axi_aclk``    97                  1.877 to 3.186       0.679                 0.793
ff      ``clk``         16,503              0.509 to 2.123       1.203                 0.772
ff      ``axi_aclk``    97                  1.230 to 2.087       0.454                 0.475
======  ==============  ==================  ===================  ====================  ===============

Every bound of the block is set by ``clk``. At ss the scan-enable pin of
``u_matcher.u_window3.g_entry[15].stored[18]`` sets the earliest change, and
the clock gate of a drop counter
(``u_regs.g_lane[2].g_cause[6].u_counter.u_gate``) the latest. The bounds
of ``axi_aclk`` stay inside those of ``clk`` even when ``axi_aclk`` rises
1.0 ns after ``clk``, the latest that the clock window allows (see Clocks).

The hand measurement on the layout of run route-pass11 gave 2.59 ns and
2.35 ns at ss. On the layout of run signoff-closure the clock trees arrived
about 1.9 ns later (mean 6.48 ns against 4.57 ns), so the earliest change had
moved 1.63 ns later and the latest change 1.25 ns closer to the next edge. The inputs of
that measurement were not kept, so it could not be repeated on its own layout.

Change ``scan_en`` 10 ns after the rising edge of ``clk`` at the block's pins,
a quarter of the period. At ss this lies 6.63 ns after the earliest change and
27.76 ns before the latest, and the margins are larger at tt and ff. The
margin must hold the skew between your ``clk`` and ``scan_en`` at the block's
pins and the on-chip variation that the measurement leaves out. The
window assumes the 40 ns tester clock at every edge, the capture edge
included, so a capture with pulses at the functional period is not covered.
Hold ``scan_en`` at 0 in use.

The ten SRAM macros are not on the chains and have neither a bypass nor a
self-test. They keep their clock in test, so their contents are lost in
shift, and the read data captured in a capture cycle is unknown to a pattern
generator that does not model them.

Power
-----

The block has two supplies, ``VPWR`` and ``VGND``, at 1.8 V nominal (1.60 V
at ss and 1.95 V at ff). The macros' ``vccd1`` and ``vssd1`` join them inside
the block. The grid is fed only at the ends of its horizontal met5 straps,
which are 3.2 um wide, 60 um apart for each net, with the two nets
alternating 30 um apart. Your supply rings must reach every strap end on the
west and east edges:

==========  ==========  ==========  =======
Net         West edge   East edge   Points
==========  ==========  ==========  =======
``VPWR``    32          26          58
``VGND``    32          27          59
==========  ==========  ==========  =======

The straps in the top 300 um end at the keep-out, so they have no east end and
are fed from the west only. Each feed point lies on its strap, 1.6 um in from
the die edge. The points are listed in ``signoff/fef.power.toml``, and the
strap ends stand as supply pins in the pin order file. In run signoff-closure
the grid stage of both revisions wrote the same 117 points as the
configuration holds. The drop below was computed with the block fed at these
points and nowhere else. The grid is derived in doc/power_grid.rst.

=================================================  =============================  ================
Figure                                             Value                          Source
=================================================  =============================  ================
Power on the workload at tt                        172.1 mW, 117.7 mW of it the   signoff-closure
                                                   macros
Current per rail at 1.8 V, from that power         about 96 mA                    signoff-closure
Power of each macro assumed for the drop           6 mW, added to its typical     specification
                                                   view's 5.8 mW
Static drop, ``VPWR``                              0.45% (8.08 mV), at a lane-1   signoff-closure
                                                   queue macro
Static drop, ``VGND``                              0.51% (9.26 mV), at the same   signoff-closure
                                                   point
Limit on each rail                                 3%                             specification
=================================================  =============================  ================

Sign-off adds the specification's 6 mW to each macro on top of what the
macro's typical view gives on the workload (5.8 mW each), so the drop was
computed with about 11.8 mW a macro. It was also computed with ideal
supplies at the feed points, so your grid's drop up to those points adds to
it. If the 3% is to hold from the chip's supply, your share at the block's
feeds is 2.55% on ``VPWR`` and 2.49% on ``VGND``. The worst point of both
rails lies at 1808.95, 1628.11 um, in the north row's macro
``u_lane1.u_queue.u_sram_lo``, about 400 um west of the keep-out. The macros'
power rests on the specification's assumption and their typical view, so
these figures are estimates. No dynamic drop was analysed, and the block
holds no decoupling cells (the layout of run signoff-closure holds 122,933
fill cells and no decap cells).

Keep-out and layers
-------------------

The keep-out is the 300 x 300 um square at the north-east corner of the core,
extended to the die edge, which in die coordinates is x 2218.04 to 2528.24 um
and y 1633.92 to 1944.80 um. It has no rows, a hard placement blockage and
routing obstructions on met1 to met5, so no cell, signal wire or supply strap
enters it. It is kept for the chip's total-dose monitor and its analog
routing. The final layout of run signoff-closure has no cell, wire or strap
there, and its abstract leaves the keep-out open on every layer from 2218.04,
1633.92 um.

Everywhere else the abstract blocks nwell, pwell, li1 and met1 to met5 over
the whole die, so no chip wire may cross the block outside the keep-out.
Inside, signals use met1 to met4 and met5 carries only the supply straps (the
layout of run signoff-closure has no signal wire on met5). The pins are 2 um
deep on met2 (north and south) and met3 (west and east).

Pin order
---------

The slow corner's view session writes ``fef_top.pins``, one line for each
pin shape at the die edge, with port, direction, edge, layer and centre in um
from the die's lower-left corner. It lists the edges in the order west,
north, east, south, and each edge from west to east or from south to north.
A supply net has a line at each strap end. For run signoff-closure it holds
964 pins of 849 ports.

.. list-table::
   :header-rows: 1

   * - Edge
     - Order along the edge
     - Span (um)
     - Pitch (um)
   * - west, south to north
     - ``lane3_data[151]`` to ``lane3_data[0]``, ``lane3_ready``,
       ``lane3_valid``, then lanes 2, 1 and 0 in the same order
     - y 521.90 to 1358.30
     - 1.36
   * - north, west to east
     - ``att_valid``, ``att_ready``, ``att_frame``, ``att_motion_x``,
       ``att_motion_y``, ``axi_aclk``, ``axi_aresetn``, then the AW, W, B, AR
       and R channels, each with valid and ready first and bit 0 first
     - x 416.99 to 2183.39
     - 13.80
   * - east, south to north
     - ``out_data[63]`` to ``out_data[32]``, ``out_ready``, ``out_valid``,
       ``out_data[31]`` to ``out_data[0]``
     - y 519.86 to 1359.66
     - 12.92
   * - south, west to east
     - ``rst_n``, ``test_mode``, ``scan_en``, then ``scan_in[i]`` and
       ``scan_out[i]`` for each chain from 0 to 15, and ``clk`` alone
       further east at x 1075.71
     - x 22.31 to 350.75
     - 9.66

The north pins spread over the 1,836 um from the middle of the north row's
first macro to the keep-out (commit cc1606e). The floorplan spreads the lane
pins two met3 tracks apart and rounds each to a track, which left 31 pairs one
track apart. The engineering-change stage moves 45 lane pins one track
(0.68 um) north, 31 of lane 3, 10 of lane 2 and 4 of lane 1, so that every
lane pin of the routed layout stands 1.36 um from the next (runs north-pins
and signoff-closure). The abstract and the pin order file give the moved
places. The floorplan's own places differ for those 45 pins, so take the pins
from the views.

Timing models
-------------

Each corner has a timing model for each mode, written in a session with only
that corner loaded, so load one model for each corner and mode of your
analysis. ``fef_top_<corner>.lib`` models func mode and
``fef_top_shift_<corner>.lib`` models shift mode, with ``test_mode`` and
``scan_en`` held as each mode's constraints hold them. The cell is
``fef_top`` in both. Each clock-to-output arc comes twice, the early one in
the group with an ``sdf_cond``.

The models are written from the constraints without the driving cells and
without the 5% OCV derate, so that your chip applies its own OCV once. The
10% derate on the macros stays, because their typical view stands in for
every corner, and every figure that includes them is an estimate. Note that
the model writer applies derates only to the check arcs and to the clock's
minimum period and pulse width. The clock-to-output arcs of the present models
equal the timing of the netlist without the derate. With the 5% derate the
timer moves ``clk`` to ``out_valid`` by 0.383 ns at ss, later on the late side
and earlier on the early side, so the models hold none of it (run
model-check). Whether the writer would also leave the derate out of these arcs
if the constraints kept it was seen only on the layout of run route-pass11,
where both were written. The writer also
leaves out every path exception that names an end point or a through point,
which takes in the register block's two-cycle paths, so the models time
those paths in one cycle and can be tighter than the block there.

The slow corner's func model of run signoff-closure gives these arcs, for
input slews of 0 ns and the smallest load of each table (3.0 fF at
``out_valid``):

=======================================  ===============
Arc at ss                                ns
=======================================  ===============
Setup, ``lane0_data[20]`` falling        -4.759
Hold, ``lane0_data[20]`` rising          4.980
Setup, ``s_axi_wdata[0]`` rising         -4.143
``clk`` to ``out_valid`` rising, late    7.667
Minimum period of ``clk``                9.234
Minimum high pulse of ``clk``            1.555
Clock tree path of ``clk``, min / max    5.814 / 6.616
=======================================  ===============

The minimum period of ``clk`` is its period less the worst slack between the
block's registers, with the 0.3 ns uncertainty. At 9.234 ns it lies
0.38 ns below the 9.615 ns period, so without the derate the block meets
setup at ss, and a timer that checks the model's minimum period will not
report ``clk``. Sign-off, with the 5% derate, passed on these paths by only
+0.020 ns on that layout (run signoff-closure), and on the base's layout of
run base-closure misses by -0.245 ns inside the block (listed). No model arc
shows that margin or miss,
and the OCV of your chip's timing does not reach paths inside the model, so
only the block's own sign-off covers it.
``make check-models`` times the netlist of each corner with the kit's
Liberty of that corner, the SRAM's typical view, the corner's SPEF and the
constraints that the model was written from, in a session for each corner
and mode. It reads the same arcs from the model at an input slew of 0 ns and
the least load, which is the output net's own capacitance, and fails when an
arc differs by more than 3 ps, or by more than 15 ps for a late
clock-to-output arc and a minimum period, or when an arc or a report line is
missing. A model that took another corner's delays, a driving cell on a
clock pin or the 5% derate would each move these arcs by 25 ps or more.

Run model-check compared the models of the signed-off layout. The table
gives each func arc in the model and, in parentheses, the model less the
timing report:

=========================================  ==================  ==================  ==================
Arc (func)                                 ss (ns, ps)         tt (ns, ps)         ff (ns, ps)
=========================================  ==================  ==================  ==================
Setup, ``lane0_data[20]`` falling          -4.759 (-0.0)       -2.548 (+0.2)       -1.677 (+0.1)
Hold, ``lane0_data[20]`` rising            4.980 (+0.0)        2.618 (-0.2)        1.721 (-0.1)
Setup, ``s_axi_wdata[0]`` rising           -4.143 (-0.7)       -2.350 (-0.5)       -1.580 (-0.2)
Hold, ``s_axi_wdata[0]`` rising            4.223 (+0.7)        2.379 (+0.5)        1.594 (+0.2)
``clk`` to ``out_valid`` rising, early     7.657 (-0.4)        4.089 (-0.1)        2.660 (-0.1)
``clk`` to ``out_valid`` rising, late      7.667 (+9.8)        4.093 (+4.2)        2.661 (+1.0)
Minimum period of ``clk``                  9.234 (+1.3)        4.868 (+0.5)        3.269 (+0.0)
=========================================  ==================  ==================  ==================

Both edges of each input were compared, and the falling edge of
``out_valid``. Every setup, hold and early clock-to-output arc agreed within
1.5 ps, and the shift models gave the same arcs. Their minimum periods agreed
within 2.1 ps (``axi_aclk`` at ss, 7.447 ns). Each corner's model carries its
own delays, for example ``clk`` to ``out_valid`` at 2.661 ns at ff against
7.667 ns at ss.

The late clock-to-output arcs are the exception. The model gives each output
a late arc 4 to 13 ps above its early arc at ss (under 8 ps at tt and 3.2 ps
at ff), where the timer without derates gives a single arrival, so the late
arc of ``out_valid`` stands 9.8 ps above the timing at ss. The cause is not
known. The gap makes the models slightly pessimistic for your setup checks
at the block's outputs.

The two modes' models differ only where shift changes the block's timing. In
shift the resets reach every register through the synchronizer bypass, so
at ss ``rst_n`` must be released 4.58 ns before a rising ``clk`` edge, against
-5.89 ns in func. ``axi_aclk`` is a clock of its own in shift and gets its own
minimum period (7.447 ns at ss). Neither model times ``scan_en`` or
``test_mode``, which both modes hold constant, so keep to the ``scan_en``
timing given under Test mode and scan chains. The kit's scan flops check
their data and scan inputs whatever the scan enable, so both models carry
setup and hold arcs for the functional and the scan inputs.

The constraints of each mode are also written for each corner, as
``fef_top_func_<corner>.sdc`` and ``fef_top_shift_<corner>.sdc``. They are the
block's sign-off constraints, derates and driving cells included, and read in
a timer with only the netlist and the kit's Liberty. The port budgets count
from the clock's arrival at a register near its mean. The file gives that
arrival at its own corner as a number in every input and output delay, early
for ``-min`` and late for ``-max``, and names the register in its header. Each
corner names a different register, so use the file of the corner that you
time, with that corner's SPEF. In the sign-off of run signoff-closure the
register that the slow corner's file names arrives at ff within 1 ps of the
one that the fast corner's file names, but the two can differ by tens of
picoseconds on another layout, and the slow corner's file would then shift the
``core_clk`` port slacks at ff by that much. To time test mode at the chip,
use the netlist, the SPEF and the shift constraints of each corner.

SRAM read access
----------------

Each macro reads while its clock is low, and its read data is captured at the
next rising edge. So the read must finish within the low phase, which leaves
4.39 ns from the falling edge at the macro's clock pin when the capture
register stands beside the macro's pins, as every capture register does since
commit 98a06b2. The macro's typical Liberty view gives 0.41 ns, and timing
with it passes. On the layout of run signoff-closure the worst read path has
+3.620 ns of setup slack at ss (output buffer, low macro, port 1) (``make
timing-report``; not remeasured since; on the layout of run base-closure
no read path is among the setup misses). The queues read on port 0, and their worst
read had +3.719 ns at ss (lane 3, high macro). The view launches ``dout`` at
the falling edge, so the timer's hold check of a read path passes on any
layout. Instead, each capture register's clock may arrive at most 0.947 ns
after the clock pin of the macro that feeds it, at every corner
(doc/sram_read_access.rst). On the layout of run base-closure the worst skew
is +0.685 ns at ss, +0.398 ns at tt and +0.250 ns at ff, all at lane 0's high
macro (``make check-capture-skew``).
A circuit simulation of the kit's netlist of the macro tells a different
story (doc/sram_read_access.rst):

=================================  ======  ======================================  ==============
Netlist                            Corner  Falling edge to valid data, worst bit   Run
=================================  ======  ======================================  ==============
the kit's                          ss      3.06 ns on port 0, 3.50 ns on port 1    kit-ss
leaf cells extracted from layout   tt      5.03 ns (0.64 ns short of 4.39 ns)      extracted-tt
leaf cells extracted from layout   ss      wrong data on port 0                    extracted-ss
=================================  ======  ======================================  ==============

With the block's constraints the worst read may take at most about 4.1 ns from
the falling edge on port 1 and 4.2 ns on port 0 (the view's 0.45 ns with its
derate, plus the slacks above). The kit's netlist at ss leaves about 1.1 ns of
that on port 0 and 0.6 ns on port 1. The extracted netlist still leaves out
the wiring between the macro's cells, so it is optimistic, and at tt it
already misses. All of these are estimates, and they say that the macros may
read wrong data at 104 MHz in slow silicon. Neither sign-off nor the timing
models show this risk. A longer low phase of ``clk`` would help at tt (about
5.5 ns, not simulated) but not at ss. The item stays open
(``sram_read_access`` in ``signoff/pending``).

Group-energy revision
---------------------

The group-energy revision drops a coherent event unless its own amplitude,
plus the amplitudes of the entries that it matched in its lane's window,
reaches ``ENERGY_MIN``. It is built as a change to the base's routed layout,
with the outline, pins, pin order, macro placement, power grid and feed
points frozen and only the standard cells placed anew. Its RTL and testbench
changes are the patches in ``eco/energy``, and its sign-off configuration
(``signoff/fef_energy.toml``) holds the base's limits and freezes the
outline, pins, pin order and met5 grid.

Its logic lands in the matcher's band, which the base already fills to the
router's limit (doc/design_review.rst, C3). Four placements in the frozen
outline left 33,571 to 42,442 tracks of placed overflow against 1 for the base
(runs energy-place and energy-attempts). Run signoff-closure built the
revision with the base's unchanged scripts and routed it to the point where
the router rests, at 280,950 violations of the router's own count, and the
engineering-change stage left 355,965. Its parasitics and views were extracted
from that layout with the faults let through. Its sign-off ended FAIL in run
signoff-closure and, with every miss listed in ``signoff/pending``, OPEN in run
signoff-bench. In run signoff-hold, placed from the base's register guide,
its global route ended with 47,513 tracks of overflow, its router rested at
446,528 violations and 543,073 after the engineering change, and its
sign-off ended OPEN with every miss on a listed row.

The revision comes close to fitting a slightly larger outline. Sized by the
base's floorplan script for the revision's own synthesized area (899,714
um\ :sup:`2`, 53.4%), the die becomes 2563.60 x 1972.00 um, 2.8% more than
the frozen one, and the north strip gains a row. In that outline the revision
placed with 114 tracks of overflow and 1,176 after the tree, against 42,442
and 53,869 in the frozen one, and its detailed routes ended with 44
violations, 35 of them at lane pins that the engineering change moves (run
energy-outline). That layout was neither closed in timing nor signed off. If
your chip may take the revision, plan for that outline rather than the frozen
one.

You may rely on these for the revision:

* The outline, every pin's layer and place, the pin order, the keep-out, the
  macro placement and the met5 straps with their feed points. Sign-off's
  frozen check found no change of the outline, pins, pin order, met5 or via4
  against the base, the final layouts of run signoff-closure place the ten
  macros alike, and the revision's abstract and pin order file equal the
  base's apart from the antenna data of the pins. The same feeds therefore
  serve both revisions.
* The register map and the port behaviour of the interface description
  ("Group-energy revision"). ``ENERGY_MIN`` at 0x10 holds ``T`` (bits 15:0,
  reset to 0 by ``rst_n``, which turns the test off), and the energy-drop
  counters of cause 9 stand at 0x44, 0x6C, 0x94 and 0xBC for lanes 0 to 3.
  The ID reads FEF00002 against FEF00001 in the base, which reads 0 at these
  addresses and ignores writes. With ``ENERGY_MIN`` at 0 the revision gives
  the base's records and counters, so the base's software runs on both. The
  revision passed sign-off's testbench (the workload at 500 lane events and
  1,000 output records per 1,000 cycles), coverage, mutants and equivalence
  checks in run signoff-closure.

You may not rely on anything that depends on the revision's wires. Its timing
models, parasitics and constraints come from a layout whose wires short, so
their figures mean nothing. Its clock trees differ from the base's (a mean
arrival of ``clk`` at 5.87 ns at ss in its constraints, against 6.48 ns), so
every port budget would move with a layout that routes. Its GDS fails DRC and
LVS and must not be taped out, and its antenna data and power are those of
that layout. In the netlist runs of run signoff-closure its 16 scan chains
flushed without fault and no control output was unknown after reset, but the
chain lengths follow the placement and would change with it. Plan the chip
with the base's views and treat the revision's timing as unknown.

================================  ===============================  ==================================
Figure                            Base (run base-closure)          Revision (run signoff-hold)
================================  ===============================  ==================================
Die, pins, pin order, met5        as above                         no change (frozen check)
Synthesized cells                 90,862                           97,515
Utilization                       54.44%                           58.17%, planned at about 57%
Scan flops and chains             16,148 in 16                     16,700 in 16, 94 on ``axi_aclk``
Placed standard cells             114,035                          131,661
Router's violations               0                                543,073
Sign-off routing check            clean                            16 of 20 items fail
DRC markers, LVS                  0, clean                         105,933, 1,755 shorts
Setup at ss                       -0.245 ns (listed)               -1.939 ns
Hold at ff                        +0.001 ns                        -0.191 ns
Pins over the 1 ns slew at ss     0                                60
Antenna nets                      0                                1,177
Scan flush, four-state reset      pass, pass                       pass, pass
Power on the workload at tt       173.0 mW                         171.6 mW
Static drop, ``VGND``             0.51%                            0.51%
Sign-off                          FAIL (clocks), slack listed      OPEN, every miss listed
================================  ===============================  ==================================

The revision's timing, slew, power and drop figures rest on parasitics
extracted from shorted wires, so they show how far the layout is from closing
and are no estimate of a working revision.

Open points
-----------

These affect the chip and are not yet settled:

* The base is not signed off: in run base-closure setup at ss misses by
  -0.245 ns on 17 endpoints inside the block, 43 register clock pins reach
  up to 411.3 ps at tt against 150 ps, both listed, and hold at ff passes by
  +0.001 ns. A timing model does not show a miss inside the block: the
  minimum period of 9.234 ns that Timing models gives was read from run
  signoff-closure's slow model and not read again from this layout's views.
* The SRAM read may fail in slow silicon, although the read paths leave the
  macro about 4.1 ns (port 1) and 4.2 ns (port 0) of the 4.39 ns budget
  (SRAM read access).
* The ``scan_en`` window is measured outside sign-off, without derates or
  uncertainty (run signoff-hold). No check fails when a later layout moves
  it, so run ``make scan-en-window`` on the views that you take (Test mode and
  scan chains).
* The late clock-to-output arcs of the models stand up to 13 ps above the
  early ones at ss, where timing reports give one arrival. The cause is not
  known (Timing models).
* On the routed layout ``core_clk`` reaches its registers 0.27 ns later than
  ``axi_clk`` at ss, although the flow balances the two trees (Clocks).
* The block holds no decoupling cells and no dynamic drop was analysed
  (Power).
* The group-energy revision does not route in this outline, and its
  sign-off is open on its listed misses. Only its boundary and register map are settled, and its
  views serve for planning only (Group-energy revision).
