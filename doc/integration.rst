Integration notes
=================

The false-event filter (``fef_top``) is delivered as a hard block of
2528.24 x 1944.80 um with 847 signal pins on its four edges, two supply nets
and a 300 x 300 um keep-out at its north-east corner. It runs on two clocks
from one source, has one reset for each clock domain, and is tested by full
scan in 16 chains. Two revisions are planned in the same outline and pins,
but only the base revision has a layout, so this document covers the base.
It tells you what the chip must provide at the block's boundary and what the
hand-off views model.

The figures come from the layout of commit 6af9112, built from an empty build
folder, and from the whole sign-off run on it, run signoff-third. The present
layout (run signoff-fourth) places the SRAM capture registers at their pins,
which moved timing: its setup, hold, slew, clock and read-path figures are in
the README and supersede those below, which were not redone. Both are
recorded in runs/. The layout holds the present RTL, including the register
block's reset copy and the counters' byte carries. Where a figure comes from
an earlier layout, the text names that run and says that it was not
remeasured. The block is not signed off. In run signoff-third setup at ss
misses by 0.600 ns on 36 endpoints (31 in the lanes' arithmetic, 5 in the
register block), hold at ff misses by 0.021 ns on one path into a counter,
and 4 pins exceed the 1 ns slew limit at ss, with 1.30 ns at worst
(``signoff/pending``).

Hand-off views
--------------

``make views`` writes the views of the routed layout to
``build/flow/views/handoff``, and ``make gds`` writes the layout to
``build/flow/final.gds``. Each corner is written in a session of its own,
with only that corner's libraries loaded, and the slow corner's session also
writes the views that have no corner. The views described here were written
by the view script of commit 1e6da34 from the layout of run signoff-third,
the same database that sign-off read. The models of run route-pass11 were
checked against timing reports at ss and ff (see Timing models). That check
was not repeated on the present views.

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
The sections Timing models and Pin order below give more on the models, the
constraints and the pin order file.

Ports
-----

The meaning of every port is given in the interface description
(doc/interface.rst). The table gives what you need to connect and time them.
The input load is the pin capacitance in the slow corner's func model of
run signoff-third.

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
     - 4.3 to 97.9
   * - Filtered stream
     - ``out_valid``, ``out_ready``, ``out_data[63:0]``
     - 66
     - east, met3
     - ``core_clk``
     - 5.0
     - 5.0
   * - Attitude
     - ``att_*``
     - 29
     - north, met2
     - ``core_clk``
     - 4.8
     - 4.2 to 49.7
   * - AXI4-Lite
     - ``s_axi_*``
     - 98
     - north, met2
     - ``axi_clk``
     - 8.5
     - 0.5 to 54.3
   * - AXI clock and reset
     - ``axi_aclk``, ``axi_aresetn``
     - 2
     - north, met2
     - clock, asynchronous
     -
     - 7.0, 5.4
   * - Core clock and reset
     - ``clk``, ``rst_n``
     - 2
     - south, met2
     - clock, asynchronous
     -
     - 5.3, 3.8
   * - Test controls
     - ``test_mode``, ``scan_en``
     - 2
     - south, met2
     - static
     -
     - 3.5, 6.0
   * - Scan
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 32
     - south, met2
     - the chain's clock
     - 4.8 in func, 10.0 in shift
     - 3.3 to 18.8

Every minimum delay is 0 ns. The delays count from the mean arrival of the
block's clock at its registers, not from the clock pin (see Clocks).
Sign-off assumed a ``sky130_fd_sc_hd__buf_2`` driving each input and 10 fF on
each output. The timing models take the slew and load that your netlist
gives.

Bits 63 to 48 of ``out_data`` are constant zero, and bits 1 and 0 of
``s_axi_awaddr`` and ``s_axi_araddr`` are not read. ``scan_out`` follows the last
flop of each chain in functional use too and can be unknown after reset, so
leave it open or ignore it outside test.

Clocks
------

