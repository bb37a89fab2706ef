scan-stitch-trial
=================

A trial of stitching the 16 scan chains by location after the first global
placement, on the RTL and flow of run place-review-fixes. The stitching
script traced each flop's clock back to ``clk`` or ``axi_aclk``, gave each
domain chains in proportion to its flops (15 chains of 1,057 to 1,058 flops
on ``core_clk``, one of 94 on ``axi_clk``), cut each domain's flops by x into
columns of equal count, and ran each chain up and down four strips of its
column so that it starts and ends near the scan pins at the south-west. No
chain ended on a synchronizer's first stage, and the floorplan check walked
all 16 chains from ``scan_in`` to ``scan_out``.

=================================  ==================  ==================
Figure                             place-review-fixes  scan-stitch-trial
=================================  ==================  ==================
Setup WNS / TNS, func, ss          +0.458 / 0 ns       +0.307 / 0 ns
Global-route overflow              609                 1,769
met1 / met2 overflow               44 / 274            220 / 761
Wire length estimate               7,019,458 um        7,183,173 um
Die over routing capacity          14.2%               15.9%
=================================  ==================  ==================

The tall strips make long vertical runs on met2, and every chain also runs
from the south-west pins out to its column, so overflow nearly tripled. The
stitching was not kept. The next attempt orders flops within small local
bins and spreads the scan pins along the south edge. The early sign-off run
also showed that stitched scan ports need a port budget in func mode, which
the configuration does not give yet.
