eco-skew-balance
================

The stage of run eco-skew-hold with the clock-gate rule evening out slack: a
gate whose enable or registers' inputs have under 0.2 ns, with 0.2 ns more on
its registers' outputs, gets clock buffers for half the difference (up to
what its inputs lack, one to three ``clkbuf_2`` at about 0.22 ns each). Since
the stage's extraction reads data paths slower and clocks faster than
sign-off's by similar amounts on both sides of a gate, the difference carries
over where the figures do not. Twenty-one gates were delayed, among them lane 3's
product gate:

.. code-block:: text

   flow: eco delays the clock of u_lane3.u_jitter_test.u_product_gate.u_cell by 0.204 ns with 1 buffers (enable and inputs -0.280, outputs -0.035, hold 0.217 ns)

==============================  ====================  =====================
Figure (sign-off)               eco-skew-hold         eco-skew-balance
==============================  ====================  =====================
Setup at ss                     -0.051 ns, 4 ends     +0.020 ns
Hold at ff                      +0.033 ns             +0.028 ns
Slew over 1 ns at ss            pass                  pass
Clock-pin slew at tt            pass                  pass (139.5 ps)
Antenna nets                    0                     0
Port skew                       pass                  pass (0.353 ns)
==============================  ====================  =====================

Every check of the partial run passed; its only failures were the four
pending rows (slack, electrical, antenna and clocks) under which nothing
failed any more, and they were removed. The layout's routes were clean at the
end of the stage (0 router violations). The margin is thin: setup +0.020 ns at
ss, hold +0.028 ns at ff. DRC, LVS and the rest of sign-off were not run on
this layout; they run in the whole sign-off that follows
(runs/signoff-closure.rst).
