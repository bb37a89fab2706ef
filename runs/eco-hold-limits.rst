eco-hold-limits
===============

The stage of run eco-antenna-read, with the setup round and the final limits
round asked to keep hold at 0.05 ns on the slow corner's wires, in place of
skipping hold. Their rounds were no longer undone: the setup call kept three
rounds (against one in run eco-antenna-read) and the limits call kept both.

==============================  ====================  =====================
Figure (sign-off)               eco-antenna-read      eco-hold-limits
==============================  ====================  =====================
Setup at ss                     -0.047 ns, 4 ends     -0.061 ns, 4 ends
Hold at ff                      +0.0005 ns            +0.008 ns
Slew over 1 ns at ss            12 pins (1.038 ns)    5 pins (1.043 ns)
Clock-pin slew at tt            pass                  pass
Antenna nets                    0                     0
==============================  ====================  =====================

The five slow pins all sit on one net, driven by a buffer of the final
repair (``load_slew43564``), which that repair read under 0.97 ns and
sign-off read at 1.042 ns. The repairs aim 8% under the slew limit from run
eco-skew-hold on. Setup is again lane 3's jitter product registers.
