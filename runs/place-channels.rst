place-channels
==============

``make synth place check-floorplan picture`` on the RTL of commit 624a953
(823,694 um\ :sup:`2`), with the floorplan and placement settings that run
congestion-trial chose, followed by the early sign-off run on the placed DEF.

Cause
-----

In place-repair the timing was met, but the router overflowed by 39,384
tracks. Cells that the placer had put behind the macros, in the free corner
east of the south row, in the strip and in the east block's channels, had
their nets to the band cross the macros, where the router has no tracks. The
router also ran met3 and met4 between their tracks when short, which reads
11% and 50% more capacity on them than detailed routing has.

Fix
---

* The south row stands at the east end of the south edge, so that the free
  corner lies beside the band (``flow/floorplan.tcl``).
* The strip holds the register block at a density of 0.70, not 0.53, and is
  67.62 um high.
* The placer packs to 0.80. While it places globally, the east block's
  channels are held to 40% and the strip west of the north pins to 20%.
* The router keeps to the tracks. The rails, straps and macros are in its
  capacity already, so no layer adjustment is set.
* The ``test_mode`` port gets a buffer and repair sees its net, which case
  analysis had hidden from it (4.35 ns of slew before).
* The constraints give the 0 to 1.0 ns offset window of ``axi_aclk`` as extra
  uncertainty between the clocks (1.0 ns on core-to-AXI hold and on AXI-to-core
  setup). Sign-off refused the source latency on ``axi_clk`` that stood there
  before: "axi_clk: a source latency on a generated clock replaces the
  measured one".

.. code-block:: text

   flow: channel 924.80 to 984.64 um held to 40% while placing globally
   flow: strip west of 1126.63 um held to 20% while placing globally
   flow: placed setup WNS 0.466 ns, TNS 0.000 ns, hold worst -0.269 ns (func mode)
   Total          1840621        691525           37.57%             3 /  7 / 1149

The global router's tightest area lay at (2125.2, 1628.4) to (2152.8, 1656.0)
um, at 263% of what detailed routing can fill, and 11.7% of the die was above
100%.

=============================  ================  ================
Figure                         place-repair      place-channels
=============================  ================  ================
Synthesized cell area          810,363 um2       823,694 um2
Setup WNS / TNS, func          +0.227 / 0 ns     +0.466 / 0 ns
Hold, ideal clocks (ss)        -0.78 ns          -0.269 ns
Overflow, off tracks           39,384            7
Overflow, kept to tracks                         1,149
met1 / met2 / met3 / met4      6,151 / 14,419 /  30 / 575 /
                               5,896 / 12,918    41 / 503
Die over what routing fills    27.8%             11.7%
=============================  ================  ================

The placed cells take 993,463 um\ :sup:`2`, 64.2% of the placeable area.

Seeds 2 and 3 of the same flow gave 1,029 and 1,165 tracks and +0.316 and
+0.429 ns. With a uniform adjustment of 0.2 on every layer the router reads
6,395 tracks. The remaining overflow lies in the corridor beside the keep-out,
where the two parts of the register block and the north pins meet.

``make check-floorplan`` holds (utilization 53.19%, no cell or wire in the
keep-out, 1,526 movable cells in the halos). The early sign-off run
(``signoff run signoff/fef.toml --early build/flow/place.def``) passed lock,
placement, exceptions and constrained, and failed sdc on two items of shift
mode that the limits do not cover yet:

.. code-block:: text

   fail input_delay/shift: att_frame[0], att_frame[1], att_frame[2] and 691 more: no [[timing.port]]
        gives input_ns (the SDC has [0, 10] ns as written at ss_100C_1v60)
   fail output_delay/shift: att_ready, lane0_ready, lane1_ready and 92 more: no [[timing.port]]
        gives output_ns (the SDC has [0, 10] ns as written at ss_100C_1v60)

What failed or was not checked
------------------------------

Detailed routing was not run, so whether 1,149 tracks of overflow close is
open. The hold figures are at ss with ideal clocks. Ten core-to-AXI paths miss
hold by up to 0.27 ns with the 1.0 ns window, and hold repair waits for the
clock tree. In the placement estimate, 21 unlimited SRAM inputs (``din0``,
``csb0``, ``web0``) read 0.50 to 0.60 ns of slew, over the view's default of
0.5 ns, which the timer does not apply, so repair leaves them. The fanout limit
of 20 binds the clock tree's leaves too, which no run has built yet. Setup
repair rebuilt 445 cones of logic, which the equivalence check will have to
prove.
