north-pins
==========

``make groute`` on the netlist of commit c6b43b7 (89,687 cells) with the
flow of commit e50d643 (strip at density 0.50), in scratch copies with one
change each, then ``make gds`` on the copy that was kept. The layout stages
ran on 8 threads.

The flow as committed placed with 943 tracks of overflow, but after the clock
tree and the repair on the global routes the overflow grew to about 5,400
tracks, 4,463 of them within 1,000 um of the keep-out: 1,672 on the vertical
tracks of the corridor, 1,653 on the gcells over the east end of the north
row's third macro, which the corridor's wires spilled onto, and 875 on the
horizontal tracks of the strip's east end. 1,560 of them were on edges that
clock nets shared. Detailed routing on the tree without a cluster bound
(run L2 below) went from 36,799 violations to between 9,583 and 19,136 over
twelve iterations and was stopped.

Clock tree options
------------------

=========================================  =========  ============  ==========  ===========
Tree options (skew bound 0.2 ns in each)   Clock      Mean arrival  Overflow    Setup after
                                           buffers    core_clk, ss  after tree  global route
                                                                    and repair  repair (ns)
=========================================  =========  ============  ==========  ===========
clusters of at most 60 um (commit          4,935      -             5,153       -
5b0b723, previous build)
clusters of at most 100 um                 4,124      5.08 ns       5,067       -1.284
clusters of at most 150 um                 3,077      4.62 ns       5,350       -1.505
no cluster bound                           3,052      4.61 ns       5,428       -1.558
no cluster bound, rule on the root only    -          -             5,719       -1.582
=========================================  =========  ============  ==========  ===========

None of the trees changed the overflow much, so the clusters were left
unbounded (commit 084686f), which takes the fewest buffers.

Placement
---------

=========================================  =========  ==========  ============  ====================
Change                                     Placed     After tree  Block         Setup after global
                                           overflow   and repair  registers     route repair (ns)
                                                                  in the strip
=========================================  =========  ==========  ============  ====================
none                                       943        5,428       784 of 1,502  -1.558
the netlist before the byte carries        1,929      5,315       615 of 1,394  -1.296
(commit f755347)
strip west of the pins held to 50%         1,725      -           907 of 1,502  -
instead of 20%
routability-driven placement asked for     943        -           784 of 1,502  -
the same, with target density 0.75         21,749     -           678 of 1,502  -
north pins from the first macro's middle   1          356         1,221 of      -1.143
                                                                  1,502
the same, and the pocket below the         1          180         1,244 of      -1.236 (TNS -98.7)
keep-out held to 30%                                              1,502
=========================================  =========  ==========  ============  ====================

The older netlist overflowed as much in this flow, so the byte carries were
not the cause. Opening the west part of the strip did not draw the block
there while the pins ended at the keep-out, and asking for routability
changed nothing, because the placer already looks at routes and took its
swelling back. The pins had started at the middle of the second
macro, so the AXI slave and the counters that its read path gathers were
drawn against the keep-out, and the part of the block in the pocket reached
the part in the strip only through the corridor. Starting the pins at the
middle of the first macro spreads them over 1,836 um, and the block follows
them along the strip (commit cc1606e). Holding the pocket to 30% as well
lowered the overflow further but added 7% of wire and five times the TNS, so
it was not kept.

.. code-block:: text

   flow: 71 nets between the strip and the band, 1221 of 1502 registers of the register block in the strip
   flow: placed setup WNS 0.618 ns, TNS 0.000 ns, hold worst -0.255 ns (layout mode)
   Total          1833195        809466           44.16%             0 /  1 /  1
   flow: cts mean arrival ss core_clk 5.364 ns, axi_clk 5.340 ns
   Total          1833085        905872           49.42%             2 /  4 / 356
   flow: global route setup WNS -1.143 ns, TNS -20.216 ns, hold worst -0.036 ns

Detailed routing of the kept layout went from 14,999 violations in its first
iteration to 1,999 in its fifth and 31 at its end, all of them met3 spacing
between neighbouring lane pins on the west edge. The routed repair's own
figures were setup -0.673 ns and 46 pins at or over their limits. The
engineering-change stage then stopped with ``eco: no room to move
lane3_data[146]``.

Lane pins one track apart
-------------------------

