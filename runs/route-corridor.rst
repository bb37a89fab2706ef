route-corridor
==============

The first runs through the clock trees and routing, on the RTL of commit
1f9783f with the scan chains stitched in compact regions (commit 63ef8a2 and
the trials before it). Each variant was judged at the global route after the
clock tree and repair, and detailed routing was started only on the last.

Scan stitching in bands
-----------------------

Each clock domain is cut into compact regions by bisection, one a chain, and
each chain runs to and fro along 30 um bands. The placed overflow went from
609 tracks unstitched to 775 (run scan-stitch-trial had 1,769 with tall
strips).

Clock trees
-----------

With the tree builder left free, the core tree was built 2.3 ns later than it
needed to be, so that the core-to-AXI paths met their 1.05 ns hold
uncertainty without hold cells ("A tree is built to end up to 2293 ps later
than it could"), and the two trees' mean arrivals ended 1.5 ns apart. With the
wait turned off, the core tree reached its registers at 4.71 ns and the AXI
tree at 2.06 ns (ss). The clock stage now adds delay cells at the earlier
root until the mean arrivals are within half a cell's delay; three
``clkdlybuf4s50_2`` brought the gap to 0.05 ns. A first version with a
tolerance below half the cell's delay oscillated between the roots and was
corrected. After the tree, setup was +0.010 ns and hold +0.056 ns (func, ss
and ff).

First detailed route
--------------------

After the tree and repair the global route overflowed by 5,313 tracks, and
detailed routing stopped at 9,127 violations ("the count no longer falls").
8,000 of them lay within 250 um of the corridor between the north row and
the keep-out:

.. code-block:: text

   detailed routing stopped with 9,127 violations after 4 rounds

The router's congestion report listed 711 nets in the corridor's overflowing
gcells, mostly vertical. 245 of them had every pin inside the corridor, and
about 370 more joined the corridor's own cells to the strip or to the pocket
below the keep-out. Only 52 nets ran from the strip to the band. So the
overflow came from cells placed in the corridor, which stood in a tall column
67 um wide with their nets along it.

Variants
--------

==========================================  ==========  =============  ===========
Variant                                     Placed      After tree     Detailed
                                            overflow    and repair     route
==========================================  ==========  =============  ===========
Stitched, tree free to wait                 775         5,313          9,127
Pocket below the keep-out held to 40%       14,081      -              -
North pins from the first macro's middle    3,859       13,249         -
Routability-driven global placement         2,182       5,313          -
                                            (no change)
Corridor held to 15% while placing          122         2,507          2
==========================================  ==========  =============  ===========

Holding the pocket pushed the register block into the band (262 nets between
the strip and the band). Spreading the north pins along the strip moved the
overflow into the north row's channels. The routability mode of the placer
changed nothing at this density. Holding the corridor to 15% while placing
globally took its cells into the strip and the pocket, and detailed routing
then converged to two spacing violations on met3 in 12 minutes on 8 threads:

.. code-block:: text

   Violations left: 2 Metal Spacing on met3.
     1 at ( 0.00 677.24 ) - ( 2.00 677.32 ): more nets than tracks
     1 at ( 615.75 459.06 ) - ( 616.13 459.18 ): pins or wires hemmed in by obstructions or supply wires

What remained
-------------

Repair on the extracted wires left setup at -3.27 ns on the read path from
``u_regs.u_hold_address`` to ``u_regs.u_read_hold`` (axi_clk to core_clk),
whose address decode nets were detoured to 0.44 to 0.58 pF. The held access is
stable for at least three core edges before the core uses it, so the
constraints now give these paths two core cycles, with a testbench
assertion. Antenna checking found 931 nets over the met3 side-area ratio,
which the route now repairs in rounds after detailed routing. The netlist
written from this layout named a net and an instance alike
(``sram_driver_83_2``), which the sign-off netlist reader refuses, so the
driver nets were renamed. These changes are in run signoff-first.
