base-closure
============

The closure stage on layout F: the base of release 1.6 timed on sign-off's
extraction, and its setup, recovery, slew and port-skew misses mended on the
routed database. Everything ran in the main working copy on one machine with
8 threads a layout session, from an empty build folder.

Layout F again
--------------

``make eco`` from synthesis gave layout F of run reset-limit again: 90,872
cells by synthesis's own count, setup after the tree +0.236 ns and at global
route -1.702 ns, as in that run. Its engineering change ended as before (0
antenna pins by sign-off's abstracts). Timed on OpenROAD's extraction of the
routed DEF with sign-off's rules and via resistances
(``flow/extract_spef.tcl``), the router's timer read the layout as sign-off
had in run signoff-reset: the worst late path -0.541 ns (the recovery of lane
1's counter reset copy), hold +0.018 ns at ff, 12 drivers whose nets miss the
slew or load limit at ss, and a port register 0.635 ns after its clock's
mean.

The 20 pins over the slew limit are not on one net. They lie on 12 nets,
listed below with three more that the closure stage takes too, since it
mends to 0.95 of the limit. The longest run in the north strip, whose routes
there take three to four times the distance from driver to load round its
crowded rows:

=====================================  ========  ====================================
Net (driver)                           Wire      Worst pin at ss
=====================================  ========  ====================================
``net9853`` (``rebuffer9853``, inv_4)  1,988 um  ``rebuffer9854/A`` 1.95 ns; 427.9 fF
                                                 at the driver
``_050593_`` (inv_8)                   2,372 um  ``rebuffer24525/A`` 1.62 ns
``net28809`` (buf_8)                   2,503 um  ``rebuffer8653/A`` 1.59 ns
``net32086`` (buf_12)                  2,171 um  three pins at 1.38 ns
six gated clocks' root nets            2,265 to  the far branch, 1.12 to 1.42 ns
(clkbuf_16)                            2,655 um
the nets of ``load_slew33012`` and     -         1.02 to 1.07 ns
``load_slew33022`` (buf_8)
``_047668_`` (inv_16 to two SRAM       2,175 um  under 1 ns, over 0.95 ns
drivers), ``net16729``, ``net16975``
=====================================  ========  ====================================

Attempts
--------

Each attempt ran the closure stage from the same engineering-change
database. Figures are the stage's own, on sign-off's extraction.

==  ========================================  ==========================================
#   Form                                      Outcome
==  ========================================  ==========================================
1   neighbours free to move in legalization,  101 cells moved over 12 rows, one by
    resize only (as in the previous session)  468 um; 11,621 nets routed again, global
                                              route overflow, about 8,800 router
                                              violations; stopped
2   other cells held; long nets kept to met3  the incremental global route routed the
    and met4                                  nets round window 0's select patch again:
                                              17,610 router violations; stopped
3   repeaters on every long net, clocks too   the clock repeaters moved the counters'
                                              clocks: setup -0.604 ns and hold -0.027 ns
                                              after two rounds; stopped
4   clock root nets split (a copy of the      slew closed, but sizing stopped at
    root buffer drives the far branch);       -0.347 ns: lane 0's and 1's jitter rows
    cells resized only where they fit         are full (2,397,240 of 2,400,000 dbu of
                                              row in the 80 um square at x 60 to 140,
                                              y 940 to 1020 um)
5   clock buffers ahead of the late           the legalizer put them up to hundreds of
    registers, placed by the legalizer        um off: setup -2.077 ns, hold -1.420 ns
                                              after routing; stopped
6   the same, each new cell in a free         few found room: -0.291 ns (15 and 40 um),
    stretch within 15, 40 and then 120 um     -0.243 ns with hold -0.103 ns (120 um
    along 5 rows, then 29 rows                and 29 rows, layout A, kept aside)
7   as 6, port registers' clocks delayable    the layout below (commit 2b14395)
    within the port-skew limit, and the
    register's own inputs kept 0.1 ns of
    hold
==  ========================================  ==========================================

Layout of commit 2b14395
------------------------

Three rounds; every detailed route ended with 0 violations, and sign-off's
abstracts found no antenna pin.

====================================  ============  ============  ============  ============
Figure (closure stage's reading)      round 1 in    round 2 in    round 3 in    result
====================================  ============  ============  ============  ============
Setup inside the block at ss          -0.541 ns     -0.406 ns     -0.245 ns     -0.245 ns
Hold (ss and ff loaded)               +0.018 ns     -0.024 ns     +0.002 ns     +0.002 ns
Drivers over slew or load at ss       12            1             0             0
Port register farthest from the mean  0.635 ns      0.314 ns      0.314 ns      0.314 ns
====================================  ============  ============  ============  ============

Round 1 put repeaters on five long nets and split the six clock root nets,
resized two buffers, resized 51 cells of the late paths (46 and 5 in two
passes), put 33 clock buffers ahead of late registers (50 examined), moved
``u_regs.g_lane[2].g_cause[0].u_counter.q[5]`` and ``...g_cause[7]...q[7]``
one level up their gated trees (0.635 and 0.590 ns after the mean, then 0.304
and 0.154 ns), and put two delay cells at hold misses. Rounds 2 and 3 made 8
and 1 changes. ``net16729`` (an input buffer, clkbuf_1, at the west edge)
found no room for a repeater and stays within the limit but above 0.95 of
it. The hook that keeps a repeater's net to the upper layers was not needed.

Setup still misses in lane 1's jitter and hit logic (``u_lane1.u_stage3.q[38]``
-0.25 ns, the products and scaled centres -0.19 to -0.08 ns), in lane 0's
neighbour sum, at two counters' clock gates and at lane 0's position gate.
The split clock roots moved the counters behind each far branch earlier, and
the port registers among them can't take a clock buffer within their skew
limit everywhere. The cause of the rest is the full rows round the jitter
logic: sizing and clock buffers need room that is not there.

Sign-off of commit 2b14395's layout
-----------------------------------

``make gds views`` wrote the final layout from the closure stage's
database, and ``signoff run signoff/fef.toml --record --out
build/signoff/fef`` read it. ``signoff/pending`` listed ``fef:slack`` with
the figures of run signoff-reset; its rows for electrical and clocks had been
taken out, since the closure stage read both as met. The sign-off lines
stand in runs/excerpts/base-closure.txt. After the run ``fef:slack`` took
this run's figures and ``fef:clocks`` was listed for the clock-pin slew.

.. code-block:: text

   OPEN  slack        44 of 45 items passed, 846 s
           fail setup/func/ss_100C_1v60: -0.24459 ns (at least 0), u_lane1.u_jitter_test.product_y_q[14]$_DFF_P_/Q to u_lane1.u_stage3.q[38]$_DFF_P_/D; 17 of 33010 endpoints miss, by 1.727 ns in all
   FAIL  clocks       14 of 16 items passed, 1740 s
           fail slew/func/tt_025C_1v80: 411.32 ps (at most 150), u_lane1.u_jitter_test.product_y_q[15]$_DFF_P_/CLK; 43 of 16148 pins over
           fail slew/shift/tt_025C_1v80: 411.32 ps (at most 150), u_lane1.u_jitter_test.product_y_q[15]$_DFF_P_/CLK; 43 of 16148 pins over
   SIGNOFF FAIL fef (not signed off): 27 passed; failed: clocks; open: slack; not applicable: frozen, rebuilt, levels, faults, record

=========================================  ==================================
Figure (sign-off)                          base-closure
=========================================  ==================================
Setup, func, at ss / tt / ff               -0.245 / +2.210 / +3.004 ns
Hold, func, at ss / tt / ff                +0.164 / +0.041 / +0.001 ns
Setup, shift, at ss                        +2.655 ns
Recovery at ss                             +0.061 ns
Pins over slew or load at ss               0 (electrical passes)
Clock-pin slew at tt                       411.3 ps, 43 pins over 150 ps
DRC, LVS                                   clean, clean
Port skew                                  0.314 ns
Power at tt (workload), IR drop            173.0 mW, 0.51% (9.14 mV)
Coverage, lines and branches               99.56%, 98.91%
Mutants, all and control                   93.3%, 85% (survivors 15, 17, 95,
                                           98 and 101)
Synthesized cells, placed cells            90,862; 114,035
Wire                                       6,313,140 um
=========================================  ==================================

Setup, the electrical limits and recovery read as the closure stage had
read them (-0.245 ns against its -0.245 ns). The clock check's tt slew was
not read by the closure stage, which loaded ss and ff only: its clock
buffers ahead of lane 0's and lane 1's jitter registers stand up to 120 um
from their registers, and a clkbuf_1 drives that wire and the pin at up to
411 ps at tt. Port skew, the other clock items, passes.

Further trials
--------------

After the sign-off above, a trial of the stage (not committed; its script
stands outside the repository) also loaded tt with the kit's nominal rules
and kept a clock buffer only where its register's clock pin stayed under
0.12 ns at tt. It kept 20 clock buffers in round 1, not 33, and ended at
setup -0.325 ns inside the block, hold +0.006 ns over ss, tt and ff, no pin
over slew or load and port skew 0.314 ns, by its own reading. Its final
layout held 9 nets whose metal did not reach all their pins (``net16729``,
``closure_skew41187``, ``closure_skew41195`` and six clock-tree nets), which
the hand-off views' extraction refused (RCX-0577). Its sign-off was stopped. The log's first reading of the
cause was that a buffer which the stage puts on a net and then takes back
removes the net's routed wires (GRT-1347), while the stage routes again only
the nets of the cells that it keeps. A second trial routed each such net
again and put clkbuf_2 in place of clkbuf_1 ahead of the late registers. It
ended at setup -0.229 ns, hold +0.007 ns over the three corners, no pin over
slew or load and port skew 0.313 ns by its own reading, and left 8 of the
same 9 nets partly unrouted, so that reading of the cause is wrong and the
cause is not found. Neither trial is committed, and the layout of commit
2b14395 stays the base. That layout holds no such net: its views' extraction
finds no fault, and sign-off's routing and LVS checks pass on it.

The project checks on this layout (``make`` targets, one after another):
check-capture-skew, scan-flush (16 chains, 16,148 flops), reset-x (11
outputs), equiv (48 s) and bench-quiet-gap pass; check-floorplan and
check-cells fail on the listed utilization (54.44%) and count (90,862,
+2.65%). check-cells first also found 46 cells in no class, the closure
stage's new cells, whose names ``scripts/report_cells.tcl`` did not know;
it now classes them, and finds none unclassed.