The floorplan spreads the 616 lane pins two tracks apart, 1.36 um, and rounds
each to a met3 track. With the band at 960.16 um the first pin's ideal place
lies halfway between two tracks, so rounding went either way from pin to pin,
and 31 pairs stood one track apart with the next gap three tracks wide
(lane3_data[148] to [145] at 525.98, 527.34, 528.02 and 529.38 um). The
engineering-change stage moved only the later pin of a pair, and only where
that left room to the next one, so it stopped. It now moves the later pin one
track on and, where that crowds the next one, that one too, until a wide gap
takes the shift: 45 pins moved, and the router ended with 0 violations.

Rounding from a start on a track avoids the pairs in the floorplan, and was
tried first. The lane pins then moved by up to half a track, and placement
gave 687 tracks and 3,877 after the tree and repair, with detailed routing at
11,356 violations in its fourth iteration; holding the pocket to 30% as well
gave 0 placed but 3,070 after the tree and the repair on the global routes,
which took setup from -3.280 ns (scan_en into the counters' clock gates) to
-1.502 ns with 2,574 buffers and 15% more wire than the kept layout. So the
pins stay as the floorplan rounds them, and the placement remains sensitive
to small changes of its inputs, as run place-stability found.

Sign-off on the kept layout
---------------------------

``signoff run signoff/fef.toml -D flow=... --only
slack,electrical,routing,antenna,clocks`` on the layout after the
engineering change, three times as the stage changed:

=================================  ==========  ==========  ==========  ===============
Engineering change                 Setup, ss   Hold        Slew pins   Antenna nets
                                   (ns)        (ns)        over, ss
=================================  ==========  ==========  ==========  ===============
pins moved only                    -0.599      -0.0095 ff  47          1
and ports buffered, setup and      -0.599      pass        4           1
limits repaired with the kit's
maximum rules, hold with its
minimum rules
the same in func mode, six         -0.593      -0.026 ff   12          0
rounds, 20% margin on the limits,
and an antenna pass at 70% after
the repair
the layout mode again, with the    -0.602      -0.026 ff   10          0
antenna pass after the repair
the antenna pass before the        -0.605      -0.020 ff   6, and 1    0
repair (commit 64c4e85)                                    over load
=================================  ==========  ==========  ==========  ===============

Routing (0 violations, no open or short) and the clock trees passed, and
port skew with them, the first time that these passed since run
route-pass11. The electrical check also found two inputs whose port buffer
the repair had removed (axi_aresetn, s_axi_bready), which the stage now
restores.

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.59857 ns (at least 0), u_lane1.u_stage1.q[28]$_DFF_P_/Q to
        u_lane1.u_jitter_test.scaled_centre_q[28]$_DFF_P_/D; 43 of 32842 endpoints miss, by 6.775 ns in all
   fail nets: 1 nets break an antenna rule: net940 on met3 at u_lane0.u_queue.u_capture.q[32]$_DFF_P_/D
        (ratio 3949.74, at most 2773.88)

The worst setup paths are now in lane 1's arithmetic in the band, no longer
in the register block: an ``o21bai_1`` drives 40 fF with a 1.3 ns slew, and
two full adders take 2.5 ns, while the capture register's clock, behind
another clock gate, comes 0.68 ns earlier than the launch register's. The
repair found the same path at -0.82 ns with the kit's rules and did not size
that cell in any kept round. The flow's own routed report had read +0.959 ns,
because its extraction never reached the timer; it now extracts for it.

The antenna net is an SRAM read net whose met3 run sign-off read at 3,950
against 2,774, where the flow's check, counting the diode that the routing
stage had put on the net, read 1,058. The pass at 70% cleared it, but its
diodes and jumpers, placed after the timing repair, broke hold on
``out_ready`` into the output buffer's skid count at tt and ff and left more
pins over the slew limit, in either mode of the repair. The func-mode repair
gained 6 ps and was not kept, and the antenna pass now comes before the
timing repair. Then the held access into a counter missed hold at ff by
20 ps, where the repair read +0.051 ns, and a hold cell before a lane input
register, inserted by the hold call that repairs no limits, drove 83 fF
against 81 fF with a 1.53 ns slew. Hold is now repaired to 0.10 ns and the
limits again after it (commit 6af9112), and the whole sign-off of that layout
is run signoff-third.
