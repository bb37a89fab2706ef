eco-gates-free
==============

The engineering change of run eco-clock-after with three changes, run again
on the routed layout of run signoff-fourth and judged with ``signoff run
--only slack,electrical,clocks,antenna,parasitics``: the nets of the far load
gates are repaired again with bridges and load gates allowed, the sized clock
cells are legalized with their neighbours free to make room (they then moved
0 to 14.6 um, where one had moved 227 um), and clock gates may be sized too.

=====================================  ====================  ===================
Figure (sign-off)                      eco-clock-after       eco-gates-free
=====================================  ====================  ===================
Setup at ss                            -0.148 ns, 2 ends     -0.141 ns, 1 end
Hold at ff                             +0.009 ns             +0.018 ns
Slew over 1 ns at ss                   none                  none
Clock-pin slew at tt over 150 ps       16 pins (155.8 ps)    7 pins (154.4 ps)
Port skew                              0.785 ns (fails)      pass
Antenna nets                           3                     2
=====================================  ====================  ===================

The last setup miss is the register block's reset copy into one counter's
clock gate. The 7 slow clock pins are the bits of lane 1's second counter
(``g_lane[1].g_cause[2]``), behind a leaf buffer and the buffer ahead of it
that are both ``clkbuf_16`` now, so sizing can't help them further, and the
wire of the leaf net adds the last 18 ps. The two antenna nets (on met4, at
``u_matcher.earliest_frontier[51]`` and at a data input of lane 1's low SRAM)
were the same as in run eco-clock-after. Both runs had taken out every load
gate of the routing stage before the first route, which run signoff-fourth,
clean of antenna faults, had not, so the release's stage takes out only the
load gates that the setup repair leaves over 50 um from their nets' pins.
