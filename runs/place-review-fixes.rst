place-review-fixes
==================

``make place check-floorplan`` on commit 1f9783f, which carries the RTL
fixes of the review of the changed plan (same-pixel neighbours, the newest
position through quiet frames, the AXI request at a core reset), with the
flow and settings of run place-channels.

.. code-block:: text

   standard cells 88488
   flow: die 2528.24 x 1944.80 um, core 2507.92 x 1923.04 um, placeable 1548554 um2, utilization 53.2%
   Total          1840745        705201           38.31%             4 /  9 / 609
   flow: 10 slew, capacitance and fanout violations off the clock nets
   flow: placed setup WNS 0.458 ns, TNS 0.000 ns, hold worst -0.283 ns (func mode)
   flow: worst slew at a limited SRAM pin (addr0, wmask0, addr1) 0.0368 ns, kit limit 0.04 ns

==============================  ================  ==================
Figure                          place-channels    place-review-fixes
==============================  ================  ==================
Synthesized cells               88,088            88,488
Synthesized cell area           823,694 um2       823,652 um2
Placed standard cells           100,050           101,936
Setup WNS / TNS, func, ss       +0.466 / 0 ns     +0.458 / 0 ns
Hold, ideal clocks (ss)         -0.269 ns         -0.283 ns
Global-route overflow           1,149             609
Electrical violations           0                 10
==============================  ================  ==================

The outline and the feed points are unchanged. The router's tightest gcells
lay at (2221.8, 1628.4) to (2249.4, 1656.0) um, at 238% of what detailed
routing can fill, with 14.2% of the die above 100%. The overflow still sits in
the corridor beside the keep-out. The ten electrical violations are the
macros' own 0.03 pF limit on ``dout0`` of three queue macros, exceeded by
up to 0.01 pF: the capture registers stand where the placer put them, not
against the data pins as the plan asks. Placing them at the pins by script,
as the drivers are, is left for the routing work. Hold waits for the clock
tree. Detailed routing was not tried.
