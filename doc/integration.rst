Integration notes
=================

The false-event filter (``fef_top``) is delivered as a hard block of
2528.24 x 1944.80 um with 847 signal pins on its four edges, two supply nets
and a 300 x 300 um keep-out at its north-east corner. It runs on two clocks
from one source, has one reset for each clock domain, and is tested by full
scan in 16 chains. Two revisions are delivered in the same outline and pins.
The base revision comes first. The group-energy revision follows as a change
to the base's layout. This document tells you what the chip must provide at
the block's boundary and what the hand-off views model.

The figures for the base revision come from the layout of run route-pass11
(commit c37ef9a) and from the whole sign-off run on that layout, run
signoff-second. Both are recorded in runs/. The block is not signed off.
Setup at ss misses by 0.591 ns on 18 register-block paths, and 83 pins exceed
the 1 ns slew limit at ss (run signoff-second, ``signoff/pending``). The RTL
of the register block has changed since that layout. Its core registers take
a registered copy of the core reset (see Resets), and each counter has
registered carries between its bytes. Run route-mouths laid out the netlist
with the reset copy, and sign-off's slack check then failed by 2.073 ns in
the counters' carry chains, which the carries answer. No layout with the
carries has been routed yet, so the figures below describe the earlier
layouts named with them.

Hand-off views
--------------

``make views`` writes the views of the routed layout to
``build/flow/views/handoff``, and ``make gds`` writes the layout to
``build/flow/final.gds``. Each corner is written in a session of its own,
with only that corner's libraries loaded, and the slow corner's session also
writes the views that have no corner. The present view script (commit
1e6da34) was run on the layout of run route-pass11, and its models were
checked against timing reports at ss and ff. No views of a later layout have
been written.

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
The input load is the pin capacitance in the slow corner's timing model of
run route-pass11.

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
     - 3.7 to 78.6
   * - Filtered stream
     - ``out_valid``, ``out_ready``, ``out_data[63:0]``
     - 66
     - east, met3
     - ``core_clk``
     - 5.0
     - 11.4
   * - Attitude
     - ``att_*``
     - 29
     - north, met2
     - ``core_clk``
     - 4.8
     - 4.9 to 16.2
   * - AXI4-Lite
     - ``s_axi_*``
     - 98
     - north, met2
     - ``axi_clk``
     - 8.5
     - 0.5 to 49.6
   * - AXI clock and reset
     - ``axi_aclk``, ``axi_aresetn``
     - 2
     - north, met2
     - clock, asynchronous
     -
     - 5.9, 4.6
   * - Core clock and reset
     - ``clk``, ``rst_n``
     - 2
     - south, met2
     - clock, asynchronous
     -
     - 25.3, 3.7
   * - Test controls
     - ``test_mode``, ``scan_en``
     - 2
     - south, met2
     - static
     -
     - 12.5, 4.1
   * - Scan
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 32
     - south, met2
     - the chain's clock
     - 4.8 in func, 10.0 in shift
     - 3.7 to 15.7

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
core_clk    ``clk``       9.615 ns (104 MHz)                   40 ns (25 MHz)     4.568 / 2.529 / 1.672 ns
axi_clk     ``axi_aclk``  ``clk`` divided by 2 (19.23 ns)      40 ns, with clk    4.486 / 2.476 / 1.624 ns
==========  ============  ===================================  =================  ============================

The mean arrivals are those of run signoff-second, from the clock pin to the
block's registers. Both trees were balanced to the same mean arrival at ss,
and they differ there by 0.08 ns.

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

Sign-off timed every crossing path with these at ss, tt and ff. Hold passed
at every corner, by +0.118 ns at worst (ff), and the only setup misses are
the register-block paths named above (run signoff-second).

The port budgets count from the mean arrival, so your clock tree must reach
the block's clock pins earlier than your registers at its boundary by that
arrival, for example 4.57 ns at ss for ``clk``. The timing models carry the
block's tree as clock-tree-path arcs, which your clock tree builder can use
as the pins' insertion delay. The block's registers at its ports lie within
0.407 ns (``core_clk``) and 0.118 ns (``axi_clk``) of the mean at ss, against
0.5 ns and 0.577 ns allowed (run signoff-second).

In shift the tester drives both clock pins at 40 ns. The shift constraints
take them in phase. No capture mode is timed of its own. A capture cycle uses
the functional paths, whose hold was closed with ``axi_aclk`` 0 to 1.0 ns after
``clk``, so keep the test clocks within that window as well.

Resets
------

``rst_n`` resets the core domain and ``axi_aresetn`` the AXI domain. Each is
asserted asynchronously and released through a two-flop synchronizer on its
own clock. The register block's core registers (the counters, the access
handshake and the source of the core-reset flag) take a registered copy of
the synchronized core reset, which is placed with them. The copy is asserted
together with the core reset and released one ``clk`` cycle later. No event
can be counted in that cycle, and the minimum lengths do not change. The copy
was added after run route-pass11 to shorten the reset net into the counters'
clock gates, where sign-off found the setup miss. On the layout of run
route-mouths, which has the copy, sign-off's worst setup path ran through a
counter's carry chain instead (-2.073 ns).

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
reset. The four-state run on the routed netlist of run route-pass11 found
none of the 11 control outputs unknown after reset.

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
20 ns bound, with 10.8 ns to spare at ss (run signoff-second). Change them no
later than 20 ns before a rising clock edge.

