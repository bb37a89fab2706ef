eco-skew-hold
=============

The stage of run eco-skew-wider with three changes to the routed repairs
(tools hooks): hold is repaired to 0.15 ns on the fast corner's wires (from
0.10 ns), slews are repaired 8% under their limit (from 3%), and the clock-gate
rule asks 0.1 ns of hold (from 0.2 ns). The rule now printed the gates that it
passed over, among them lane 3's product gate:

.. code-block:: text

   flow: eco leaves the clock of u_lane3.u_jitter_test.u_product_gate.u_cell (enable and inputs -0.280, outputs -0.035, hold 0.217 ns)

==============================  ====================  =====================
Figure (sign-off)               eco-skew-wider        eco-skew-hold
==============================  ====================  =====================
Setup at ss                     -0.037 ns, 3 ends     -0.051 ns, 4 ends
Hold at ff                      +0.003 ns             +0.033 ns
Slew over 1 ns at ss            4 pins (1.013 ns)     pass
Clock-pin slew at tt            pass                  pass
Antenna nets                    0                     0
==============================  ====================  =====================

Slew and hold now pass with room. The setup misses are lane 3's jitter
product registers again: the stage read both their inputs and their outputs
as failing (-0.280 and -0.035 ns), where sign-off reads -0.05 ns and about
+0.25 ns, so no absolute rule on the stage's figures chooses that gate.
