eco-near-gates
==============

The engineering change of commit 5afffc1, run on the routed layout of run
signoff-fourth and judged with ``signoff run --only
slack,electrical,clocks,antenna,parasitics``. Between run eco-gates-free and
this one the stage was tried once more without taking out any load gate of
the routing stage (an SRAM chip-select net on met3 then failed the antenna
rule at 3,603 against 2,774, and an antenna buffer of the repair after the
setup round left 17 pins at up to 1.13 ns). This run takes out, before its
first route, only the routing stage's load gates that stand over 50 um from
every other pin of their net (43 of them), and after the setup repair those
that the repair left so far (94). The release run's stage is this one, and
its log matches this run's line for line.

=====================================  ====================  ===================
Figure (sign-off)                      eco-gates-free        eco-near-gates
=====================================  ====================  ===================
Setup at ss                            -0.141 ns, 1 end      -0.107 ns, 7 ends
                                                             (0.188 ns in all)
Hold at ff                             +0.018 ns             -0.004 ns, 1 end
Slew over 1 ns at ss                   none                  4 pins (1.010 ns)
Clock-pin slew at tt over 150 ps       7 pins (154.4 ps)     7 pins (153.0 ps)
Port skew                              pass                  pass
Antenna nets                           2                     1
=====================================  ====================  ===================

The setup misses are the register block's reset copy into counters' clock
gates (-0.107 ns) and the jitter tests' arithmetic of lanes 2 and 3 in the
band (-0.047 ns at worst), whose capture registers' gated clocks come about
0.7 ns before their launch registers'. The hold miss is one path in lane 1's
refusal ranges. The slew misses are on a repair buffer and an antenna buffer.
The antenna net runs into a data input of lane 1's low SRAM on met4, at a
ratio of 3,985 against 3,843, which the stage's own check passes. The slow
clock pins are the 7 registers of lane 1's second counter, behind a leaf
buffer and a buffer ahead of it that are both the largest clock buffer.

Across the five engineering-change runs on this one routed layout (runs
eco-antload, eco-clock-after and eco-gates-free, the try above and this one)
the misses stayed within 0.15 ns of setup, 0.04 ns of recovery, 5 ps of
hold, 0.13 ns of slew, 8 ps of clock-pin slew and three antenna nets, but
moved between classes with each change, so none of the runs met every limit
at once.
