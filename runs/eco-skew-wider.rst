eco-skew-wider
==============

The stage of run eco-hold-limits with the clock-gate rule widened to gates
whose enable or registers' inputs have under 0.2 ns (from 0.1 ns), each
lifted toward 0.2 ns by up to three clock buffers. Thirteen gates were
delayed, two of them by two buffers, and the repairs kept hold at 0.05 ns as
in run eco-hold-limits.

==============================  ====================  =====================
Figure (sign-off)               eco-hold-limits       eco-skew-wider
==============================  ====================  =====================
Setup at ss                     -0.061 ns, 4 ends     -0.037 ns, 3 ends
Hold at ff                      +0.008 ns             +0.003 ns
Slew over 1 ns at ss            5 pins (1.043 ns)     4 pins (1.013 ns)
Clock-pin slew at tt            pass                  pass
Antenna nets                    0                     0
==============================  ====================  =====================

Lane 3's product gate was still passed over. Reading the routed layout
again in the layout tool, the stage's own extraction put the worst input of
its registers at -0.26 ns, where sign-off's parasitics, read into the same
tool, give -0.04 ns. The clock arrivals differ by about 0.3 ns at ss and the
data path by about 0.2 ns:

.. code-block:: text

                              stage's extraction   sign-off's SPEF
   lookup gate GCLK           6.01                 6.33
   product_x_q[18]/CLK        15.74                16.02
   data arrival               15.73                15.82
   slack                      -0.26                -0.04

So the rule's absolute thresholds judge a different world from sign-off's.
From run eco-skew-balance on, the rule evens out a gate's input and output
slack instead.
