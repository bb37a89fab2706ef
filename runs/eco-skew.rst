eco-skew
========

Run eco-reset-clock with the reset copy's clock left as it was, and the
clock gates chosen after the setup repair instead of before it, on the slow
corner's wires as sign-off extracts them. A gate qualifies when its enable,
its registers' inputs or their reset releases have under 0.1 ns, with 0.3 ns
more on its registers' outputs and 0.2 ns of hold; it gets a ``clkbuf_2``
ahead of its clock pin. Ten gates qualified, two of them the counters' gates
that missed in run release:

.. code-block:: text

   flow: eco delays the clock of u_regs.g_lane[0].g_cause[3].u_counter.u_gate.u_cell by 0.179 ns with 1 buffers (enable and inputs 0.001, outputs 2.375, hold 0.249 ns)
   flow: eco delays the clock of u_regs.g_lane[2].g_cause[6].u_counter.u_gate.u_cell by 0.196 ns with 1 buffers (enable and inputs 0.031, outputs 2.727, hold 0.209 ns)

==============================  ====================  =====================
Figure (sign-off)               eco-reset-clock       eco-skew
==============================  ====================  =====================
Setup at ss                     -0.474 ns, 4 ends     -0.047 ns, 4 ends
Recovery at ss                  -0.089 ns, 15 ends    pass
Hold at ff                      +0.023 ns             +0.014 ns
Slew over 1 ns at ss            3 pins (1.017 ns)     12 pins (1.040 ns)
Clock-pin slew at tt            7 pins (153 ps)       7 pins (154.7 ps)
Antenna nets                    0                     1
==============================  ====================  =====================

The register block's setup and recovery misses are gone. The four setup
misses left are lane 3's jitter product registers (``gradient_x_q[1]`` to
``product_x_q[18]``, -0.047 ns), whose gate the rule passed over, since the
stage read them with more slack than sign-off. Both repairs after the setup
round were undone whole because they left hold at -0.03 ns on the slow
corner's wires, so 12 pins stayed over the slew limit. One net into a matcher
register failed the antenna rule on met4 at 3,218 against 3,130, where the
stage's own check read 801 (run eco-antenna-read). The slow clock pins of lane
1's second counter were passed to the buffer ahead of their leaf, which
changed nothing.