==========  ============  ===================================  =================  ============================
Clock       Port          func                                 shift              Mean arrival, ss / tt / ff
==========  ============  ===================================  =================  ============================
core_clk    ``clk``       9.615 ns (104 MHz)                   40 ns (25 MHz)     6.431 / 3.517 / 2.306 ns
axi_clk     ``axi_aclk``  ``clk`` divided by 2 (19.23 ns)      40 ns, with clk    5.831 / 3.230 / 2.113 ns
==========  ============  ===================================  =================  ============================

The mean arrivals are those of run signoff-third, from the clock pin to the
block's registers. The flow balances the two trees to the same mean arrival
at ss on its estimate after the clock tree (5.364 and 5.340 ns in the same
build), but on the routed layout ``core_clk`` arrives 0.60 ns later than ``axi_clk`` at ss,
0.29 ns at tt and 0.19 ns at ff. Sign-off times the crossings with these
arrivals, on top of the window below.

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

Sign-off timed every crossing path with these at ss, tt and ff. Setup
passed on all of them, by +2.449 ns at worst (ss, ``core_clk`` to
``axi_clk``). Hold passed at ss and tt (+0.082 ns at tt) and failed at ff by
0.021 ns on one path, the held access from ``u_regs.u_hold_data`` into a
counter (``axi_clk`` to ``core_clk``, a two-cycle path). That is the hold
miss named above (run signoff-third).

The port budgets count from the mean arrival, so your clock tree must reach
the block's clock pins earlier than your registers at its boundary by that
arrival, for example 6.43 ns at ss for ``clk``. The timing models carry the
block's tree as clock-tree-path arcs, which your clock tree builder can use
as the pins' insertion delay. The block's registers at its ports lie within
0.350 ns (``core_clk``, 1,055 registers) and 0.060 ns (``axi_clk``, 87
registers) of the mean at ss, against 0.5 ns and 0.577 ns allowed (run
signoff-third).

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
net into the counters' clock gates. On the layout of run signoff-third the
register block runs along the whole north strip, and four of its five setup
misses at ss still run from the copy into counters' clock gates, by
0.326 ns at worst. These paths are internal to the block and set no
requirement at its pins.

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
reset. The four-state run on the routed netlist of run signoff-third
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
synchronizers and of the register block's copy from their flops to the reset
pins, so that the tester controls every reset. Change it only while both
resets are asserted, because it changes the reset source of every register.

Shift needs ``test_mode`` and ``scan_en`` at 1, ``rst_n`` and ``axi_aresetn``
high, and both clocks at 40 ns. The shift constraints give every port 10 ns
outside the block, a quarter of the period, against the clock of its chain.
Every clock gate takes ``scan_en`` as its test enable, so all gates are open
in shift. In test mode the resets reach every register directly, within the
20 ns bound, with 6.52 ns to spare at ss (``rst_n``, run signoff-third).
Change them no later than 20 ns before a rising clock edge.

=================================  ============  ===========  =============
Chains                             Clock         Flops each   Polarity
=================================  ============  ===========  =============
0, 1, 3, 4, 6 to 8, 10, 12 to 14   ``clk``       1,065        non-inverting
2, 5, 9, 11                        ``clk``       1,064        non-inverting
15                                 ``axi_aclk``  94           non-inverting
=================================  ============  ===========  =============

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. The lengths come from
the chain trace of the routed netlist of run signoff-third (``make
scan-flush``, which then flushed every chain with no wrong or unknown bit),
and the floorplan check of that run found the same lengths in its placed
layout. The chains hold all 16,065 flops. The longest needs 1,065 shift
cycles, or 42.6 us at 25 MHz.

``scan_en`` is held by case analysis in each timed mode, at 0 in func and at
1 in shift, so sign-off gives it no budget. It has a buffer tree of its own
to the 16,525 scan-enable pins of the 16,065 flops and 460 clock gates in the
netlist of run signoff-third. The table gives its timing on the earlier
layout of run route-pass11, with each corner's parasitics from that run's
views, both clocks at 40 ns in phase, and neither derates nor uncertainty.
This measurement is not part of sign-off and was not remeasured on the
layout of run signoff-third.

======  ==================================  ================================  ===============================
Corner  Reaches its pins after the port     Earliest change after a clk edge  Latest change before the next
======  ==================================  ================================  ===============================
ss      1.31 to 6.03 ns                     2.59 ns                           2.35 ns
tt      0.80 to 3.37 ns                     1.39 ns                           1.54 ns
ff      0.52 to 2.21 ns                     0.95 ns                           1.01 ns
======  ==================================  ================================  ===============================

