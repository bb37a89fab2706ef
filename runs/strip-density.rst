strip-density
=============

``make place`` on the netlist of commit c6b43b7 (89,687 cells, register
block 86,204 um2 with scan flops, 10,971 more than before its byte carries),
in scratch copies of the flow of commit 2450b18 with the strip's sizing
changed. The placer is the timing-driven one of that flow unless the row says
otherwise.

=======================================  ===========  ============  ==========  =====================
Strip                                    Height (um)  Wire (um)     Placed      Block registers
                                                                    overflow    behind the pins
=======================================  ===========  ============  ==========  =====================
density 0.70, old register area          67.62        5,202,661     19,803      -
density 0.70, old area, not timing       67.62        4,970,619     14,646      -
driven
density 0.70                             73.06        4,866,387     5,042       -
density 0.70, not timing driven          73.06        4,801,347     4,143       -
density 0.70, counters held to the       67.62        4,895,841     23,310      655 of 1,502
strip's east part and the pocket
the same over the whole strip            67.62        5,215,782     35,543      957 of 1,502
density 0.60                             83.94        4,869,057     3,625       582 of 1,502
density 0.50                             97.54        4,587,045     943         784 of 1,502
=======================================  ===========  ============  ==========  =====================

With the strip at its old height the block's counters went into the band,
and the pocket under the keep-out stayed almost empty in the congestion map.
Each step of room behind the pins lowered the overflow, so the strip is now
sized at 0.50 (commit e50d643). The channels beside the east block narrow
from 46.24 to 32.64 um and the band from 990.08 to 960.16 um. The run at 0.50
went on through the whole flow as the next run.