=========================  ============  ===========  =============
Chains                     Clock         Flops each   Polarity
=========================  ============  ===========  =============
0 to 3, 7, 8, 12, 13       ``clk``       1,057        non-inverting
4 to 6, 9 to 11, 14        ``clk``       1,058        non-inverting
15                         ``axi_aclk``  94           non-inverting
=========================  ============  ===========  =============

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. The lengths come from
the chain trace of the routed netlist of run route-pass11 (``make
scan-flush``, which then flushed every chain), and the floorplan check of that
run found the same lengths in its placed layout. The chains hold all 15,956
flops. The longest needs 1,058 shift cycles, or 42.3 us at 25 MHz. The
registered reset copy and the counters' byte carries add 109 flops on
``clk`` (one for the copy and three for each of the 36 counters), so the
chains on ``clk`` will grow by about seven flops each. The lengths are to be
confirmed on the next routed layout.

``scan_en`` is held by case analysis in each timed mode, at 0 in func and at
1 in shift, so sign-off gives it no budget. It has a buffer tree of its own
to the 16,416 scan-enable pins of the flops and clock gates. The table gives
its timing on the layout of run route-pass11, with each corner's parasitics
from the views, both clocks at 40 ns in phase, and neither derates nor
uncertainty. This measurement is not part of sign-off.

======  ==================================  ================================  ===============================
Corner  Reaches its pins after the port     Earliest change after a clk edge  Latest change before the next
======  ==================================  ================================  ===============================
ss      1.31 to 6.03 ns                     2.59 ns                           2.35 ns
tt      0.80 to 3.37 ns                     1.39 ns                           1.54 ns
ff      0.52 to 2.21 ns                     0.95 ns                           1.01 ns
======  ==================================  ================================  ===============================

Change ``scan_en`` only between 3 ns after a rising edge of ``clk`` and 3 ns
before the next, at the block's pins. The tester's usual change at a quarter
of the period (10 ns) lies well inside. Hold it at 0 in use.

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
Power on the workload at tt                        170.8 mW, 117.7 mW of it the   signoff-second
                                                   macros
Current per rail at 1.8 V, from that power         about 95 mA                    signoff-second
Power of each macro assumed for the drop           6 mW                           specification
Static drop, ``VPWR``                              0.59% (10.7 mV), at a lane-1   signoff-second
                                                   queue macro
Static drop, ``VGND``                              0.44% (7.95 mV), in the        signoff-second
                                                   corridor beside the keep-out
Limit on each rail                                 3%
=================================================  =============================  ================

The drop was computed with ideal supplies at the feed points, and your
grid's drop up to those points adds to it. If the 3% is to hold from the chip's
supply, your share at the block's feeds is 2.4% on ``VPWR`` and 2.5% on
``VGND``. The macros' power rests on the specification's assumption and their
typical view, so these figures are estimates. No dynamic drop was analysed,
and the block holds no decoupling cells (route-pass11 placed 128,643 fill
cells and no decap cells).

Keep-out and layers
-------------------

The keep-out is the 300 x 300 um square at the north-east corner of the core,
extended to the die edge, which in die coordinates is x 2218.04 to 2528.24 um
and y 1633.92 to 1944.80 um. It has no rows, a hard placement blockage and
routing obstructions on met1 to met5, so no cell, signal wire or supply strap
enters it. The placed and the routed layout of run route-pass11 have none
there. It is kept for the chip's total-dose monitor and its analog routing. The abstract
leaves it open on every layer, and the views of run route-pass11 report the
opening from 2218.04, 1633.92 um.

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
A supply net has a line at each strap end. For run route-pass11 it holds 964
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
     - y 536.86 to 1373.26
     - 1.36
   * - north, west to east
     - ``att_valid``, ``att_ready``, ``att_frame``, ``att_motion_x``,
       ``att_motion_y``, ``axi_aclk``, ``axi_aresetn``, then the AW, W, B, AR
       and R channels, each with valid and ready first and bit 0 first
     - x 1126.77 to 2186.61
     - 8.28
   * - east, south to north
     - ``out_data[63]`` to ``out_data[32]``, ``out_ready``, ``out_valid``,
       ``out_data[31]`` to ``out_data[0]``
     - y 534.82 to 1374.62
     - 12.92
   * - south, west to east
     - ``rst_n``, ``test_mode``, ``scan_en``, then ``scan_in[i]`` and
       ``scan_out[i]`` for each chain from 0 to 15, and ``clk`` alone
       further east at x 1075.71
     - x 22.31 to 350.75
     - 9.66

