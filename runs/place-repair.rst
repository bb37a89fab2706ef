place-repair
============

``make synth place`` with the placement script's repair steps, on the
floorplan of place-strip. The RTL was the pipelined version that was being
written at the time (810,363 um\ :sup:`2`, uncommitted on top of 04e1086).

Cause
-----

Run place-strip stopped after ``repair_design``. Its worst paths ran from
``rst_n`` and from the core reset synchronizer to the reset pins and the
clock-gate enables, through chains of up to 35 buffers that timing-driven
placement had strung along the reset net, because no fanout limit asked for a
tree:

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_matcher.g_lane[1].u_judge.head_valid$_DFF_PP0_
             (recovery check against rising-edge clock core_clk)
     9.725   data arrival time
    -5.321   slack (VIOLATED)

The SRAM pin drivers also stood on every ``din0`` pin, which the kit's view
does not limit (196 chains of 304).

Fix
---

The constraints set a fanout limit of 20, so that ``repair_design`` builds
trees for the core reset, ``scan_en`` and the clock-gate enables. Setup is
repaired after legalizing (``repair_timing -setup``), and hold is left for the
clock tree. The drivers stand only on the buses that the kit's view limits to
0.04 ns (``addr0``, ``wmask0``, ``addr1``), read from the view itself. A second
session writes the timing reports by path group in func mode.

.. code-block:: text

   sram drivers: pins limited in the kit's view: addr0 wmask0 addr1
   sram drivers: 108 pins driven, farthest last stage 10.20 um from its pin, centre to centre
   flow: placed setup WNS 0.227 ns, TNS 0.000 ns, hold worst -0.776 ns (layout mode)
   Startpoint: rst_n (input port)
   Endpoint: u_core_reset_sync.stage1$_DFF_PN0_
     2.171   slack (MET)

============================  ==============  ==============
Figure                        place-strip     place-repair
============================  ==============  ==============
Synthesized cell area         803,368 um2     810,363 um2
Setup WNS, all paths          -5.79 ns        +0.227 ns
Setup TNS                     -11,898 ns      0
Hold, ideal clocks (ss)       -0.73 ns        -0.78 ns
SRAM pins with a driver       304             108
Global-route overflow         98,781          39,384
Die over what routing fills   54.7%           27.8%
============================  ==============  ==============

The overflow of both runs was measured with the router allowed to route the
upper layers off their tracks (see place-channels). By layer it was 6,151,
14,419, 5,896 and 12,918 tracks on met1 to met4.

What was not checked
--------------------

The RTL changed between the two runs, so the gain on the core's own data paths
is partly the RTL's pipelining and was not separated from the repair's share.
The timing-group reports of this run took the first path group's slack as the
group's worst, which was fixed in place-channels. Only placement seed 1 was
run.