On the layout of run route-pass11 this allowed a change of ``scan_en`` between
3 ns after a rising edge of ``clk`` and 3 ns before the next, at the block's
pins. The earliest change is set by the latest clock arrival at the flops,
which is about 1.9 ns later at ss on the present layout (mean 6.43 ns against
4.57 ns on the route-pass11 layout), so that bound has probably moved later
by about as much. Change ``scan_en`` at a quarter of the period (10 ns after
the rising edge of ``clk``), as testers usually do, and treat the window as
unconfirmed until it is measured on the present layout. Hold it at 0 in use.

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
strap ends stand as supply pins in the pin order file. The drop below was
computed with the block fed at these points and nowhere else. The grid is
derived in doc/power_grid.rst.

=================================================  =============================  ================
Figure                                             Value                          Source
=================================================  =============================  ================
Power on the workload at tt                        172.9 mW, 117.7 mW of it the   signoff-third
                                                   macros
Current per rail at 1.8 V, from that power         about 96 mA                    signoff-third
Power of each macro assumed for the drop           6 mW                           specification
Static drop, ``VPWR``                              0.44% (7.95 mV), at a lane-1   signoff-third
                                                   queue macro
Static drop, ``VGND``                              0.51% (9.1 mV), at the same    signoff-third
                                                   point
Limit on each rail                                 3%                             specification
=================================================  =============================  ================

The drop was computed with ideal supplies at the feed points, and your
grid's drop up to those points adds to it. If the 3% is to hold from the chip's
supply, your share at the block's feeds is 2.5% on ``VPWR`` and 2.4% on
``VGND``. The worst point of both rails lies at 1808.95, 1628.11 um, in the
north row's macro ``u_lane1.u_queue.u_sram_lo``, about 400 um west of the
keep-out. The macros' power rests on the specification's assumption and their typical
view, so these figures are estimates. No dynamic drop was analysed, and the
block holds no decoupling cells (the layout of run signoff-third holds
123,333 fill cells and no decap cells).

Keep-out and layers
-------------------

The keep-out is the 300 x 300 um square at the north-east corner of the core,
extended to the die edge, which in die coordinates is x 2218.04 to 2528.24 um
and y 1633.92 to 1944.80 um. It has no rows, a hard placement blockage and
routing obstructions on met1 to met5, so no cell, signal wire or supply strap
enters it. The placed and the routed layout of run signoff-third have none
there. It is kept for the chip's total-dose monitor and its analog routing.
The abstract leaves it open on every layer, and the views of run
signoff-third report the opening from 2218.04, 1633.92 um.

Everywhere else the abstract blocks nwell, pwell, li1 and met1 to met5 over
the whole die, so no chip wire may cross the block outside the keep-out.
Inside, signals use met1 to met4 and met5 carries only the supply straps. The
pins are 2 um deep on met2 (north and south) and met3 (west and east).

Pin order
---------

The slow corner's view session writes ``fef_top.pins``, one line for each
pin shape at the die edge, with port, direction, edge, layer and centre in um
from the die's lower-left corner. It lists the edges in the order west,
north, east, south, and each edge from west to east or from south to north.
A supply net has a line at each strap end. For run signoff-third it holds 964
pins of 849 ports.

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
pins two met3 tracks apart and rounds each to a track, which left 31 pairs
one track apart. The engineering-change stage moves 45 lane pins one track
(0.68 um) north, 31 of lane 3, 10 of lane 2 and 4 of lane 1, so that every
lane pin of the routed layout stands 1.36 um from the next (run north-pins).
The abstract and the pin order file give the moved places. The floorplan's
own places differ for those 45 pins, so take the pins from the views.

Timing models
-------------

Each corner has a timing model for each mode, written in a session with only
that corner loaded, so load one model for each corner and mode of your
analysis. ``fef_top_<corner>.lib`` models func mode and
``fef_top_shift_<corner>.lib`` models shift mode, with ``test_mode`` and
``scan_en`` held as each mode's constraints hold them. The cell is
``fef_top`` in both.

