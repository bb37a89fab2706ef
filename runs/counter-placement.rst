counter-placement
=================

Attempts to keep each of the 36 counters of the register block together,
made with ``make place`` on the netlist of commit ff78a20 in scratch copies of
the flow, none of which was kept. The placer had spread each counter's bits
over 700 to 1,400 um of the strip, the pocket and the east channels in run
route-pass11, and the worst setup path of run signoff-second crossed that
span in a counter's carry chain (1.35 ns on one net of 1,035 fF) with 0.67 ns
of skew inside the counter's own gated clock.

Each counter, its pulse register, its clock gate and the logic that feeds
only them (157 cells a counter, 5,650 in all, 1,770 um2 a counter) formed one
group.

============================================================  ============  ==============  ===========
Attempt                                                        Wire (um)     Strip-to-band   Placed
                                                                             nets            overflow
============================================================  ============  ==============  ===========
none (placer of route-pass11, no register spreading)         5,040,342     197             11,580
inclusive boxes in the strip from the west edge, 60% full      6,054,345     348             87,766
boxes in the pocket under the keep-out, then the strip         4,440,230     107             19,570
boxes in the strip from the corridor westwards, placer         5,672,197     421             60,408
looking at routes in full
the same, placer changing no cells while placing               5,200,994     423             42,678
gathered after placement into squares 70% full                 4,491,172     52              31,469
the same with ``lane3_data[47]`` a track up                    4,514,420     23              23,086
============================================================  ============  ==============  ===========

The wire column is the placer's own figure before the gathering.

Why they failed
---------------

The counters are 85% of the register block (63,720 of 75,233 um2 with scan
flops). Boxes for them took the strip, and the AXI slave's registers went
into the band (``u_regs.u_hold_data`` was found there), so that 326 of the 421
nets between the strip and the band were buffers of the placer's repair.
Gathering after the placement left the read multiplexer's cells where the
placer had put them, beside the equal bits of all counters, so each gathered
counter sent 32 wires back across the same span, and the pocket under the
keep-out overflowed at 1,106%.

The register block's timing is taken up at its causes instead: the core
reset by a registered copy (commit ff78a20), and the placement by one repair
pass (run place-stability).
