eco-clock-after
===============

The engineering change of run eco-antload, changed after it and run again on
the same routed layout of run signoff-fourth, then judged with ``signoff run
--only slack,electrical,clocks,antenna,parasitics``. The 70% antenna pass
could use bridges and load gates again. After the setup repair the stage took
out the 93 load gates that stood over 50 um from every other pin of their
net, repaired those nets with diodes, and then gave the drivers of register
clock pins over 140 ps at tt the next larger clock buffer (14 of them).

=====================================  ====================  ===================
Figure (sign-off)                      eco-antload           eco-clock-after
=====================================  ====================  ===================
Setup at ss                            -0.035 ns, 4 ends     -0.148 ns, 2 ends
Recovery at ss                         -0.038 ns, 7 ends     pass
Hold at ff                             +0.023 ns             +0.009 ns
Slew over 1 ns at ss                   none                  none
Clock-pin slew at tt over 150 ps       16 pins (157.7 ps)    16 pins (155.8 ps)
Port skew of ``core_clk`` at ss        pass                  0.785 ns on 2 of
                                                             1,053 (at most 0.5)
Antenna nets                           1                     3
=====================================  ====================  ===================

The two setup misses were again the register block's reset copy into two
counters' clock gates. The 16 slow clock pins, in lane 0's refusal ranges,
were the same as in run eco-antload. Their leaf buffer was one of those
sized, and the legalization, which held every other cell in place, had moved
it 227 um from its loads in the full band. The two port registers over the skew limit
(``u_regs.pulse_q``) came 0.79 ns after their clock's mean, where the setup
repair, which may move the clocks of late registers, had delayed them. The
three antenna nets were on met4, two of them nets whose far load gate had
given way to diodes alone. The stage of the release run lets those nets take
bridges and load gates again, legalizes the sized clock cells with their
neighbours free to make room, and may size clock gates as well.