The routed layout moves ``lane3_data[47]`` one track to 678.30 um to clear
its neighbour, and the pin order file gives it there.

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
are the same with and without the 5% derate, so only the others changed
from the route-pass11 models.

Taking the derate out changed the slow corner's model of the route-pass11
layout as follows. The figures are for input slews of 0 ns and a load of
2.2 fF.

=======================================  ===============  ===============
Arc at ss (ns)                           With 5% derate   Without
=======================================  ===============  ===============
Setup, ``lane0_data[20]`` falling        -2.760           -2.999
Hold, ``lane0_data[20]`` rising          3.428            3.185
Setup, ``s_axi_wdata[0]`` rising         -2.873           -3.132
``clk`` to ``out_valid`` rising          5.337            5.337
Minimum period of ``clk``                9.952            9.335
Minimum high pulse of ``clk``            1.618            1.203
Clock tree path of ``clk``, min / max    3.545 / 4.508    3.545 / 4.508
=======================================  ===============  ===============

Each setup and hold figure agrees within 1 ps with a timing report of the
same path from the netlist and the corner's parasitics, with the derate for
the old model and without it for the new one, at ss and at ff. The minimum
period of ``clk`` is its period less the worst slack between the block's
registers, with the 0.3 ns uncertainty and the two-cycle paths of the
register block counted as the constraints give them.

The two modes' models differ only where shift changes the block's timing. In
shift the resets reach every register through the synchronizer bypass, so
at ss ``rst_n`` must settle 5.82 ns before a rising ``clk`` edge, against
-2.87 ns in func. ``axi_aclk`` is a clock of its own in shift and gets its own
minimum period. Neither model times ``scan_en`` or ``test_mode``, which both
modes hold constant, so keep to the ``scan_en`` window given under Test mode
and scan chains. The kit's scan flops check their data and scan inputs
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
SPEF. At ff the slow corner's register would shift the port slacks by up to
16 ps. To time test mode at the chip, use the netlist, the SPEF and the shift
constraints of each corner.

SRAM read access
----------------

Each macro reads while its clock is low, and its read data is captured at the
next rising edge. So the read must finish within the low phase, which leaves
4.39 ns from the falling edge at the macro's clock pin. The macro's typical
Liberty view gives 0.41 ns, and timing with it passes. A circuit simulation
of the kit's netlist of the macro tells a different story
(doc/sram_read_access.rst):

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
tt (about 5.5 ns, not simulated) but not at ss. The item stays open
(``sram_read_access`` in ``signoff/pending``).

Group-energy revision
---------------------

The group-energy revision adds a drop of coherent events whose group
amplitude stays below a programmable threshold. It is delivered as a change
to the base's routed layout. The outline, pins, pin order, macro placement,
power grid and feed points stay frozen, and only the standard cells are
placed anew. It has its own sign-off configuration (``signoff/fef_energy.toml``,
not yet written) with the base's limits. You can therefore plan the chip with
the base's abstract and pin order. The netlists, timing models, parasitics
and constraints will change. The register map does not change, but
``ENERGY_MIN`` and the energy-drop counters, which read zero in the base
revision, become live (interface description, "Group-energy revision").

No run of the revision exists yet. Rows marked **open** are to come from its
layout and sign-off run.

================================  ===============================  ==================================
Figure                            Base                             Group-energy revision
================================  ===============================  ==================================
Die                               2528.24 x 1944.80 um             same, frozen
                                  (route-pass11)
Signal pins and their order       847 (route-pass11)               same, frozen
Utilization                       53.2% (route-pass11)             **open**, planned at about 57%
Placed standard cells             107,595 (route-pass11)           **open**
Setup at ss, hold at ff           -0.591 ns, +0.118 ns             **open**
                                  (signoff-second)
Static drop, ``VPWR``             0.59% (signoff-second)           **open**
Power on the workload at tt       170.8 mW (signoff-second)        **open**
Scan chain lengths                as above (route-pass11)          **open**
Timing models and parasitics      route-pass11                     **open**
Sign-off                          OPEN (signoff-second)            **open**
================================  ===============================  ==================================

The revision's logic lands in the matcher's band, which is already the most
crowded part of the block, and no trial placement of it has been run
(doc/design_review.rst, C3).

Open points
-----------

These affect the chip and are not yet settled:

* Setup at ss and the slew of long register-block nets miss their limits in
  run signoff-second (Clocks). On the layout of run route-mouths setup missed
  by 2.073 ns in the counters' carry chains, and the byte carries that answer
  this have not been routed yet.
* Every view of the base, and every figure here, comes from a layout without
  the counters' byte carries (Hand-off views). The scan chain lengths will
  change with the added flops (Test mode and scan chains).
* The SRAM read may fail in slow silicon (SRAM read access).
* The ``scan_en`` window rests on a measurement outside sign-off (Test mode
  and scan chains).
* The block holds no decoupling cells and no dynamic drop was analysed
  (Power).
* Every figure of the group-energy revision is still to come.