The models are written from the constraints without the driving cells and
without the 5% OCV derate, so that your chip applies its own OCV once. The
10% derate on the macros stays, because their typical view stands in for
every corner, and every figure that includes them is an estimate. Note that
the model writer applies derates only to the check arcs and to the clock's
minimum period and pulse width. The clock-to-output and clock-tree-path arcs
came out the same with and without the 5% derate when both were written for
the layout of run route-pass11.

The slow corner's func model of run signoff-third gives these arcs, for
input slews of 0 ns and a load of 2.3 fF:

=======================================  ===============
Arc at ss                                ns
=======================================  ===============
Setup, ``lane0_data[20]`` falling        -4.743
Hold, ``lane0_data[20]`` rising          4.963
Setup, ``s_axi_wdata[0]`` rising         -4.553
``clk`` to ``out_valid`` rising          8.099
Minimum period of ``clk``                9.792
Minimum high pulse of ``clk``            1.597
Clock tree path of ``clk``, min / max    5.922 / 6.611
=======================================  ===============

The minimum period of ``clk`` is its period less the worst slack between the
block's registers, with the 0.3 ns uncertainty and the two-cycle paths of the
register block counted as the constraints give them. At 9.792 ns it lies
0.18 ns above the 9.615 ns period, so the setup miss inside the block (see
the introduction) remains at ss without the derate, and a timer that checks
the model's minimum period will report ``clk`` at ss. The setup and hold arcs of
the route-pass11 models agreed within 1 ps with timing reports of the same
paths from the netlist and the corner's parasitics, at ss and at ff. That
comparison was not repeated on the models of run signoff-third.

The two modes' models differ only where shift changes the block's timing. In
shift the resets reach every register through the synchronizer bypass, so
at ss ``rst_n`` must be released 7.14 ns before a rising ``clk`` edge, against
-5.95 ns in func. ``axi_aclk`` is a clock of its own in shift and gets its own
minimum period. Neither model times ``scan_en`` or ``test_mode``, which both
modes hold constant, so keep to the ``scan_en`` timing given under Test
mode and scan chains. The kit's scan flops check their data and scan inputs
whatever the scan enable, so both models carry setup and hold arcs for the
functional and the scan inputs.

The constraints of each mode are also written for each corner, as
``fef_top_func_<corner>.sdc`` and ``fef_top_shift_<corner>.sdc``. They are
the block's sign-off constraints, derates and driving cells included, and
read in a timer with only the netlist and the kit's Liberty. The port budgets
count from the clock's arrival at a register near its mean. The file gives
that arrival at its own corner as a number in every input and output delay,
early for ``-min`` and late for ``-max``, and names the register in its
header. So use the file of the corner that you time, with that corner's
SPEF. In run signoff-third the slow corner's register arrives 31 ps earlier
at ff than the fast corner's own, so the slow corner's file would shift the
``core_clk`` port slacks at ff by that much. To time test mode at the chip,
use the netlist, the SPEF and the shift constraints of each corner.

SRAM read access
----------------

Each macro reads while its clock is low, and its read data is captured at the
next rising edge. So the read must finish within the low phase, which leaves
4.39 ns from the falling edge at the macro's clock pin when the capture
register stands beside the macro's pins. The macro's typical Liberty view
gives 0.41 ns, and timing with it passes. On the layout of run signoff-third
the worst read path has +1.229 ns of setup slack at ss (lane 3, high macro)
and the worst +5.060 ns of hold slack at ff (output buffer, low macro)
(``make timing-report``). A circuit simulation of the kit's netlist of the
macro tells a different story (doc/sram_read_access.rst):

=================================  ======  ======================================  ==============
Netlist                            Corner  Falling edge to valid data, worst bit   Run
=================================  ======  ======================================  ==============
the kit's                          ss      3.50 ns (0.89 ns to spare)              kit-ss
leaf cells extracted from layout   tt      5.03 ns (0.64 ns short)                 extracted-tt
leaf cells extracted from layout   ss      wrong data on port 0                    extracted-ss
=================================  ======  ======================================  ==============

