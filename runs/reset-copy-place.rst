reset-copy-place
================

A placement change tried after run eco-antload, rebuilt from an empty folder
and judged with ``signoff run --only slack,electrical,clocks,antenna,parasitics``.
It was not kept.

The register block's reset copy (``u_regs.u_block_reset``: its register and
bypass) has no net of its own but the one between its two cells, and the
placer had left it at the band's south-west (207, 585 um), about 3 mm along
the routes from the counters in the strip's east. The change moved both
cells, and the chain of single buffers behind them, to the middle of the
1,335 cells that the copy's fanout reaches (1435.6, 1822.1 um) after the
global placement, before the scan chains were stitched. The engineering
change of this run sized the slow clock leaves after the setup repair, and
its 70% antenna pass put bridges first and diodes after, with no load gate.

The placement itself came out with no overflow (1 track before), and 603
tracks after the tree (393 before). The routed layout was worse in every
other way. The copy is a scan flop, so the chains were stitched anew and the
whole placement moved from there on:

=====================================  ====================  ===================
Figure (sign-off)                      eco-antload           reset-copy-place
=====================================  ====================  ===================
Setup at ss                            -0.035 ns, 4 ends     -0.721 ns, 72 ends
Hold at tt and ff                      pass                  -0.120 ns, -0.103 ns
Slew over 1 ns at ss                   none                  3 pins (1.313 ns)
Antenna nets                           1                     17
=====================================  ====================  ===================

The worst setup paths ran from ``u_regs.request_low`` into the counters, and
the hold misses in lane 2's judge. The 17 antenna nets were all on met4, where
no bridge can go higher. No clock pin was left over 140 ps at tt by the
stage's own count. The tie cell of the copy's constant input
stayed where the placer had put it, so that net crossed the die and broke the
slew limit. The change was dropped. The engineering change of the next run
keeps the placement of run signoff-fourth.
