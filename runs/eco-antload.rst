eco-antload
===========

The engineering-change stage of commit 029804c changed and run again on the
routed layout of run signoff-fourth (the same placement, tree and routes,
rebuilt from an empty folder and found equal), then judged with
``signoff run --only slack,electrical,clocks,antenna,parasitics``.

Causes read from run signoff-fourth:

- Both slew misses (1.019 ns) sat on a counter clock gate's enable net that
  also reached an inverter with an open output 626 um away. Antenna repair
  adds such load gates in place of diodes, and the repairs after it split
  their nets: 95 of the 237 load gates stood over 100 um from every other pin
  of their net, one on a clock net 369 um away.
- The setup repair stopped at -0.264 ns on its own reckoning with 60.6% of
  the core free, because further steps cost more area than the period was
  worth at the default price.
- The clock-pin slew at tt (152 to 156 ps) sat on three leaf nets behind
  clock gates, driven by ``clkbuf_8`` or by a ``clkbuf_16`` with a slow input.

Changes: the stage took out every load gate with an open output before its
first routing, repaired the nets within 70% of their antenna limit with
diodes alone, priced area lower in the setup repair and let it route a round
for any gain (``set_opt_config -area_per_period 20``, ``-all_gains``), and
gave the drivers of register clock pins over 140 ps at tt the next larger
clock buffer before the setup repair.

=====================================  ====================  ===================
Figure (sign-off)                      signoff-fourth        eco-antload
=====================================  ====================  ===================
Setup at ss                            -0.171 ns, 5 ends     -0.035 ns, 4 ends
Recovery at ss                         +0.215 ns             -0.038 ns, 7 ends
Hold at ff                             +0.025 ns             +0.023 ns
Slew over 1 ns at ss                   2 pins (1.019 ns)     none
Clock-pin slew at tt over 150 ps       41 pins (155.7 ps)    16 pins (157.7 ps)
Antenna nets                           0                     1
=====================================  ====================  ===================

The slew misses and the register block's clock-gate enables closed. The last
setup misses moved to lane 3's product in the band (``gradient_x_q`` to
``product_x_q``), where the capture register's gated clock comes 0.7 ns
before the launch register's. Recovery into the counters' resets failed,
after the repair put a ``clkbuf_4`` into the reset's 30-buffer chain from
the register block's copy, which the placer had left at the band's
south-west (207, 585 um). The 16 slow clock pins were new: the setup repair,
which also moves clocks, ran after the clock buffers were sized. With diodes
alone, the nets into an SRAM data input on met4 stayed over the ratio (3,297
against 3,204). So the next try sized the clock buffers after the setup
repair, and let the 70% antenna pass use bridges and load gates again, taking
out afterwards only the load gates that the setup repair leaves over 50 um
from their nets' pins.