The extracted netlist still leaves out the wiring between the macro's cells,
so it is optimistic. All of these are estimates, and they say that the
macros may read wrong data at 104 MHz in slow silicon. Neither sign-off nor
the timing models show this risk. A longer low phase of ``clk`` would help at
tt (about 5.5 ns, not simulated) but not at ss.

The present layout leaves the macro less time than that budget. The capture
registers are placed by the placer, and on the worst path the read data
passes five buffers and inverters and takes 2.30 ns at ss from the macro's
``dout0[1]`` to its register. With sign-off's constraints the read on that
path may therefore take at most about 1.68 ns from the falling edge (the
view's 0.45 ns plus the slack). If the macro read as slowly as the kit's
netlist does at ss (3.06 ns on port 0, which the queues read), that path
would miss by about 1.4 ns, and the worst paths of most other macros would
miss by less. This rests on the same estimates and was not simulated. The
item stays open (``sram_read_access`` in ``signoff/pending``).

Group-energy revision
---------------------

The group-energy revision adds a drop of coherent events whose group
amplitude stays below a programmable threshold. It is planned as a change to
the base's routed layout, with the outline, pins, pin order, macro
placement, power grid and feed points frozen and only the standard cells
placed anew. Its sign-off configuration (``signoff/fef_energy.toml``) holds
the base's limits and freezes the outline, pins, pin order and met5 grid.
The register map does not change, but ``ENERGY_MIN`` and the energy-drop
counters, which read zero in the base revision, become live (interface
description, "Group-energy revision").

The revision has no layout and no views. Its netlist was placed in this
outline by run energy-place and reached 58.10% utilization with 42,442
tracks of placed overflow, against 1 track for the base. The router would
not converge on that, so the revision was not taken further. Its logic lands
in the matcher's band, which the base already fills to the router's limit
(doc/design_review.rst, C3). These notes therefore cover the base only. A
revision that fits would need a larger outline, fewer compare points in the
sum, or the sum moved out of the band, so do not take the frozen abstract
and pin order as settled for it.

================================  ===============================  ==================================
Figure                            Base                             Group-energy revision
================================  ===============================  ==================================
Die                               2528.24 x 1944.80 um             same outline in run energy-place
                                  (signoff-third)
Signal pins and their order       847 (signoff-third)              same pins in run energy-place
Synthesized cells                 89,687 (signoff-third)           96,856 (energy-place)
Utilization                       53.88% (signoff-third)           58.10% (energy-place), planned at
                                                                   about 57%
Placed overflow                   1 track (signoff-third)          42,442 tracks (energy-place)
Placed standard cells             113,874 (signoff-third)          none, no layout
Setup at ss, hold at ff           -0.600 ns, -0.021 ns             none, not routed
                                  (signoff-third)
Static drop, ``VGND``             0.51% (signoff-third)            none, not routed
Power on the workload at tt       172.9 mW (signoff-third)         none, not routed
Scan chain lengths                as above (signoff-third)         none, not routed
Timing models and parasitics      signoff-third                    none, no views
Sign-off                          OPEN (signoff-third)             bench and coverage pass, the
                                                                   rest not run (energy-place)
================================  ===============================  ==================================

Open points
-----------

These affect the chip and are not yet settled:

* Setup at ss misses by 0.600 ns on 36 endpoints inside the block, hold at ff
  misses by 0.021 ns on the held access into one counter, a path from
  ``axi_clk`` to ``core_clk``, and 4 pins exceed the 1 ns slew limit at ss
  (run signoff-third, Clocks). The slow corner's model gives a minimum period
  of 9.792 ns for ``clk`` (Timing models).
* The SRAM read may fail in slow silicon, and on the present layout the read
  paths leave the macro less time than the 4.39 ns budget (SRAM read access).
* The ``scan_en`` window rests on a measurement outside sign-off, made on the
  layout of run route-pass11 and not repeated (Test mode and scan chains).
* The models of run signoff-third were not compared with timing reports, as
  those of run route-pass11 were (Timing models).
* On the routed layout ``core_clk`` reaches its registers 0.60 ns later than
  ``axi_clk`` at ss, although the flow balances the two trees (Clocks).
* The block holds no decoupling cells and no dynamic drop was analysed
  (Power).
* The group-energy revision has no layout or views, because it does not fit
  this outline (Group-energy revision).
